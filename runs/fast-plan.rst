fast-01 to fast-06: planning and routing the 1.3 GHz grade
==========================================================

Each run was taken to global route with the flow's own repair, then read by
path class at the slow corner in ``func`` with OCV, uncertainty and the global
route's wires (``make class-report``, which runs ``flow/report_classes.tcl``).
The header budgets of these runs were the grade's scaled limits (346, 383 and
309 ps).

fast-01: the final netlist at 769 ps
------------------------------------

The final revision's netlist (synthesized for 833 ps) in the release
floorplan, with the grade's constraints and the flow scripts of commit
80a86fd, at the scaled header budgets. The flow's repair at global route ended
at -12.3 ps, from the read data of
``g_value[6]`` to ``u_lanes.s7_result[13]``. The worst path of the S7 class::

    478.4  478.4 ^ u_lanes.g_value[4].u_sram.u_macro/clk (fakeram_256x128)
    239.8  718.2 v u_lanes.g_value[4].u_sram.u_macro/rd_out[69] (fakeram_256x128)
     87.2  805.5 v rebuffer50852/Y (BUFx3_ASAP7_75t_SL)
     ...   (14 gates of the range compare)
          1160.5   data arrival time
           -25.5   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Path class
     - fast-01
     - fast-02
   * - S2 to S3 outer parse
     - -8.5 ps
     - +18.9 ps
   * - S5 front parse
     - -8.1 ps
     - +24.8 ps
   * - S6 key
     - +76.9 ps
     - +69.3 ps
   * - S6 select and operator (control memory read)
     - +322.4 ps
     - +445.8 ps
   * - S7 lane compare
     - -25.5 ps
     - +23.5 ps
   * - macro read data (worst of all memories)
     - -25.5 ps
     - +26.8 ps
   * - S8 and S9 terms and verdict
     - +42.5 ps
     - +54.2 ps
   * - control counters
     - +78.6 ps
     - +47.9 ps
   * - ``hdr_valid`` to the input clock gate
     - +20.3 ps
     - +42.9 ps
   * - ``hdr_ready`` output
     - +165.3 ps
     - +53.8 ps
   * - verdict output
     - +178.2 ps
     - +114.8 ps
   * - macro inputs, setup
     - +65.4 ps
     - +76.5 ps
   * - hold at the fast corner, worst
     - +14.0 ps
     - +14.0 ps
   * - overflow at global route, then after repair
     - 67, then 45 gcell edges
     - 25, then 14 gcell edges

fast-01 overflowed on M2 (17), M4 (25) and M6 (25), tightest at
(204.1, 111.7) um, under the north row where the lane logic gathers.

fast-02: the grade's netlist and north row
------------------------------------------

The grade's netlist, synthesized at 769 ps (50,884 cells, SLVT 8.8%, worst
endpoint -32.1 ps by wire load, against -86.0 ps for the final netlist at
833 ps), in the re-planned north row: the control memory west, the value
memories in the middle facing the lane logic, the term memories east, 17.3 um
of channel for each pin face. Every class now meets setup at global route.
The placement picture shows the lane logic between the second and third FIFO
macros and the value memories' read data leaving down their channels.

The overflow fell from 67 to 25 gcell edges (M2 3, M4 6, M6 16), each one track
over the adjusted capacity, with free tracks left. Nine lie on the west face
of ``g_fifo[2]`` (x = 196.7 um, y = 26 to 56 um) and five just above it; five
lie at edges of the north macros. The nets through the ``g_fifo[2]`` gcells
are S1 to S5 loop nets whose cells stand on both sides of the macro (for
example a buffer at x = 237 um driving one at x = 163 um), so they cross it on
M6, the only horizontal layer over a macro. After the repair at global route
14 remain, all one track over.

fast-03: a wider keep-out at the FIFO pin faces
-----------------------------------------------

fast-02 with the hard blockage west of each FIFO pin face widened from 5 to
8 um, to leave the face's gcells to the pin escapes. The overflow rose to 30
gcell edges, then 27 after repair, with the tightest area moved to
(155.0, 119.7) um at the north row. The hotspot is set by the loop's nets over
the macro, not by cells at its face, so the change was dropped.

fast-04: the grade at the statement of work's port delays, routed and repaired
------------------------------------------------------------------------------

The constraints moved to the statement of work's port delays (375, 415 and
335 ps), and the netlist was synthesized again against them (50,922 cells,
SLVT 9.0%, worst endpoint -81.3 ps by wire load at the FIFO count). Same floorplan
as fast-02. Global route overflowed on 55 gcell edges (M6 20), 52 after repair,
tightest at (197.2, 47.9) um on the west face of ``g_fifo[2]``. Detailed
routing ended with no violation. The post-route repair (``make eco``) found no
setup miss at its 5 ps margin and raised hold at the fast corner from +5.2 to
+12.6 ps with 3,426 buffers and 413 resized cells, then rerouted 7,540 nets to
no violation. On the flow's extraction the routed grade met setup with
+23.8 ps (S7 from the select flops), hold with +12.6 ps, ``hdr_valid`` to the
input clock gate with +50.2 ps, and the SLVT share was 22.1% of 86,907 cells.

The overflow is not at the north row any more. The cone of ``s7_result`` (about
10,000 cells) lies at x = 0 to 160 um, y = 40 to 120 um, beside the key
register, which global placement puts at the west, where the shifter aligns
the inner header to byte 0. The tightest gcells lie at x = 197 to 202 um, where
the traffic between the west half and the east half crosses the middle over
and beside ``g_fifo[2]``.

fast-05 and fast-06: the control memory, then the value memories, moved
-----------------------------------------------------------------------

Two north rows were tried on the fast-04 netlist, judged at global route.

.. list-table::
   :header-rows: 1

   * - Run
     - North row
     - Overflow, then after repair
     - Tightest area
   * - fast-04
     - control memory west, value memories facing the middle, terms east
     - 55, then 52
     - (197.2, 47.9) um, ``g_fifo[2]`` west face
   * - fast-05
     - control memory in the middle of the value memories, which face it,
       terms east
     - 29, then 18
     - (155.0, 133.4) um, the control memory's west edge
   * - fast-06
     - value memories west above the lane logic, all memories facing west
     - 58, then 42
     - (199.5, 54.7) um, ``g_fifo[2]``

fast-05 removes most of the north row's overflow, since the control memory's
read data and the value memories' read data now meet in the middle channels,
and leaves 18 gcell edges, 14 of them on the vertical line x = 202 um between
y = 55 and 88 um and at ``g_fifo[2]``. fast-06 brings the value memories
closer to the lane logic but sends every memory's read data across the same
middle line, and overflows more.
