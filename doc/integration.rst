Kava-TDF integration notes
==========================

The chip carries eight ``tdf`` blocks, one for each 400GbE port. Each is a
hard macro with its own header, verdict and AHB-Lite ports, and shares only the
clocks, resets, supplies and scan control with its neighbors. ``make handoff``
writes the views of each revision to ``build/handoff/base``,
``build/handoff/final`` and ``build/handoff/final_metal`` (revision 3), and
those of the 1.3 GHz grade to ``build/handoff/fast`` and of the compact
derivative to ``build/handoff/compact``, in about an hour from a clean
checkout with four flow threads. ``make views-check`` then compares each folder with its level's
routed layout: abstract size and pins, both timing views, netlist ports,
parasitics, GDS and clocks. It also loads each constraint file that creates
the clocks in OpenSTA, with the netlist and the slow Liberty, from a copy of
the folder's constraints alone, and fails on a file that names anything
outside the folder or leaves a warning (run record ``handoff-02``).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - layout
     - ``tdf.gds``
     - the block's GDS, macros as their LEF views
   * - abstract
     - ``tdf.lef``
     - pins, obstructions and the M9 supply pins for the chip's floorplan
   * - timing
     - ``tdf_slow.lib``, ``tdf_fast.lib``
     - SS at 0.63 V and 100 C, and FF, each written in a session with only
       its own corner loaded
   * - netlist
     - ``tdf.v``
     - the routed netlist with scan, for chip simulation and equivalence
   * - parasitics
     - ``tdf.spef``
     - the routed block's extracted wires, for flat timing of the chip
   * - constraints
     - ``tdf_func.sdc``, ``tdf_shift.sdc``, ``tdf_interfaces.sdc`` and
       ``tdf_layout.sdc`` (base); ``tdf_final_layout.sdc`` in place of the
       last for the final revision, revision 3 and the compact derivative;
       the ``tdf_fast_*`` files of the same four for the grade
     - the SDC of each mode, the port budgets they share and the level's
       layout constraints; each folder holds its own level's files only

The project's port budgets take their clock and reference pin from a procedure
of the sign-off installation, which picks the register nearest the mean
clock arrival among the registers of the session that loads it. The hand-off
SDC needs neither that procedure nor the project. ``make views`` reads ``func``
(``tdf_fast_func.sdc`` for the grade) on the routed layout as sign-off reads
it, with the slow and fast corners loaded, and writes the shared port budgets
with the clock and reference pin that the procedure gave there as literal words
(``-clock core_clk -reference_pin [get_pins {...}]``). The other files are
the project's own. The reference pins are named from the block's top, so a
chip session reads them with the block's instance as its current instance.

The timing views are written from constraints without the ports' driving
cells, so that the chip's own drivers are not counted twice. Their clock to
output at ``verdict_valid`` is about 474 ps at SS and 279 ps at FF on the base
revision (the clock insertion included), and 520 and 301 ps on the final
revision. Paths through the SRAM macros rest on their typical-only views with
a 10% derate, so those figures are estimates.

Clocks
------

``core_clk`` runs at 1.2 GHz and ``fabric_clk`` at 400 MHz, from unrelated
sources. The block holds no clock divider or multiplexer, so the chip's clock
tree reaches the two clock pins only. Port timing is quoted from the mean clock
arrival at the block's registers, so the chip balances its own port registers
to the block's insertion delay given in the Liberty view.

In scan shift both clocks run at 100 MHz and may come from one source, since
each chain stays in one clock domain.

Resets
------

``core_rst_n`` may be driven by any source, held low across at least two
rising edges of a running ``core_clk``. The block synchronizes both of its
edges. ``fabric_rst_n`` must be the AHB-Lite bus reset of the master that
drives the port, asserted and released on a ``fabric_clk`` edge. Either reset
can be applied alone, as the interface document states in Resets. After a core
reset, software polls ``ID`` until it reads OKAY before it writes the
configuration.

Header and verdict ports
------------------------

The header port takes a slice at most every second cycle, and ``hdr_ready`` is
registered, so the neighbor needs no combinational path from ``hdr_ready`` to
``hdr_valid``. The verdict port has no ready signal: the neighbor must take one
verdict in every cycle in which ``verdict_valid`` is high. Verdicts leave in
completion order and are matched by tag.

.. list-table:: Port budgets at the slow corner
   :header-rows: 1

   * - Ports
     - Clock
     - Budget inside the block
   * - ``hdr_data``, ``hdr_desc``, ``hdr_valid``
     - ``core_clk``
     - input delay 375 ps
   * - ``hdr_ready``
     - ``core_clk``
     - output delay 415 ps
   * - ``verdict_valid``, ``verdict_data``
     - ``core_clk``
     - output delay 335 ps
   * - ``ahb_*``
     - ``fabric_clk``
     - input and output delay 1.1 ns

Pins
----

The header, ready and verdict pins lie on the south edge on M5 and M7 in the
neighbor pipeline's byte order, byte 0 of ``hdr_data`` at the west corner,
followed by ``hdr_desc``, ``hdr_valid``, ``hdr_ready``, ``verdict_valid`` and
``verdict_data``. The AHB-Lite, clock, reset and scan pins lie on the west edge
on M4 and M6. The north and east edges have no pins, so blocks can abut there.
The final revision keeps the base outline, pins, layers and order.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with its pins on M9 in a mesh
that the chip's M9 grid overlaps. Signals stay on M1 to M7, and M8 and M9 carry
only the supply. The block's own static drop is budgeted at 3% of the supply,
taken from its M9 pins. The chip's own drop to those pins adds to it.

.. list-table::
   :header-rows: 1

   * - Revision
     - Power, TT
     - Static drop, VDD and VSS
   * - base
     - 147.2 mW
     - 1.42% and 1.47%
   * - final
     - 150.1 mW
     - 1.43% and 1.35%

The figures come from the sign-off run ``signoff-03``. Power is taken at the
typical corner with the activity of the testbench's workload run (two passes a
slice at line rate), and the drop with that power fed at the 34 M9 pin shapes
as ideal sources. The SRAM macros have no power view, so each
fakeram_256x128 is counted at 3 mW and each fakeram7_64x256 at 2 mW, and power
and drop are estimates. Leakage at SS is several times that at TT and is not
in these figures.

Scan
----

Full scan uses 16 chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are
clocked by ``core_clk`` and chain 15 by ``fabric_clk``. ``scan_en`` selects
shift and enables every clock gate. ``scan_mode`` bypasses the core reset
synchronizer so that both resets come from their pins. Both are held low in
functional operation. The chains end on ordinary registers, never on the first
stage of a synchronizer.

Configuration
-------------

The AHB-Lite port is a 32-bit slave with a 16-bit address, on ``fabric_clk``.
Its map is summarized here and specified in the interface description
(Configuration memory, Registers).

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
   * - ``m * 0x1000 + p * 16 + 4w``
     - word *w* of row *p* (profile) of configuration memory *m*: 0 to 6 lane
       values and masks, 10 lane control, 12 and 13 terms; staged until
       ``COMMIT``
   * - 0xF000
     - ``ID``: 0x5444, the lane count (14) and the revision (1 base, 2 final)
   * - 0xF004
     - ``COMMIT``: write commits the staged row, read gives the staging status
   * - 0xF010 to 0xF020
     - counters: accepted slices, verdicts, recirculated passes, too-deep and
       truncated verdicts

Any other address, and a memory that the block does not have (7, 8, 9, 11
and 14), answers ERROR.

A profile is written row by row: the four words of a row are written in any
order, then ``COMMIT`` is written, and its OKAY response means that every
slice taken from then on uses the new row. A profile is changed safely by
writing its terms last, with a term disabled while the lanes it uses are
rewritten.

Revisions
---------

Two revisions of the block are delivered in the same outline, with the same
pins on the same layers in the same order. The base revision reads 1 in the
revision field of ``ID`` and the final revision 2. The final revision adds
the range operator, code 3 of a lane, which passes a key word that lies
between the lane's value and mask, both included, unsigned. The base revision
reads code 3 as off, so software that must run on both never writes code 3 on
the base revision. A lane that base software parked with code 3 becomes a
range test on the final revision.

On the final revision a lane that changes between a masked compare and a range
test while traffic uses its profile is rewritten in three commits: the control
row with the lane off, the value row, then the control row with the new
operator. The final revision grants its lane control memory (memory 10) only
when S4 is empty, because every pass reads it there. Under saturating traffic
an access to that memory therefore stops new slices for a few cycles. It takes
about 3 ``fabric_clk`` cycles longer than an access to another memory, and
costs about 2 to 3 slices each time. Software that reads or commits control
rows often under full load should count that loss: control and term memory
reads in turn, back to back, hold the block at about 565 Mpps.

The comparison of the two routed layouts, die, core and every pin with its
layer, shape, edge and order, is written by ``make revision-compare``, and
``make final-compare`` and ``make metal-compare`` compare the final revision
and revision 3 of release 1.3 with the base floorplan. For
the layouts of the sign-off run ``signoff-03`` it found the same die (0, 0 to
368.123, 186.222 um), the same core and the same 1,325 pin shapes: 1,155 on
the south edge on M5 and M7, 136 on the west edge on M4 and M6, and 34 supply
shapes on M9.

Revision 3
----------

Revision 3 is the final revision changed in its metal layers only. Its ports,
pins, clocks, modes, register map and timing budgets are the final
revision's. Two things differ at the ports and registers: a verdict whose
too-deep flag (bit 50) or truncated flag (bit 51) is set reads 0 in bits
31:24, 39:32 and 63, and the revision field of ``ID`` reads 3. Software that
must tell the revisions apart reads ``ID``.

The final revision of release 1.3 carries 101 clusters of spare cells (1,919
cells). Revision 3 is made from 32 of them, on the final revision's layout,
with every cell, fill cell and pin where it was (sign-off's frozen check,
``base_layers``). From release 1.5 the chip orders anew six masks, those in
which the two GDS files differ as the mask list (``make mask-list``) gives
them: M2, M3 and M4 with V1, V2 and V3. The wells, fins, gates, active, select
and threshold-voltage layers, the local interconnect, V0, M1 and M5 to M9 with
V4 to V9 are unchanged, and no net outside the change is rerouted. Revision 3
of release 1.3 re-ordered twelve masks (M2 to M7, V1 to V6) and is replaced.

.. list-table:: Spares left on revision 3
   :header-rows: 1

   * - Kind
     - Cell
     - Left of those placed
   * - two-input NAND, NOR
     - NAND2x1, NOR2x1
     - 100 and 98 of 101
   * - two-input AND, OR
     - AND2x2, OR2x2
     - 276 of 303, 201 of 202
   * - inverter, buffer, delay cell
     - INVx2, BUFx4, HB1xp67
     - 202 of 202, 101 and 101 of 101
   * - AOI21, OAI21, XOR2, XNOR2, 2:1 mux (AO22)
     - AOI21x1, OAI21x1, XOR2x1, XNOR2x1, AO22x1
     - 101 of 101 each
   * - flip-flop, on the core clock's tree
     - DFFHQNx1
     - 101 of 101
   * - tie-high, tie-low
     - TIEHIx1, TIELOx1
     - 101 of 101 each, the tie-low cells still holding the unused spares

The views of revision 3 come from its routed layout with the final
revision's constraints. A later change that needs a register takes a spare
flip-flop, which is already a sink of the core clock's tree.

1.3 GHz grade
-------------

The grade ``tdf-fast`` is the final revision with ``core_clk`` at 769 ps. It
drops into the same chip floorplan: the same die, core, pins, layers and pin
order (``runs/fast-outline.txt``), the same function, configuration map and
latency in cycles. Only its north macros stand elsewhere, which the chip does
not see. Its views come from the layout after the post-route repair, and its
constraints are ``tdf_fast_func.sdc``, ``tdf_fast_shift.sdc``,
``tdf_fast_interfaces.sdc`` and ``tdf_fast_layout.sdc``. They keep the
neighbor's delays of 375, 415 and 335 ps, which the grade meets, though its
limits would allow 346, 383 and 309 ps. Each crossing and the core reset are
bounded by one core period, 769 ps.

The clock to output at ``verdict_valid`` is about 610 ps at SS and 351 ps at
FF in the grade's views of run ``fast-05``, whose layout ``signoff-06``
rebuilt, the clock insertion included. At the typical corner
the workload run at 769 ps takes 160.2 mW, and the static drop is 1.57% on
VDD and 1.58% on VSS (run ``signoff-06``), with the macros at the same
estimates as above.

Compact derivative
------------------

The compact derivative ``tdf-compact`` carries revision 3's function, ports,
clocks, modes, register map, ``ID`` (revision field 3) and timing budgets in
the derivative chip's slot. Software sees revision 3. Its outline, pin
positions and macro places are its own, and its pin order along each edge and
its layers are the base's.

.. list-table::
   :header-rows: 1

   * - Item
     - Base and revisions
     - Compact derivative
   * - die
     - (0, 0) to (368.123, 186.222) um, 68,552.6 um2
     - (0, 0) to (293.765, 186.222) um, 54,705.5 um2, width over height 1.577
   * - core
     - (2.16, 2.16) to (365.958, 183.87) um
     - (2.16, 2.16) to (291.6, 183.87) um
   * - south edge, from the west corner, M5 and M7 alternately
     - 1,155 pins at 0.312 um
     - 1,155 pins at 0.248 um: ``hdr_data[0]`` at x = 3.996 um,
       ``hdr_data[1023]`` at 257.296, ``hdr_desc`` from 257.580 to 273.168,
       ``hdr_valid`` 273.420, ``hdr_ready`` 273.680, ``verdict_valid``
       273.900, ``verdict_data`` from 274.192 to 289.788 um
   * - west edge, M4 and M6 alternately
     - 136 pins at 1.32 um
     - 136 pins at 1.32 um, the same y positions (``core_clk`` at 3.984 um,
       ``ahb_hsel`` at 182.220 um)
   * - north and east edges
     - none
     - none
   * - supply
     - ``VDD`` and ``VSS`` on M9
     - ``VDD`` and ``VSS`` on M9, the same mesh pitch

``make compact-compare`` compares every signal pin's order along its edge and
its layer with the base floorplan. Each pin keeps its position rule (4 um clear
of each corner, an even pitch), so pin *k* of the south edge lies at
(*k* - 1) x 0.2476 um from x = 3.996 um on its track.

The derivative's layout carries 73 clusters of spare cells (1,387 cells, 2.7%
of its synthesized cells), none used: 73 of each kind but AND2x2 (219), OR2x2
(146) and INVx2 (146), with the flip-flops on the core clock's tree as in the
final revision. A metal-only change of the derivative maps onto them as
revision 3 did onto the final revision's. Its views come from the layout after
the post-route repair, with the constraints of revision 3 (``tdf_func.sdc``,
``tdf_shift.sdc``, ``tdf_interfaces.sdc`` and ``tdf_final_layout.sdc``).

