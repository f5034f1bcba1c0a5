paths-05: worst paths and added cells of the compact derivative
===============================================================

The lines below are the worst paths of each report of the record run
``signoff-20`` (commit 9dc7d76), listed by ``scripts/path_excerpts.py`` from
the sign-off command's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of
``tdf-compact``. The stage count takes in the clock path's cells.

Setup, ``func``, SS, at 833 ps::

    29.2 ps  core_clk  u_outer_parser.s2_slice[598] -> u_outer_parser.s3_state[25]  (49 stages, largest 53.5 ps at the launching flop)
    34.8 ps  core_clk  u_outer_parser.s2_slice[598] -> u_outer_parser.s3_state[20]  (53 stages)
    40.2 ps  core_clk  u_key_extractor.s6_key[68] -> u_lanes.s7_result[6]            (47 stages, largest 121.6 ps at the launching flop)

Hold, ``func`` and ``shift``, FF::

    3.3 ps  core_clk  u_outer_parser.s2_state[18] -> u_merge.s1_state[18]                  (23 stages)
    4.6 ps  core_clk  u_config_path.u_engine.bundle_data[81] -> u_lanes.g_value[0] write data (26 stages)
    4.7 ps  core_clk  u_outer_parser.s2_slice[310] -> u_merge.s1_slice[272]                (23 stages)

Hold at TT and SS: the head queue into S1 at +12.7 ps and the S1 slice into
S2 at +17.5 ps. Setup at TT: the value memory 0 read through the engine's
read data, +163.9 ps, and at FF +210.9 ps. Setup in ``shift`` at 10 ns:
``core_rst_n`` through the reset bypass to the engine's ``cfg_hold``,
+206.2 ps.

The worst setup path is the S2 to S3 outer parse, the path that the first
trial netlist found hardest, ahead of the S7 lane compare. Hold at the fast
corner is thinnest on the S2 to S1 recirculation of the loop, at 3.3 ps,
where the flow's extracted timing read 8.1 ps after the post-route repair: the
sign-off read the fast corner 4.8 ps below the flow, more than the 3.1 ps that
the grade's correlation runs saw, so the derivative keeps less hold margin
than the grade (+5.0 ps) and the final revision (+6.3 ps).

The flow's own class report on the repaired layout (``make
compact-eco-class-report`` in the build of ``signoff-20``), with the flow's
extracted wires:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst setup slack
   * - S2 to S3 outer parse
     - +25.6 ps
   * - S5 front parse
     - +28.3 ps
   * - S7 lane compare
     - +34.4 ps
   * - macro read data (value memory to S7)
     - +45.6 ps
   * - S4 shifter
     - +68.5 ps
   * - counters, macro inputs
     - +79.3, +79.1 ps
   * - S6 key
     - +89.1 ps
   * - header input (``hdr_valid`` to the input clock gate)
     - +100.2 ps
   * - S1 to S2, S8 and S9, ``hdr_ready``, verdict
     - +117.1, +136.2, +198.1, +270.0 ps

Its worst hold is +8.0 ps (``ahb_hwdata`` into the slave's staging words) and
+8.2 ps at the macro inputs, both above the repair's 8 ps margin.

Cells added by the layout flow (``make cells-report`` on the same build),
beside the final revision's counts from the logs of ``signoff-19``'s build,
which has no post-route repair:

.. list-table::
   :header-rows: 1

   * - Step and kind
     - Compact derivative
     - Final revision, release 1.3
   * - port buffers
     - 1,248
     - 1,248
   * - spare cells
     - 1,387 in 73 clusters
     - 1,919 in 101 clusters
   * - design-rule repair at placement and global route
     - 937 and 30
     - 1,070 and 24
   * - clock tree buffers
     - 788
     - 1,033
   * - setup repair at CTS, buffers and rebuilt logic
     - 4,281 and 2,085
     - 3,018
   * - setup repair at global route, buffers and rebuilt logic
     - 714 and 1,233
     - 620
   * - hold repair at CTS, global route, post-route
     - 4,608, 4,064, 47
     - 11,467, 8,015, none
   * - routed standard cells, SLVT share
     - 72,429, 22.2%
     - 84,128, 12.2%

The derivative's hold repair pads only the ends under its margin, with delay
cells (the grade's steps), and takes 8,719 cells against the final revision's
19,482. Its setup repair rebuilt more logic and swapped more cells to SLVT,
since its wires are denser. The final revision's rebuilt logic is not counted
by its logs, and the table's timing-driven placement buffers of the derivative
(4,852 left routed) have no log line either.
