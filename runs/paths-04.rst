paths-04: worst paths of the final revision with spares and of revision 3
========================================================================

The lines below are the worst paths of each report of the record run
``signoff-16`` (commit eb3b00e), listed by ``scripts/path_excerpts.py`` from
the sign-off command's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of
``tdf-final`` and ``tdf-metal``. The stage count takes in the clock path's
cells.

Setup, ``func``, SS, at 833 ps, both layouts::

    26.2 ps  core_clk  u_shifter.s4_slice[756] -> u_front_parser.s5_state[59]  (40 stages, largest 110.8 ps at the launching flop)
    34.7 ps  core_clk  u_shifter.s4_slice[756] -> u_front_parser.s5_state[60]  (40 stages)
    38.2 ps  core_clk  u_lanes.s6_select[45] -> u_lanes.s7_result[9]          (44 stages)

Hold, ``func`` and ``shift``, FF::

    tdf-final  6.3 ps  core_clk    u_terms.s8_action[4] -> u_merge.s1_slice[1016]                  (23 stages)
    tdf-final  6.4 ps  fabric_clk  ahb_hwdata[28] -> u_config_path.u_slave.g_word[3].word[28]    (18 stages)
    tdf-metal  6.3 ps  core_clk    u_terms.s8_action[4] -> u_merge.s1_slice[1016]                  (23 stages)
    tdf-metal  6.5 ps  fabric_clk  ahb_hwdata[28] -> u_config_path.u_slave.g_word[3].word[28]    (18 stages)

Hold at TT and SS: the FIFO's head queue into S1 at +9.8 ps (``tdf-metal``
+9.9 ps) and +14.2 ps. Setup at TT and FF: the value memory to the S7 result,
+153.6 and +180.8 ps. Setup in ``shift`` at 10 ns: ``core_rst_n`` through the
reset bypass to the engine's ``cfg_hold``, +248.0 ps.

The worst setup path moved from the S7 range compare (+46.6 ps in release
1.2) to the S4 to S5 front parse, which is the path that placement found
hardest on the first trial netlist; the layout is new, with 1,919 spare cells
among the logic and no global-route reserve on M4 and M6. Revision 3's gates
lie on none of the listed paths: its verdict and ``read_data[0]`` inputs gain
one AND2 or OR2 on paths that start at S8 registers or at the engine's
registers, and its worst paths equal the final revision's to the last tenth
of a picosecond except two hold paths, which moved by 0.1 ps with the
changed wires.
