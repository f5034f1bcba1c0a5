fast-recovery: area and hold of the 1.3 GHz grade
===================================================

The grade ``tdf-fast`` of release 1.1 (commit 6e1818d) was signed off with
85,091 routed standard cells for 50,907 synthesized ones. This record holds the
plan by which the grade's layout was changed for release 1.2 and the runs that
judged each change. The RTL, the grade's constraints, the locked limits, the
sign-off's uncertainties, derates and port budgets, die, core, tracks and pins
stay as released. The base and final revisions do not change: every change is
made by the grade's flow variant alone (``FLOW_VARIANT`` ``fast`` in the
settings, and the post-route repair, which only the grade runs).

Plan
----

Rows in every channel
  The grade starts from the base floorplan's DEF, whose rows were cut around
  the base's north macros. In the grade's tap cell step the start DEF's rows
  are removed and one row of the core's width is made at each row height,
  with the start DEF's orientation, before ``cut_rows`` and the cut at the
  hard blockages run as before. Die, core, tracks and pins are not touched.
  ``make channel-report`` gains a check that fails when a channel of the north
  row holds less than the rows that its macros and halos leave.

Scan order by clock leaf
  The chains are stitched after global placement, before the clock tree
  exists, in bands sorted by location. A scan link joins two registers on
  different leaves of the tree (or behind different clock gates) wherever the
  band's order crosses a cluster, and such a link has no logic to absorb the
  skew, so nearly every link needs hold padding. Once the tree is built, the
  grade's chains are stitched again: the scan flops of each clock are grouped
  by the net at their clock pin, the groups are ordered as the bands ran
  before, the flops of a group by placement, and the list is cut into the same
  number of chains of equal length (15 on ``core_clk``, one on
  ``fabric_clk``). No chain ends on the first stage of a synchronizer. The
  chain list that the scan shift check reads is written again. The links
  between groups, about one for each leaf, still see the tree's skew.

Margins from correlation
  The hold margin of the repairs before routing and the margins of the
  post-route repair are set from the flow's own figures at each stage against
  the routed layout and against the sign-off command's, measured on the
  release 1.1 build and on the new candidate, and each setting names its run.
  The post-route repair mends only the ends that miss its margin, where it
  padded ends that met it narrowly before.

Overflow
  The overflow that is left after the rows and the scan order is read at
  global route: the gcells over capacity, the nets through them and the cells
  that these nets join. The fix goes at that cause (placement density or
  padding of the cells that feed the crossing, a blockage, or a macro's place
  within the frozen north or south row).

Cells added by the flow (run ``cells-01``)
------------------------------------------

``make cells-report`` dumps the cells of each stage's database and reads the
repair steps' counts from the flow logs. Every routed cell is given to the
step that added it, and the rows must add up to the routed count exactly. Run
``cells-01`` read a rebuild of release 1.1's layout (the build of run
``signoff-13``, commit 6e1818d, whose post-route repair was run again and
gave the same 3,381 buffers); ``fast-10`` is the candidate built with the
settings of commit b6a160a. Resizes are counted per
operation, so a cell sized twice counts twice.

.. list-table::
   :header-rows: 1

   * - Step (cells inserted, left in the routed layout)
     - Release 1.1 (``cells-01``)
     - Candidate (``fast-10``)
   * - synthesized cells kept
     - 50,922, 47,981
     - 50,922, 48,853
   * - tap and end cap cells
     - 8,641
     - 10,728
   * - port buffers
     - 1,248, 1,246
     - 1,248, 1,248
   * - clock tree buffers
     - 731
     - 706
   * - timing-driven global placement (``rebuffer``)
     - 9,536, 6,024
     - 9,477, 5,771
   * - design-rule repair at placement (buffers; resizes)
     - 1,102, 742; 448
     - 888, 617; 382
   * - setup repair at CTS (buffers; rebuilt logic; resizes)
     - 4,453, 2,474; 2,118, 1,447; 62,130
     - 3,167, 2,086; 597, 413; 32,037
   * - hold repair at CTS
     - 10,631
     - 4,260
   * - design-rule repair at global route
     - 94, 90
     - 30, 21
   * - setup repair at global route (buffers; rebuilt logic; resizes)
     - 1,798, 1,516; 2,090; 19,661
     - 1,628, 1,278; 1,783; 15,126
   * - hold repair at global route
     - 6,324, 6,316
     - 3,543
   * - post-route repair, setup (resizes)
     - 3
     - 0
   * - post-route repair, hold (buffers; resizes)
     - 3,381; 1,024
     - 91; 1
   * - tie cells, scan output buffers
     - 421, 16
     - 421, 16
   * - routed standard cells (taps, fillers and macros apart)
     - 85,091
     - 71,092

The rows remade over the core add 2,087 tap and end cap cells, which are
physical cells that no netlist lists. The hold buffers before routing fall
from 16,955 to 7,803, those after routing from 3,381 to 91.

Hold repair by path class (run ``hold-01``)
-------------------------------------------

``make hold-report`` follows every hold buffer of a stage to the endpoints that
it pads, and classes each endpoint by its worst hold path at the fast corner,
with the launching and capturing clock leaves and the skew between them. On
release 1.1's build:

.. list-table::
   :header-rows: 1

   * - Class
     - CTS: endpoints, buffers
     - Global route: endpoints, buffers
   * - scan link
     - 5,272, 5,513
     - 2,538, 2,881
   * - functional within a unit
     - 1,576, 1,461
     - 1,941, 2,051
   * - functional across units
     - 1,958, 1,902
     - 1,301, 1,412
   * - into a macro
     - 1,547, 1,384
     - 698, 777
   * - from an input port
     - 1,108, 2,141
     - 81, 39

Of the 11,947 scan links stitched at placement, 5,439 joined flops on one
clock net, 1,269 flops on different leaves behind the same clock gate, and
5,239 flops behind different clock gates. The hold repair at CTS padded 134,
406 and 4,732 of them. Unpadded, a link on one clock net has +19.7 ps of hold
slack (median, placement wires; +9.1 ps from an SDFHx4 SLVT flop, whose
clock-to-output is 24 ps against 34 ps), while a link between clock gates has
+0.4 ps and 2,531 of them miss outright: the skew between gated subtrees
(median 18.9 ps after the reconvergence credit) is what the buffers paid for.

From the end of CTS (all ends at the 14 ps margin or above, placement wires)
to the start of the repair at global route, 2,997 ends fell under 14 ps. On
the 2,974 ends padded at global route the slack fell 9.3 ps on average when
the clock and data wires were taken from the global route, of which net skew
made 8.8 ps (launch arrival +17.5 ps, capture +27.5 ps) and the data paths
0.3 ps; the setup repair at global route then took 1.0 ps more on average.
About nine tenths of the rise is the routed clock tree's skew, which the
placement estimate of the tree does not foresee.

Candidate ``fast-10``, the same report:

.. list-table::
   :header-rows: 1

   * - Class
     - CTS: endpoints, buffers
     - Global route: endpoints, buffers
   * - scan link
     - 140, 142
     - 391, 406
   * - functional within a unit
     - 832, 702
     - 1,248, 1,043
   * - functional across units
     - 443, 449
     - 1,476, 1,637
   * - into a macro
     - 872, 1,118
     - 568, 892
   * - from an input port
     - 1,103, 2,189
     - 38, 19

The scan links, stitched again by clock net, join flops on one clock net in
11,460 of 11,947 links. The class falls from 5,272 to 140 endpoints at CTS
and from 2,538 to 391 at global route. At global route 274 of the 391 are
links on one clock net from an SLVT or size 4 flop. The largest class is now
functional paths between flops behind different clock gates, which the
tree's skew causes and no ordering can move.

Post-route repair and correlation (run ``corr-02``)
---------------------------------------------------

On release 1.1's routed layout, 20 ends were under the post-route repair's
10 ps hold margin (worst +6.4 ps at the fast corner). The repair padded 2,827
ends directly, most of them at 14 to 28 ps: the router's hold repair, given a
positive margin, also pads ends that meet it narrowly (one in four of the ends
between 14 and 28 ps here). Even at a 4 ps margin, which no end missed, it
inserted 1,947 buffers. With its option to pad only the missed ends (kept in
``tools/``), the same repair at 10 ps inserted 23 buffers and rerouted 57
nets. It reads the slow corner's hold too, which bound no end below 139 ps.

Flow against sign-off, on release 1.1's repaired layout (``signoff-13``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off minus flow
   * - worst setup, SS against the flow's slow corner
     - +4.5 ps (ten worst ends +4.5 to +7.6 ps; all under 20 ps, median +7.6)
   * - hold, FF against the flow's fast corner, ends under 20 ps
     - -2.3 to +2.1 ps, median -0.3 ps
   * - hold at TT and SS against FF, worst ends
     - TT +7 ps, SS +20 ps

From global route to the routed layout, at the fast corner, over the 16,417
ends under 30 ps: median +0.3 ps, 95th percentile loss 5.8 ps, 99th 8.8 ps,
worst 21.1 ps; ends that the repair held at its margin (13 to 16 ps) lost at
most 3.2 ps. Large losses fell on ends far above any margin.

Candidate runs
--------------

All from the placement of ``fast-07`` (rows made anew; placement does not see
the later changes), four threads for the trials and eight for ``fast-10``,
which gave the same figures as ``fast-09b`` to the last cell.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers CTS / global route
     - Post-route repair: cells, nets
     - Overflow after repair
   * - ``fast-07``
     - rows, scan order; margins as released
     - 6,607 / 5,113
     - 1,775, 3,344
     - 29
   * - ``fast-08``
     - margin 10 at both (no option)
     - 5,892 / 3,891
     - not routed
     - 57
   * - ``fast-08b``
     - CTS 6, global route 10 (no option)
     - 5,880 / 3,932
     - 2,330, 4,333 (margins 5 and 10 ps)
     - 29
   * - ``fast-09a``
     - pad only missed ends; CTS 14, global route 12 with delay cells
     - 6,454 / 1,793
     - not routed (setup at global route -29.8 ps)
     - 22
   * - ``fast-09b``, ``fast-10``
     - as 09a with CTS 6
     - 4,260 / 3,543
     - 22 and 44 (6 ps); 92 and 182 (8 ps)
     - 30
   * - ``fast-09c``
     - as 09a with global route 10
     - 6,454 / 1,474
     - not routed (setup -29.2 ps)
     - 28

Overflow in this table is the number of violations in the router's congestion
report after repair, which was read for every trial. The router's own count
in its log, which the README gives for the released builds, can be higher:
18 against 16 listed on release 1.1's build, 31 against 30 on ``fast-10``'s.

The worst setup path of the flow at global route in ``fast-09a`` and ``c``
runs from ``scan_mode`` to a clock gate's enable. The flow's layout
constraints time ``scan_mode`` at 769 ps with a 250 ps input budget so that
the layout repairs the shift paths' hold, while both sign-off modes hold it
constant; the path is the flow's alone and sign-off does not time it. The
functional paths met in every run.

``make signoff-fast``'s timing check alone (``signoff run --only slack -j
4``) on two candidates:

.. list-table::
   :header-rows: 1

   * - Candidate
     - Flow after the post-route repair: setup slow, hold fast
     - Sign-off: setup SS, hold FF / TT / SS
   * - ``fast-07`` (post-route margins 5 and 10 ps)
     - +6.3, +13.2 ps
     - +24.2, +11.2 / +19.6 / +31.1 ps
   * - ``fast-10`` (post-route margins 8 and 6 ps)
     - +17.5, +6.2 ps
     - +24.5, +3.1 / +8.0 / +17.2 ps

On ``fast-10`` the worst hold at FF is ``u_shifter.s4_slice[1071]`` to
``u_front_parser.s5_slice[1071]``, which the flow read at +6.2 ps after the
repair: sign-off read it 3.1 ps lower, more than the 2.3 ps of ``corr-02``.
The post-route hold margin was raised to 8 ps from that figure; on
``fast-10``'s routed layout the repair then padded 91 ends and rerouted 182
nets, with +8.1 ps left at the fast corner after its reroute.

Overflow attempts
-----------------

The global route of ``fast-10`` leaves 31 gcell edges (the router's count in
its log; its congestion report lists 30) one track over
capacity after repair, all horizontal: along the east edge of the macro at x 155 to
172 um (x 167 to 172 um, y 82 to 131 um), at x 201 to 203 um, y 53 to 70 um,
at the middle channel's east side (x 207 to 213 um), at x 223 um, y 84 to 90
um, and at the edges of the channels at x 242 and 259 um, where a macro
covers part of the gcell and leaves 1 to 8 tracks. Each was tried at global
route from the same floorplan:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reason
     - Overflow after repair
     - Cost
   * - padding of one site at each side of every cell in global placement
       (``fast-11``)
     - fewer pins in each gcell of the band
     - 69
     - none measured; dropped
   * - placement density 0.30 in place of 0.40 (``fast-12``)
     - the band below the north row and the channel mouths spread
     - 6
     - routed: 16 ends of hold under 0 at the fast corner, post-route
       repair 217 cells and 434 nets (153 and 318 at a 14 ps margin at
       global route)
   * - placement density 0.25 (``fast-13``)
     - as above, further
     - 22
     - hold buffers at CTS 6,163; dropped

What limits it: the 5 edges at x 201 to 203 um, y 53 to 61 um are crossed by
long horizontal nets of the outer parser's strip and shift logic (pins spread
over x 170 to 245 um, 60 to 70 um per net, many of them buffers and inverters
of timing-driven placement and logic rebuilt by the setup repair), which the
placer spreads across the band below the middle channel; the others lie in
gcells that a north macro partly covers, where 1 to 8 horizontal tracks are
left, and carry nets from the channels over the macro edge on M6. Every edge
is one track over, and detailed routing clears all of them with no violation.
Among the seeds of the same placement settings the overflow ranged from 8 to
33 edges in a separate study of the rows trial's database (below), so single
figures differ by more than the effect of most settings. A global route with 100 in
place of 30 congestion iterations on ``fast-10``'s clock tree database
(``fast-14``) gave 41 edges at first and the same 30 after repair. Density 0.30 gave the best
figure but lost 16 hold ends below zero in detailed routing and needed 217
post-route repair cells, against the 100 that the release allows, so the
release keeps density 0.40, and the overflow stays open with its pending row.

``doc/images/tdf_fast_overflow.png`` marks the overflowing edges of
``fast-10``, ``fast-12`` and ``fast-14`` on the die and its macros (drawn by
``scripts/overflow_picture.py`` from their congestion reports). The databases
of ``fast-11`` and ``fast-13`` were removed before it was drawn, so their
edges are not in it.

Overflow study on the rows trial (run ``fast-seeds``)
------------------------------------------------------

A study of the overflow, on the databases of trial ``fast-rows`` (rows made
anew, release 1.1 scan order and margins, rebuilt bit for bit at four threads)
with six global placement seeds each, global route only unless said:

.. list-table::
   :header-rows: 1

   * - Case
     - Edges after repair, seeds 1 to 6
   * - unchanged
     - 16, 31, 8, 33, 22, 25
   * - no capacity reserve on M6, at global route only
     - 7, 1, 3, 1, 0, 3
   * - no capacity reserve on M6, from placement on (seeds 1 to 3)
     - 1, 0, 3
   * - ``g_fifo[2]`` moved west into the middle channel (x 173.29 um)
     - 23, 22, 12, 17, 13, 29
   * - both
     - 2, 2, 0, 0, 2, 1
   * - M5 straps at twice their pitch (seeds 1 to 3)
     - 19, 25, 10

Of the 16 edges of the trial, 13 are on M6, each carrying 9 wires on its 9
tracks: the flow's 10% adjustment of M4 to M7 rounds up to one whole track of
M6's 9 in a gcell, and over the macros, which block M1 to M4, M6 is the only
horizontal layer. The rest lie in the band below the north row where
``g_value[4]`` stands over ``g_fifo[2]``, the one column in the middle of the
die that both macro rows close (the router's busiest vertical cut, 73 to 78%
against about 61% and 40% at the others). The traffic is mostly through
traffic (192 of 312 crossings at those gcells have no pin within 10 um):
the shifter's S4 slices to the front parser's S5 slices, the outer parser to
the shifter, and the value memories' read data. The M5 straps' via stacks
decide in which column an edge tips over (86% of the off-macro edges), but
straps at twice the pitch left the count as it was. Two detailed routes with
no M6 reserve ended with no violation, in 7 and 20 iterations against about 9.
No sign-off or post-route repair ran on these cases.

The M6 reserve is the cause that a setting can remove, and it was found after
the grade's record run ``signoff-14`` had started, so release 1.2 keeps the
reserve and its overflow stays listed; run ``fast-15`` below tried it on the
release flow.

Trials on the release flow (runs ``fast-15`` and ``fast-16``), not release
inputs, at four threads, with the M6 reserve removed by a setting given on
the command line:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fast-10`` (release 1.2 flow)
     - ``fast-15``, from the floorplan on
     - ``fast-16``, at global route only
   * - gcell edges over capacity, router's count: first route, after repair
     - 43, 31
     - 38, 4
     - 40, 2
   * - hold buffers on the clock tree, at global route
     - 4,260, 3,543
     - 5,577, 4,701
     - 4,260, 3,918
   * - post-route repair: cells, rerouted nets
     - 92, 182
     - 95, 206
     - 33, 66
   * - flow after the post-route repair: setup slow, hold fast
     - +17.5, +8.1 ps
     - +8.3, +8.2 ps
     - +13.5, +8.0 ps
   * - routed standard cells, SLVT share
     - 71,092, 25.1%
     - 73,284, 21.5%
     - 71,617, 25.2%

Both routed with no router violation. The sign-off command's timing check
alone (``--only slack -j 4``) read ``fast-16`` at setup +15.9 ps and hold
+4.0 ps; no other check ran on either. Removing the reserve at global route
alone keeps the placement and clock tree of ``fast-10`` and leaves 2 edges;
from the floorplan on, the placement changes with it (more hold padding) and
4 are left. Neither reaches 0 on its own; the study above reached 0 to 2 on
the rows trial with ``g_fifo[2]`` also moved west. These are the candidate
fixes for the next release of the grade, which needs a new record run.

