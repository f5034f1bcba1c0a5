synth-03, final-01 and final-02: the final revision's first netlist and layouts
===============================================================================

The review of the final revision's specification (design review case 18) found
the base S7 path at 3.4 ps in synthesis and 12.3 ps at global route (run
``route-10``), starting at the lane control memory's read data. The patch in
``eco/`` reads that memory one stage earlier and registers each lane's select
and operator in S6. Synthesis of the patched copy (run ``synth-03``) gave::

    all cells                           50768
    SLVT                                 4630 (9.1%)
    Endpoint u_lanes.s7_result[13]$_DFF_P_/D, slack 22.6315, from u_lanes.s6_select[69]$_DFF_P_/CLK

so the range compare fits S7 without the extra stage. Its worst paths lie in
the outer parser (S2 to S3, -86 ps before repair, against -43 ps in the base
netlist), which the layout repairs as it does in the base. The final netlist
was proved equal to its patched RTL (``make equivalence-final``).

The final layout starts from a DEF of the base floorplan database, which gives
outline, rows, tracks, pins and macro places; the macro script then finds
every macro where it would have put it, and taps and grid are built by the base
scripts. ``final-01`` took 3 minutes on six threads to the routed GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-01 (hold margin 8 ps)
     - final-02 (hold margin 14 ps)
   * - setup SS, flow / sign-off
     - +29.6 / +36.8 ps
     - +39.1 / +46.6 ps
   * - hold FF, flow / sign-off
     - +3.1 / +1.5 ps
     - +5.7 / +5.2 ps
   * - cells
     - 77,564
     - 80,197
   * - global route overflow
     - 43 gcells (M2 6, M4 21, M6 16)
     - 38 gcells
   * - router violations
     - 0
     - 0
   * - start utilization (own check)
     - 44.42%
     - 44.42%

The sign-off command's frozen check passed on final-01 (pins, pin order and
outline against the base floorplan, run ``slack-02``), and the outline
comparison of the routed base and final layouts found the same die, core and
1,293 pins on the same layers and edges in the same order. The thin hold at
sign-off on final-01 led to the margin of 14 ps (run record ``corr-01``).
The final revision's overflow has the same cause as the base's (run record
``route-overflow``) and is not cleared either.
