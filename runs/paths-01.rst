paths-01: worst paths of the sign-off run signoff-03
====================================================

The lines below are the three worst paths of each report of run
``signoff-03`` (commit 0e60078), listed by ``scripts/path_excerpts.py`` from
the sign-off command's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``.
The stage count takes in the clock path's cells.

Base revision
-------------

Setup, ``func``, SS::

    43.2 ps  core_clk  u_outer_parser.s2_slice[1004] -> u_outer_parser.s3_state[5]   (49 stages, largest 54.3 ps at an OR5x2)
    46.6 ps  core_clk  u_outer_parser.s2_slice[1004] -> u_outer_parser.s3_state[30]  (48 stages, largest 54.4 ps at an OR5x2)
    47.5 ps  core_clk  u_config_path.u_counters.g_counter[0].count[0] -> ...count[31] (48 stages, largest 70.7 ps at the flop)

Hold, ``func`` and ``shift``, FF::

     8.4 ps  fabric_clk  ahb_hwdata[15] -> u_config_path.u_slave.g_word[1].word[15]  (23 stages)
     9.1 ps  fabric_clk  ahb_hwdata[15] -> u_config_path.u_slave.g_word[2].word[15]  (23 stages)
     9.4 ps  fabric_clk  ahb_hwdata[15] -> u_config_path.u_slave.g_word[0].word[15]  (23 stages)

Setup, ``shift``, SS::

    325.4 ps  path delay  core_rst_n -> u_config_path.u_engine.cfg_request   (18 stages)
    326.8 ps  path delay  core_rst_n -> u_config_path.u_engine.flush_answer  (18 stages)

Final revision
--------------

Setup, ``func``, SS::

    46.6 ps  core_clk  u_lanes.s6_select[59] -> u_lanes.s7_result[11]               (48 stages, largest 58.0 ps at an OA332x1)
    51.3 ps  core_clk  u_outer_parser.s2_slice[774] -> u_outer_parser.s3_state[29]  (49 stages)
    53.0 ps  core_clk  u_outer_parser.s2_slice[774] -> u_outer_parser.s3_state[26]  (49 stages)

Hold, ``func`` and ``shift``, FF::

     5.2 ps  core_clk    u_config_path.u_engine.bundle_data[118] -> u_lanes.g_value[2] write data  (25 stages)
     6.3 ps  fabric_clk  ahb_hwdata[22] -> u_config_path.u_slave.g_word[1].word[22]            (20 stages)
     6.3 ps  fabric_clk  ahb_hwdata[17] -> u_config_path.u_slave.g_word[0].word[17]            (20 stages)

Setup, ``shift``, SS::

    355.8 ps  path delay  core_rst_n -> u_input.hdr_ready       (13 stages)
    375.3 ps  path delay  core_rst_n -> u_input.fifo_count[6]  (13 stages)

What limits each, and what would follow a miss
----------------------------------------------

The base's setup is held by the S2 to S3 parse of the outer headers: the
strip amount and the next pass state come from a wide OR of header decodes,
which the OR5 stages show. Should it fall short, the strip amount of the
rarest layer types would move to S4 beside the length adders, as the S2 to S3
path was mended before, and the decode would be duplicated per column group
to cut fanout. The control counter's 32-bit increment is next, and a carry
split into two registered halves would mend it without a visible change,
since the counters are read through the configuration path.

The final revision's setup is held by the range compare in S7, after the word
select from the registered select bits. The fallback is a second register of
the selected words at the end of S6 with the compare alone in S7, or the extra
stage after the loop that the latency limits allow.

Hold at FF in both revisions is held by inputs from the AHB port into the
staging words, where the port's minimum input delay of 0 meets the fabric
clock's insertion, and on the final revision by the configuration write data
into a lane memory, whose inputs need about 50 ps of hold. A miss would be
mended by the flow's hold repair with a larger margin, which is set from the
measured correlation (run record ``corr-01``), or by delay cells placed at the
memory's pins.

The shift mode's setup at 10 ns is held by the core reset pin to registers
under ``set_max_delay``, with more than 300 ps to spare in both revisions.
