paths-06: worst paths of revision 3 on its new metal
====================================================

The lines below are the worst paths of the record run ``signoff-22`` (commit
9397f1f), listed by ``scripts/path_excerpts.py`` from the sign-off command's
``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of
``tdf-metal``. They are the final revision's worst paths, with the same
figures as in ``signoff-16``: none passes through the change.

Setup, ``func``, SS, at 833 ps::

    26.2 ps  core_clk  u_shifter.s4_slice[756] -> u_front_parser.s5_state[59]  (40 stages, largest 110.8 ps at the launching flop)
    34.7 ps  core_clk  u_shifter.s4_slice[756] -> u_front_parser.s5_state[60]  (40 stages)
    38.2 ps  core_clk  u_lanes.s6_select[45] -> u_lanes.s7_result[9]           (44 stages, largest 64.8 ps at an OR2x4)

Hold, ``func``, FF::

    6.3 ps  core_clk    u_terms.s8_action[4] -> u_merge.s1_slice[1016]                 (23 stages)
    6.5 ps  core_clk    u_input.g_queue[0].content[839] -> u_merge.s1_slice[839]      (24 stages)
    6.6 ps  fabric_clk  ahb_hwdata[28] -> u_config_path.u_slave.g_word[3].word[28]    (18 stages)

The paths that the change lengthens end at the 18 pins that it moves onto its
gates (verdict bits 24 to 39 and 63, and ``read_data[0]``). The sign-off
reports list no path to them among their worst. The metal stage times them on
fresh extractions of the layout before and after the change, at the flow's
corners::

    metal before: moved pins (18) slow max worst 112.4 ps
    metal before: moved pins (18) fast min worst 27.6 ps
    metal changed: moved pins (18) slow max worst 42.2 ps
    metal changed: moved pins (18) fast min worst 47.3 ps

Each verdict bit gains an AND2 spare and up to 70 um of wire on M2 to M4,
which takes 70 ps of the 112 ps that those paths had, and adds the same to
their hold margin. Shift mode was timed by sign-off only (setup +248.0 ps at
SS, hold as in ``func``).
