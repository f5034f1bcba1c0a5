paths-03: worst paths of the 1.3 GHz grade at sign-off, release 1.2
====================================================================

The lines below are the three worst paths of each report of the grade's clean
record run ``signoff-14`` (commit b6a160a), listed by
``scripts/path_excerpts.py`` from the sign-off command's
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``. The stage count takes in
the clock path's cells.

Setup, ``func``, SS, at 769 ps::

    24.5 ps  core_clk  u_shifter.s4_slice[138] -> u_front_parser.s5_recirc_copy[8]   (42 stages, largest 69.7 ps at a BUFx2 of timing-driven placement)
    26.3 ps  core_clk  u_shifter.s4_slice[138] -> u_front_parser.s5_recirc_copy[14]  (42 stages)
    26.4 ps  core_clk  u_shifter.s4_slice[138] -> u_front_parser.s5_recirc_copy[2]   (42 stages)

Hold, ``func`` and ``shift``, FF::

    5.0 ps  core_clk  u_shifter.s4_slice[1056] -> u_front_parser.s5_slice[1056]  (24 stages)
    5.2 ps  core_clk  u_shifter.s4_slice[842] -> u_front_parser.s5_slice[842]    (24 stages)
    5.2 ps  core_clk  u_shifter.s4_slice[854] -> u_front_parser.s5_slice[854]    (24 stages)

Hold, ``func`` and ``shift``, TT and SS: the same S4 to S5 copies at +10.5 ps
(TT), and ``hdr_desc[29]`` to ``u_input.input_slice[1053]`` at +18.6 ps (SS),
then the outer parser's S2 to S3 copies at +19.5 ps.

Setup, ``shift``, SS, at 10 ns::

    292.5 ps  path delay  core_rst_n -> u_config_path.u_engine.state[1]  (16 stages)
    293.5 ps  path delay  core_rst_n -> u_config_path.u_engine.state[0]  (16 stages)
    294.1 ps  path delay  core_rst_n -> u_config_path.u_engine.state[2]  (16 stages)

The worst setup class is now the S4 to S5 front parse, where release 1.1 had
the S2 to S3 outer parse at +11.1 ps. The worst hold paths are the shifter's
S4 slices copied into the front parser's S5 slices, a functional class between
units whose registers sit behind different clock gates; no scan link is among
the worst. The post-route repair left the worst hold at +8.1 ps on the flow's
extraction, and sign-off read it at +5.0 ps, 3.1 ps lower, as on candidate
``fast-10`` (run record ``fast-recovery``).
