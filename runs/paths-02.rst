paths-02: worst paths of the 1.3 GHz grade at sign-off
======================================================

The lines below are the three worst paths of each report of the grade's clean
sign-off run ``signoff-06`` (commit 8dec024), listed by
``scripts/path_excerpts.py`` from the sign-off command's
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``. The stage count takes in
the clock path's cells. The header input delay is 375 ps.

Setup, ``func``, SS, at 769 ps::

    11.1 ps  core_clk  u_outer_parser.s2_slice[669] -> u_outer_parser.s3_state[24]  (45 stages, largest 60.3 ps at the launching SDFHx4)
    13.4 ps  core_clk  u_outer_parser.s2_slice[191] -> u_outer_parser.s3_state[20]  (41 stages, largest 86.3 ps at the launching SDFHx2)
    13.6 ps  core_clk  hdr_valid -> u_input.u_input_gate.u_icg                      (23 stages, largest 57.2 ps at a BUFx24 of the tree)

Hold, ``func`` and ``shift``, FF::

    13.0 ps  core_clk  u_shifter.s4_slice[493] -> u_shifter.s4_slice[369]            (scan link, 23 stages)
    13.1 ps  core_clk  u_outer_parser.s2_slice[670] -> u_outer_parser.s2_slice[648]  (scan link, 23 stages)
    13.2 ps  core_clk  u_outer_parser.s2_slice[237] -> u_outer_parser.s2_slice[177]  (scan link, 23 stages)

Setup, ``shift``, SS, at 10 ns::

    327.2 ps  path delay  core_rst_n -> u_config_path.u_engine.cfg_hold  (16 stages)
    327.2 ps  path delay  core_rst_n -> u_config_path.u_engine.state[0]  (18 stages)
    331.6 ps  path delay  core_rst_n -> u_config_path.u_engine.state[1]  (18 stages)

The S2 to S3 outer parse is again the worst setup class, as in the base
revision, with the range compare (S7, +14.3 ps on the flow's extraction) and
the header's clock gate enable close behind. The worst hold paths are scan
links, which the post-route repair raised to its 10 ps margin. In ``shift``
the reset's bound of one core period (769 ps) binds, though the tester shifts
at 10 ns.
