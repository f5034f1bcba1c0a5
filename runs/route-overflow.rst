route-10 to route-14: global route overflow of the base layout
===============================================================

The base layout with the fixed outline (run ``route-10``, flow at commit
47d5b64) ends global routing with 11 overflowing gcells, each one track over on
M6, before detailed routing, which then finishes with no violation. The table
of the global router, by layer::

    M6             1392771        487461           35.00%             1 /  0 / 11
    Total          9358913       2139325           22.86%             1 /  0 / 11

The router's tightest area, (172.1, 139.1) to (174.4, 141.4) um, asks for 123%
of what detailed routing can fill.

All 11 gcells lie on the west faces of three north macros, ``g_value[3]`` at
x = 125.8 um, ``g_control[0]`` at 172.2 um and ``g_value[5]`` at 236.4 um.
The nets through them are the read data of value memories far to the west
(``g_value[0]`` to ``g_value[3]``) and the select outputs of the control
memory, all on their way to the lane compare logic, which global placement
gathers around x = 205 to 236 um beside the key register and the control
memory. For example, ``g_value[0].rd_out[41]`` leaves its macro at x = 15 um
and ends at gates at x = 220 and 232 um. M6 is the only horizontal layer over
the north macros (they block M1 to M4), so these buses cross the macros on M6,
and each macro face where they enter carries them together with the wires that
drop to the macro's own pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (gcells)
     - Wire length
     - Outcome
   * - route-10
     - none (fixed outline)
     - 11, all M6
     - 1,404,028 um
     - reference
   * - route-11
     - cells kept 3 um off each north pin face
     - 6 (M4 2, M6 4)
     - 1,667,410 um
     - rejected, 19% more wire and 13.5% of the die above capacity
   * - route-12
     - M6 reserve for detailed routing halved to 0.05
     - 11
     - 1,404,028 um
     - no effect, the overflowing gcells are short of tracks, not of reserve
   * - route-13
     - 100 rip-up iterations in place of 30
     - 11
     - 1,404,028 um
     - no effect
   * - route-14
     - compare logic of each lane held in the channel of its value memory
     - 15,986
     - 2,407,209 um
     - rejected, the key words and selects then cross every channel

The open router's global route (OpenROAD 26Q2, ``make congestion-image``) on
the same placement ends with no overflow: it keeps 26% of M6 and 3% of M7 in
use against 35% and 16% in the flow's router, and puts more on M2 and M3.
Its map of M6 shows the centre band between the macro rows and the north
channels beside ``g_value[3]``, ``g_control[0]`` and ``g_value[5]`` at 70 to
100%.

.. image:: ../doc/images/tdf_congestion_m6.png
   :width: 600
   :alt: M6 congestion of the base placement in the open router's global route

Each change was judged at global route. The cause stays: the lane compare
logic must sit near the key register and the control memory, since the base S7
path starts at the control memory's read data and keeps only 12 ps, and the
value read data then crosses the north macros on M6. The base revision is
therefore signed off with 11 gcells of overflow, which detailed routing clears
with no violation, and the item stays open. The final revision registers the
select in S6, which frees the lane logic from the control memory.
