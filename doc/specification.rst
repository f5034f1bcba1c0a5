Kava-TDF specification
======================

Kava-TDF is the tunnel-decapsulating inner-header filter of one 400GbE port of
a packet broker. It is one flat hard block, ``tdf``, in ASAP7, with its core
clock at 833 ps at the slow corner (SS, 0.63 V, 100 C). What the block does at
its ports is stated in the interface document. This document is the plan that
implements it: the pipeline, the memories, the clocks and resets, and the
floorplan, with the sizes and margins that follow from them.

Pipeline
--------

A slice is 1,088 bits: 1,024 header bits and the 64-bit descriptor. It travels
with a pass state of 61 bits. Every pass takes the same five-stage loop, S1 to
S5, and the last pass continues through S6 to S9.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Work in the cycle that ends at this register
   * - IN
     - input register
     - port sampling
   * - HD
     - head queue
     - SRAM read data, or bypass from IN; bytes beyond the valid length are
       cleared on the FIFO write data and on the bypass
   * - S1
     - merge
     - grant and 2:1 select between the returning S5 slice and the head
   * - S2
     - outer L2
     - Ethernet, VLAN tags, type, MPLS stack start
   * - S3
     - outer L3/L4
     - IPv4 or IPv6, L4, tunnel header; strip amount in 16 copies, next pass
       state
   * - S4
     - shift
     - strip 0 to 126 bytes in 2-byte steps
   * - S5
     - front
     - parse of the new front; recirculate or last pass; inner offsets
   * - S6
     - key
     - 24 key words; lane memories addressed
   * - S7
     - lanes
     - per lane a 24:1 word select and the compare; term memories addressed
   * - S8
     - terms
     - eight terms, priority, action
   * - S9
     - verdict
     - the port register

A slice taken at edge 0 reaches HD at edge 1, S1 at edge 2, S5 at edge 6 and the
verdict register at edge 10. A returning pass re-enters S1 five cycles after its
previous pass, so each further pass adds 5 cycles. Three passes end at edge 20.

The S1 grant uses only registered flags: the recirculate bit of S5, the valid bit
of the head queue's first entry and the hold request of the configuration
engine. Each flag is copied so that no copy drives more than about 70 select
loads. The strip amount is registered in S3 once for each 64-bit column group.

The parse of a front is one function, used twice: split over S2 and S3 for the
pass's own front, and whole in S5 for the front that the strip has uncovered.
Both parse the same bytes with the same rules, so S3 always finds the tunnel
that S5 announced, and an untunneled first pass is classified by S3 and S5
alike.

Pass state
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - At entry from the head
   * - passes done before this one
     - 2
     - 0
   * - front kind (0 Ethernet, 1 IPv4, 2 IPv6)
     - 2
     - 0
   * - remaining valid length
     - 8
     - min(descriptor length, 128)
   * - bytes stripped
     - 8
     - 0
   * - layer types, 3 bits per layer
     - 9
     - 0
   * - tunnel ID of the last layer
     - 32
     - 0

S3 computes the front kind, layer type and tunnel ID that follow the strip, and
S4 subtracts the strip amount from the remaining valid length and adds it to
the bytes stripped, which keeps the adders off the S3 path. S5 increments the
pass count of a slice that recirculates.

Input, FIFO and head queue
--------------------------

The FIFO holds 64 slices in five fakeram7_64x256 macros, written on even cycles
and read on odd cycles of a free-running phase bit. A slice in the input
register is written on an even cycle, or moved straight into the head queue
when the FIFO is empty and no read is in flight. A read is issued on an odd
cycle when the head queue, counting reads in flight and the entry that S1 takes
in that cycle, has a free entry. Its data enters the head queue two edges later.

The head queue holds three slices. Its first entry feeds S1 directly, and
entries move forward as the first is taken. A single head register would offer
a slice on one parity of cycle only, and a mixed burst (three, two, two and one
passes, then all two) locks it at one slice in three cycles, 400 Mpps. The
slot model in the model folder gives these rates in Mpps for saturating
traffic:

.. list-table::
   :header-rows: 1

   * - Traffic
     - 1 entry
     - 2 entries
     - 3 entries
   * - two passes each
     - 600
     - 600
     - 600
   * - burst 3, 2, 2, 1, then two passes
     - 400
     - 600
     - 600
   * - repeating 1, 2, 3
     - 450
     - 514
     - 600
   * - repeating 2, 2, 3, 1
     - 480
     - 533
     - 600
   * - random 1, 2 or 3
     - 452
     - 543
     - 570

Random mixes stay below line rate at any practical depth, although they average
two passes. At 600 Mpps and two passes a slice, S1 is busy in every cycle and
the FIFO reads in every odd cycle, and neither has a spare slot in which to make
up one that was lost. The head queue is the only store between the two. S1
takes the head in every cycle that no returning pass claims, while the reads
refill the queue by at most one slice every other cycle. A run of one-pass
slices takes the head in every cycle, so the queue of three is empty within
about six cycles, and S1 then finds no slice in every other cycle. A run of
three-pass slices leaves two cycles in three to the returning passes, and the
queue fills and the reads of the odd cycles are skipped. Idle S1 cycles and
skipped reads are never regained. The rate in Mpps is therefore 1,200 less the
idle S1 slots per microsecond, divided by the mean passes, and it is also 600
less the skipped reads per microsecond. A deeper queue stores more slices
through a run of long packets, but the surplus of reads over head takes is a
random walk without drift, and the loss falls only slowly with depth. Six
entries would give 590 Mpps.

The mixed bench run draws one, two or three passes with equal probability from
a fixed seed, offers them at the full port rate and counts verdicts over 10,000
cycles. The slices of its window average 2.025 passes, which alone would limit
the rate to 593 Mpps. The slot model, fed the same draws over the same window,
leaves 56 S1 slots idle and skips 35 reads per microsecond, which gives
(1,200 - 56) / 2.025 = 600 - 35 = 565 Mpps.

.. list-table::
   :header-rows: 1

   * - Random 1, 2 or 3, three entries
     - Cycles
     - Mpps
   * - slot model, draws of the mixed bench run
     - 10,000
     - 565.1
   * - the mixed bench run
     - 10,000
     - 565.0

The block therefore meets line rate for two passes a packet and for repeating
mixes that average two. A random mix at the line rate of 595 Mpps fills the
FIFO at about 30 Mpps, and its 64 slices absorb about 2 us of such traffic
before ``hdr_ready`` falls.

``hdr_ready`` is registered. It is high in a cycle when the input register is
empty or will move its slice at the end of that cycle, low in the cycle after a
slice is taken, and low from the cycle before a core reset takes effect. The
bytes beyond the valid length are cleared after the input register rather than
before it, because the descriptor's length pins leave only about 450 ps after
the input budget.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Address map index
     - Row *p*
   * - FIFO
     - 5 x fakeram7_64x256
     - none
     - one slice, bits 0 to 1,087; bits 1,088 to 1,279 unused
   * - lane value and mask
     - 7 x fakeram_256x128
     - 0 to 6
     - lanes 2m and 2m+1 of profile *p*
   * - lane control
     - 1 x fakeram_256x128
     - 10
     - select and operator of 14 lanes
   * - filter terms
     - 2 x fakeram_256x128
     - 12, 13
     - terms 0 to 3 and 4 to 7

.. list-table:: Macros by lane count
   :header-rows: 1

   * - Lanes
     - Value and mask
     - Lane control
     - Terms
     - All macros
   * - 14
     - 7
     - 1
     - 2
     - 15
   * - 16
     - 8
     - 1
     - 2
     - 16
   * - 18
     - 9
     - 2
     - 2
     - 17
   * - 20
     - 10
     - 2
     - 2
     - 19

Every macro sits behind a wrapper with the kit's pin names. The project writes
simulation models of both macro types: the kit ships only a stub for
fakeram7_64x256, and its fakeram_256x128 model ORs each write into the old row
and drives X while the macro is idle. The design captures read data at the edge
after the read and never relies on the outputs holding.

The lane memories (value, mask and control) are read together, addressed by the
profile in the cycle that ends at S6, and only for a last pass. Their data is
used in the cycle that ends at S7. The term memories are addressed in the cycle
that ends at S7 and used in the cycle that ends at S8.

Configuration path
------------------

The AHB-Lite slave runs on ``fabric_clk`` and holds the staging register. An
access that needs the core (a read, or a commit) is passed as a request bundle
with a four-phase handshake: the slave raises ``req`` with the bundle held
still, the core sees ``req`` through a two-stage synchronizer and copies the
bundle into its own register, performs the access, and raises ``ack`` with the
read data held still. The slave sees ``ack``, completes the transfer and drops
``req``, and the core drops ``ack`` when it sees ``req`` low.

A fabric reset clears the slave during an access. The slave then raises a flush
request, synchronized like ``req``. The core answers it only when it is idle
with ``req`` seen low, that is after it has finished or never taken the
abandoned access, and the slave holds new core accesses until the flush answer
has been seen high and then low. So no acknowledge of an abandoned access can be
taken for a new one, and the handshake can never wait on both sides.

The slave raises the same flush when it drops ``req`` because it sees the
core's running flag low. After a short core reset the core can take such a
request before the slave has seen the flag fall, and acknowledge it later. The
slave answers the transfer with ERROR at once and starts no new request until
the flush answer has been seen high and then low, so that late acknowledge is
never taken for the next transfer, whatever the core's wait for its memory.

The core's configuration engine waits for a cycle in which the pipeline does
not read the addressed memory group. After 4 cycles it raises a hold that stops
the head queue from entering S1. Returning passes still enter, and the loop is
empty within 10 cycles, so the access completes within about 16 cycles of the
hold. A longer wait before the hold would never be reached: a run of last
passes longer than about eight cycles needs more new slices than the FIFO can
read.

The core reports that it is running with a flag that rises 8 cycles after the
synchronized core reset ends, and falls with it. The slave synchronizes it, and
answers ERROR and clears staging while it is low. A core reset shorter than two
``fabric_clk`` cycles is still seen, because the flag stays low for at least 8
core cycles. After a core reset the engine ignores a request that is already
high until it has seen ``req`` low.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function period
     - Shift period
     - Setup and hold uncertainty
   * - ``core_clk``
     - 0.833 ns
     - 10 ns
     - 25 ps and 8 ps
   * - ``fabric_clk``
     - 2.5 ns
     - 10 ns
     - 75 ps and 8 ps

The two clocks are asynchronous. ``core_rst_n`` passes through a three-stage
synchronizer: the second stage clears ``hdr_ready`` and the third resets the
logic, both synchronously, so both edges of the reset are timed. In scan mode
the synchronizer is bypassed and the pin drives the reset directly.
``fabric_rst_n`` is used directly as a synchronous reset, because the AHB-Lite
bus reset is released on a ``fabric_clk`` edge. No register has an asynchronous
reset, since ASAP7's scan flip-flops have none.

The sign-off modes are ``func`` (``scan_en`` and ``scan_mode`` low) and ``shift``
(both high, both clocks at 10 ns). Clock gates are ICG cells behind a wrapper,
one for each pipeline stage group and each configuration register group, with
the test enable on ``scan_en``. Full scan uses 16 chains: 15 on ``core_clk`` and
one on ``fabric_clk``. No chain ends on the first stage of a synchronizer.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Unit
   * - ``tdf``
     - top, stage wiring
   * - ``tdf_input``
     - input register, ``hdr_ready``, FIFO control and macros, head queue,
       bypass
   * - ``tdf_merge``
     - S1 grant and select
   * - ``tdf_outer_parser``
     - S2 and S3
   * - ``tdf_shifter``
     - S4
   * - ``tdf_front_parser``
     - S5
   * - ``tdf_key_extractor``
     - S6
   * - ``tdf_lanes``
     - lane memories and S7
   * - ``tdf_terms``
     - term memories, S8 and the verdict register S9
   * - ``tdf_config_engine``
     - core side of the configuration path, memory arbitration, hold
   * - ``tdf_counters``
     - event counters and the core's register reads
   * - ``tdf_ahb_slave``
     - AHB-Lite slave, staging, fabric side of the handshake
   * - ``tdf_reset_sync``, ``tdf_sync``
     - reset synchronizer, two-stage bit synchronizer
   * - ``tdf_clock_gate``
     - ICG wrapper
   * - ``tdf_sram_64x256``, ``tdf_sram_256x128``
     - macro wrappers

Size and lane count
-------------------

The plan is 48,000 standard cells. The first synthesis (run ``synth-01`` in the
runs table) counted cells by unit at 16 lanes and repeated the count at 14 and
18 lanes. The head queue of three slices makes the input unit more than twice
the first estimate, and 14 lanes bring the block nearest the plan, so the block
has 14 lanes and 15 macros.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Macros
   * - 14
     - 48,479
     - 15
   * - 16
     - 50,008
     - 16
   * - 18
     - 50,776
     - 18

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - core clock period
     - 1.2 GHz
     - 833 ps
   * - cycle budget of a stage
     - 833 ps less 25 ps uncertainty, 5% derate, flop clock-to-output and setup
     - about 680 ps
   * - header input budget
     - 833 ps less the 375 ps input delay
     - 458 ps to the input register
   * - verdict output budget
     - 833 ps less the 335 ps output delay
     - 498 ps from the verdict register
   * - line rate
     - 400 Gb/s over a minimum packet of 84 bytes on the wire
     - 595 Mpps
   * - FIFO bandwidth
     - one write and one read every two cycles
     - 600 Mpps each way
   * - S1 slots at line rate, two passes
     - 2 x 595 of 1,200 per microsecond
     - 99.2% busy
   * - south edge pins
     - 1,024 + 64 + 1 + 1 + 1 + 64
     - 1,155
   * - south pin pitch
     - about 374 um of core edge over 1,155 pins, on M5 and M7 alternately
     - 0.32 um, so each layer carries a pin every 0.64 um, 13 M5 tracks of
       0.048 um or 10 M7 tracks of 0.064 um
   * - macro area
     - 5 x 33.25 x 46.8 + 10 x 16.72 x 84 um
     - 21,826 um2
   * - SRAM inputs that may need hold buffers
     - 5 x (6 + 256 + 2) + 10 x (8 + 128 + 2)
     - 2,700
   * - SRAM read data to the S7 compare
     - 218 ps clock-to-output with a 10% derate for the typical-only view
     - 240 ps of the cycle
   * - configuration access wait
     - 4 cycles before the hold, 10 for the loop to empty, 2 to the memory stage
     - at most about 16 core cycles
   * - hold repair margin of the flow
     - about 5 ps left at sign-off, plus up to 8 ps that detailed routing
       takes from the repaired hold, plus up to 1.6 ps by which sign-off read
       the fast corner below the flow (run record ``corr-01``)
     - 14 ps
   * - hold repair margins of the 1.3 GHz grade
     - clock tree, global route, post-route repair (run record
       ``fast-recovery``); post-route setup margin 8 ps
     - 6, 12 and 8 ps
   * - static drop budget
     - 3% of 0.63 V at the slow corner, 3% of 0.7 V at the typical one
     - 19 mV and 21 mV per rail

Floorplan
---------

The base RTL is frozen at commit 39864a9. A later change to the base RTL, or to
the model or testbench for it, needs a reason from a report, a review or a
failing test, which its commit message and the run records name. The final
revision's changes stand apart, as patches applied to a copy (see Final
revision).

The macros are 21,826 um2 (5 x 33.25 x 46.8 um and 10 x 16.72 x 84 um). The
outline is a rectangle of 2:1 with the long edge south, fixed at the base RTL
freeze from the measured area at 44% utilization, counted as standard cells and
macros over the core as the flow's utilization setting counts them. The
synthesized netlist (run ``synth-02``) holds 7,292 um2 of standard cells by
their LEF sizes, so the core is (7,292 + 21,826) / 0.44 = 66,177 um2, or
363.8 x 181.9 um at 2:1. On the row grid of 0.054 x 0.27 um it is 6,737 sites
by 673 rows, 363.798 x 181.71 um, and with a margin of 2.16 um for the rings the
die is 368.123 x 186.222 um (68,552 um2). The flow sets these as a fixed die
and core area, (0, 0) to (368.123, 186.222) and (2.16, 2.16) to
(365.958, 183.87), so that the final revision, whose netlist is larger, keeps
them. Scan flops, taps,
the clock trees and hold buffers then raise the cell area to 10,333 um2 after
routing.

The FIFO macros stand in a row above the input register, each under the pins of
its 256 bits, with their pins facing west into a channel that holds its write
data, head queue bits and bypass. Their data pins lie on M4 in two bands, so no
standard cells are placed within 5 um of the pin edge. The ring band above them
keeps every stage's byte *k* in the column of its pins. The configuration
macros stand along the north edge, faced in pairs with the lane logic in the
channels. The verdict logic sits at the south-east corner under its pins. The
AHB-Lite slave and the configuration engine sit at the north-west, near the west
pins.

The south edge carries 1,155 pins on M5 and M7, in byte order from the west
corner: ``hdr_data`` bytes 0 to 127, ``hdr_desc``, ``hdr_valid``, ``hdr_ready``,
``verdict_valid`` and ``verdict_data``. The west edge carries the AHB-Lite,
clock, reset and scan pins on M4 and M6. The north and east edges carry none.

The north macros stand 1 um apart, because back-to-back macros broke the M4
spacing rule between their pins. A soft placement blockage of 12 um at the
mouth of each north channel keeps placement from filling the channel entries,
which had overflowed global routing, and the placement density is 0.40. The
memories stay on the register clock tree, and the leaf buffer of each memory is
raised one level, which clocks it about one buffer early and eases the hold of
its inputs.

The grid has followpins on M1 and M2, straps on M5 and M6, M7 straps of
0.544 um at a 21.6 um pitch, and a mesh on M8 and M9 that carries the block's
supply pins. The M7 straps join the M6 straps to the M8 mesh where they cross,
because M6 and M8 both run east to west and vias stacked along their overlap
break the M7 width and V6 spacing rules. Signals route on M2 to M7. The static
drop limit of 3% per rail is taken with 3 mW for each fakeram_256x128 and 2 mW
for each fakeram7_64x256, fed at the M9 pins.

Final revision
--------------

The final revision adds the range operator (code 3) to the lanes and reads 2 in
the revision field of ``ID``. Nothing else changes: the key, the terms, the
verdict, the configuration map, the ports, the outline and the pins are those
of the base revision. Both revisions are built from one RTL tree. The final
revision is the base RTL with the changes of ``eco/``, which the build applies
to a copy, so the base still rebuilds exactly as it was signed off.

Each lane compares its selected word with its value and its mask as two
unsigned 32-bit magnitudes, in parallel with the masked compare, and the
operator picks one of the three results ahead of the S7 register. The S8 term
logic and the S9 verdict register are unchanged, and the verdict output budget
of 498 ps from the S9 register is not touched.

In the base revision the S7 path is the block's worst. It starts at the read
data of the lane control memory (240 ps with the derate of the typical-only
view), decodes the word select (about 110 ps with its fanout to 32 mux
bits), passes the 24:1 word select and ends at the equality reduce. At global
route it keeps 12 ps (run ``route-10``), so two magnitude comparators, about
two gate levels deeper than the reduce, would miss. The final revision
therefore reads the lane control memory one cycle earlier, addressed from the
profile in S4 for every pass, and registers the select and operator of each
lane in S6 (98 flops) when the pass is the last. The S7 path then starts at
these flops and at the value memories' read data, and the select no longer
waits for a memory. The latency does not change, so the fallback of one more
stage after the loop, which the limits of 13 and 25 cycles would allow, is not
needed. The synthesized final netlist keeps 22.6 ps at the worst S7 endpoint
against 3.4 ps in the base (runs ``synth-03`` and ``synth-02``, wire load by
fanout before repair). At sign-off the range compare in S7 is the final
revision's worst setup path, at +46.6 ps (run ``signoff-03``).

The lane group grants an access to a value memory in a cycle in which S5
holds no last pass, as in the base revision, and an access to the control
memory in a cycle in which S4 holds no slice. A slice's control row is read at
the edge that takes it into S5 and its value rows at the edge that takes it
into S6, and at each of those edges the memory that it reads is not granted. A
commit writes one memory, so one commit never splits the rows of a slice.
Because every pass reads the control memory, S4 is never empty under
saturating traffic, and a control memory access waits for the hold (see
Configuration path). Its reads then take 10.6 ``fabric_clk``
cycles on average and at most 13, against 7.7 for the other memories (wait
states plus one, run record ``bench-05``), and each costs about 2 to 3
slices. The value memories keep the base revision's wait.

The final netlist is synthesized from the patched copy and laid out anew in
the base floorplan. Its flow reads the outline, rows, tracks, pins and macro
places from a DEF of the base floorplan database, builds taps and grid with the
base scripts, and then places, builds the clock tree and routes as the base
does. The sign-off of the final revision compares pins, pin order and outline
with the base floorplan, and a script of the project compares the two routed
layouts pin by pin.

A rewrite of a lane's operator and its bounds spans two rows (the lane control
memory and a value memory), each committed alone. A slice whose last pass
reads the profile between the two commits sees one row new and one row old,
and can be judged by a rule that is neither (the new bounds under the old
masked compare, say). A profile in use is therefore rewritten in three
commits: the control row with the lane off, the value row, and the control row
with the new operator. Slices between the commits see the lane off, which the
terms that use it must tolerate, or the traffic is moved to a free profile
first.

Spare cells and revision 3
--------------------------

Revision 3 is a late functional change of the final revision, made after its
base layers are fixed, so it is built from cells that the routed final
revision already holds. A verdict whose too-deep flag (bit 50) or truncated
flag (bit 51) is set reports no term hit: bits 31:24, 39:32 and 63 read 0.
The revision field of ``ID`` reads 3. Ports, clocks, modes, configuration
memories, the register map, the counters, the latency and the timing budgets
are those of the final revision. The RTL, model and testbench of revision 3
are the final revision's with the changes of ``eco/metal/``.

Spare cells
~~~~~~~~~~~

The final revision's layout carries clusters of spare cells. Each cluster
holds the cells below, with every signal input on the output of the cluster's
own tie-low cell and no load on any output.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a cluster
   * - two-input NAND, NOR
     - NAND2x1, NOR2x1
     - 1 each
   * - two-input AND
     - AND2x2
     - 3
   * - two-input OR
     - OR2x2
     - 2
   * - inverter
     - INVx2
     - 2
   * - buffer
     - BUFx4
     - 1
   * - delay cell for hold
     - HB1xp67
     - 1
   * - AOI21, OAI21
     - AOI21x1, OAI21x1
     - 1 each
   * - XOR2, XNOR2
     - XOR2x1, XNOR2x1
     - 1 each
   * - 2:1 mux (with a cluster inverter on the select)
     - AO22x1
     - 1
   * - flip-flop
     - DFFHQNx1
     - 1
   * - tie-high, tie-low
     - TIEHIx1, TIELOx1
     - 1 each

All spare cells are LVT. A cluster holds 19 cells. Clusters stand on a square
grid of 30 um pitch over the core. A grid point over a macro or its 2 um halo
moves to the nearest point of the standard-cell area within 15 um, or is
dropped. Further clusters are then added at the point of the standard-cell
area farthest from any cluster until no point of a sample grid (2 um along
every segment of every fourth row) is more than 20 um from one. The cells of a
cluster are laid side by side, centered on its point. The bound is 25 um from any
point of the standard-cell area to the center of the nearest cluster, and the
5 um between 20 and 25 um is left for legalization and for the sample grid.
Legalization moves a cluster's cells by up to a few microns, except in the
row pieces, 0.27 or 0.54 um wide, between the east macros' halos and the
core's edge, which hold port buffers. There the cells that fit are stacked
along the piece, and the others go to the nearest row beyond the macro.
The final revision's synthesized netlist has 50,753 cells, so at least 508
spare cells (1%) are needed. The layout holds 101 clusters of 19, 1,919
cells (3.8%), and its start utilization is 44.72% with them (run
``spares-01``).

The clusters are inserted by the flow after global placement and after the
scan chains are stitched, and are legalized with the other cells. Cells and
tie nets are marked dont-touch, so the repairs neither resize, buffer nor
remove them. The chains take only the scan flops (SDFH), so the spare
flip-flops stay out of them. The spare flip-flops are sinks of the core
clock's tree, with D on the tie net and QN open: a metal-only change cannot
add a clock branch, and a register with a tied clock would be an unclocked
register in the timing checks. No other spare cell is on a clock net, and the
tree builder uses cells of its own. The fabric clock has no spare register,
since its logic is the AHB slave alone.

A spare report gives the spares by kind, whether each is used, and the
largest distance from a point of the standard-cell area to a cluster. It
fails when that distance exceeds 25 um or the spares are fewer than 1% of the
synthesized cells.

Metal-only change
~~~~~~~~~~~~~~~~~

Revision 3 is mapped onto the spares as the gates below, written in
``eco/metal/gates.txt`` in terms of register pins of the routed final
revision. Registers keep their names through synthesis and layout, so the pins
are found by name. A register's input (D) carries the value that it takes,
and its QN output the inverted value.

.. list-table::
   :header-rows: 1

   * - Function
     - Gates
   * - S8 flags clear (no too-deep, no truncated flag)
     - two NOR2 of the D inputs of verdict bits 50 and 51, one for bits 31:24
       and one for the rest
   * - term hits, action and bit 63 cleared
     - AND2 of each of the 17 D inputs with that NOR2, driving the D input
   * - register index 0
     - 9 AND2 of the QN outputs of ``bundle_address[9:0]``
   * - engine not in ``READ`` (state 3)
     - NOR2 of the QN outputs of ``state[1:0]``, NAND2 with the QN of
       ``state[2]``
   * - ``ID`` bit 0
     - AND2 of the two, OR2 with the D input of ``read_data[0]``

That is 32 gates: 27 AND2, 3 NOR2, a NAND2 and an OR2. The flag gate is
doubled because its 17 loads lie in at least six clusters. The change stage
starts from the final revision's routed database, maps each gate in order
onto the nearest free spare of its kind, moves the spare's inputs from the tie net and
its output onto a net of its own, and moves the listed pins onto the gates'
outputs. A gate whose output takes a moved pin goes to the spare nearest
that pin, because the pin's old net comes down to it through held layers and
is tapped there, and the gate's output returns to it. Any other gate goes to
the spare nearest the mean of the places of the cells that it connects, where
a gate that feeds other gates counts the pins that they drive, so that the
flag gates sit among their loads. Every
cell, fill cell and pin stays where and as it is, and timing is mended only
with spares and wires.

Masks of the change
^^^^^^^^^^^^^^^^^^^

A chip team pays for each mask that a metal change re-orders, so the change
keeps to the fewest layers that let it close, and the wiring of every other
net, and of the touched nets wherever it is unchanged, stays on its masks.
The plan, with the figures of the trials that fixed it (run record
``metal-02``; the trials ran before this plan was written, so the plan did not precede them):

* Distances. The spares that the stage takes lie 0.2 to 60.2 um from the
  pins that their gates join on the final revision of release 1.6
  (``metal-03``), against 4.5 to 34.7 um when the plan was made (``metal-01``). Each
  connection's span is at most 51 x 61 um (the flag gates, which reach 9 and
  10 pins); the verdict bits' spans are 3 x 3 um to 35 x 40 um.
* Where the touched nets run today. The 77 touched nets hold 122.6 um of
  wire on M2, 107.8 on M3, 83.2 on M4, 620.3 on M5 and 72.7 on M6. The verdict
  bits' data nets come down from M5 and M4 to their flops' D pins, by the east
  FIFO memories and along the south row, most of them through a V3 via onto a
  short M3 stub above the pin.
* Free tracks. In the span of each connection, other nets' signal wires take
  at most 13% of M2's track length, 41% of M3's and 43% of M4's (the register
  index nets in the core), and under 10% in most spans. The figures leave out
  the supply rails and via stacks, vias, patches and pins, and the FIFO
  memories' blockages, which close more tracks than the wires do.
* Layers. M2 and M3 with V1 and V2 (four masks) were planned first. On them
  alone verdict bit 24 does not close: its flop's D pin, on the south row at
  (348.2, 5.5) um, has its M3 tracks to the north closed by a supply via
  stack at y = 5.67 um and by the V3 landing of its old net, which is held;
  its old wire reached it from M4. Three trials on M2 and M3 (a tap on one
  kept wire; each wired piece whole as the terminal; the cut run to the held
  vias, with the pieces taken one layer at a time) all left the same three
  end-of-line violations on M2 between the new net and the scan enable
  net21484 there, 26 nm where 31 are needed, and two of them a spacing or
  least-area fault beside it. With M4 and V3 as well, the route closes with no
  violation. The change therefore uses M2 to M4 and V1 to V3, six masks, as
  the fallback of the plan allows where the verdict bits cannot close on two
  metals; the target of four masks is missed, and listed.
* Held layers. V0, M1 and M5 to M9 with V4 to V9 and the pad layer keep
  every wire, via and fill; sign-off's frozen check names them under
  ``layers``. M1 keeps its mask although the change adds and takes V1 vias on
  cell pins, since each such via's M1 landing lies inside the M1 of its pin.
  The frozen check counts such a via as a change of M1, so that item stays
  pending, and the mask list and the stage's check of each new via's landing
  stand in for it.
* Timing. The verdict bits' paths had 20.9 ps of flow slack before the change
  (``metal-01``), and the 18 moved pins 112.4 ps of setup slack and 27.6 ps of
  hold slack at the flow's corners on a fresh extraction. M2 and M3 have 46 and
  36 ohm/um in the platform's wire values against 20 on M4, so that a 35 um
  connection out and back on M2 and M3 alone adds some 5 to 10 ps of wire delay
  to its gate's. With M2 to M4, the moved pins kept 42.2 ps of setup slack and
  47.3 ps of hold slack on the final revision of release 1.5 (``metal-02``),
  and keep 18.2 and 38.9 ps on that of release 1.6 (``metal-03``), and the
  block's worst paths are those before the change.

How the stage keeps wires: for a pin that leaves a net (a flop's D input
moved to its gate's output, or a spare's input taken from its tie net), only
the wire that reached that pin is cut, on the change's layers: from the pin,
each wire or via of M2 to M4 and V1 to V3 is taken away while one of its ends
then meets nothing else, up to a joint with the rest of the net or a via that
is held; a patch goes once nothing that it touches is left. Where the cut
leaves a landing under its layer's least area, a patch lengthens it into the
room that the cut freed; a held via left bare is a place that the new route
must reach. Where the cut leaves a line end on kept or held metal that faces
another net's metal ending within the layer's end-of-line or corner reach, a
patch on the freed track carries the line end past that metal, and the new
route may end on the patch. Every other wire of a touched net stays. The new connections
are then routed in a scratch session read from the cut layout: every net's
wires are held there as fixed wires, so that the router can move none of
them; each connection is a net of its own, which takes the pins without
wires and, for each wired piece of the touched net, the part of that piece on
one of the change's layers nearest to what it joins as a fixed terminal. The
router is given M2 to M4 alone. Its own count of violations there includes
conflicts between a new route and its own net's held wires, which are another
net in that session, so the stage judges only the spliced layout. The routes
are then spliced into their nets in the cut layout. Extraction reads a net's
wires as a graph of points, so a kept wire is split where a new route ends
inside its span, and new metal that lies on kept metal is left out.

The stage fails if a new wire lies outside the change's layers, if a touched
net is not one piece with all its pins or has wire that reaches no pin, if any
other net or any section of the layout differs from the routed final
revision, if a new via's M1 landing leaves its pin, or if the router's rule
check finds a violation in the changed layout. It then extracts the layout
afresh and times it at each corner, and fails if a moved pin misses setup or
hold, or if an end misses timing that did not miss it before the change, or
misses it by more. An end that already misses by the stage's own extraction
of the routed final revision is listed and left to sign-off.

Sign-off proves the change metal-only with its frozen check against the
routed final revision: ``base_layers``, pins, pin order and outline, and the
held layers. The mask list from the two GDS files names the masks that differ
and fails if one outside M2 to M4 and V1 to V3 does.

The synthesized revision 3 netlist is the reference of sign-off's equivalence
check, which proves the changed layout register by register.

Layout changes of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision's layout is built anew for the spares, and takes two
changes with it. Its global route keeps no capacity reserve on M6, which is
the only horizontal layer over the north macros and where the reserve of a
tenth rounds to one whole track of nine in a gcell, nor on M4, which carries
the FIFO memories' pins, at whose faces the rest of the overflow lay. Its layout constraints no
longer time the setup of ``scan_mode``, which both sign-off modes hold
constant and which the flow's setup repair otherwise spent on through the
reset bypass. Its hold is still timed. The base revision and the 1.3 GHz
grade keep their constraints and settings.

1.3 GHz grade
-------------

The grade ``tdf-fast`` is the final revision with the core clock at 769 ps
(1.3 GHz) at the slow corner. It is a drop-in for the base in the same chip
floorplan: the same die, core, pins, layers and pin order, the same function
and configuration map, and the same latency in cycles. The fabric clock, the
AHB-Lite budgets, scan shift at 10 ns, the clock uncertainties, the drop limit
and the routing layers are those of the base. The grade's limits scale the
neighbor pipeline's delays with the period (346, 383 and 309 ps). Its
constraints keep the delays of 375, 415 and 335 ps that the statement of work
gives, which are stricter, so the grade meets both.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - core clock period
     - 1.3 GHz
     - 769 ps
   * - cycle budget of a stage
     - 769 ps less 25 ps uncertainty, 5% derate, flop clock-to-output and setup
     - about 620 ps
   * - header input budget
     - 769 ps less the 375 ps input delay
     - 394 ps to the input register and its clock gate
   * - ``hdr_ready`` output budget
     - 769 ps less the 415 ps output delay
     - 354 ps from the ready register
   * - verdict output budget
     - 769 ps less the 335 ps output delay
     - 434 ps from the verdict register
   * - bound on each crossing and on ``core_rst_n``
     - one core period, as at 1.2 GHz
     - 769 ps
   * - line rate at two passes
     - one slice every two cycles, 650 Mpps at 1.3 GHz
     - 595 Mpps needed
   * - seeded random mix of one to three passes
     - 565 Mpps at 1.2 GHz (run ``signoff-03``), the same slots per cycle
     - 612 Mpps at 1.3 GHz

The testbench counts slices per cycle and prints its rates at 1.2 GHz, so the
grade's rates are its figures times 1300/1200. The bench runs with the core
clock at 769 ps (``+period_ns=0.769``). At 769 ps the fabric edge moves 193 ps
a fabric cycle against the core edge, where it moved 1 ps at 833 ps, so the
grade's bench gives a second seed to the config and fabric reset runs in place
of the second tunnels and random seeds.

The grade is built from its own copy of the sources: the base RTL, the final
revision's changes of ``eco/``, and the grade's own changes of ``eco/fast/``
where a path class cannot close by floorplan and repair. It is synthesized
against its constraints at 769 ps and laid out from the base floorplan
database, whose outline, tracks and pins it keeps. Its macro places are its
own, and its rows are made anew over the whole core before its macros and
their halos cut them, since the base's rows end where the base's north macros
stood.

The plan came from the final netlist placed and globally routed at 769 ps with
the release flow and floorplan (run ``fast-01``), read at the slow corner with
OCV and uncertainty. The fixes were then taken in one run (``fast-02``).

.. list-table::
   :header-rows: 1
   :widths: 20 10 35 35

   * - Path class
     - Slack, ``fast-01``
     - Cause
     - Fix
   * - S7 lane compare from the value memories
     - -25.5 ps
     - 240 ps of read, 87 ps to bring the read data of a memory at the far
       side of the north row to lane logic beside the key register, and 14
       gate levels of the range compare
     - the north row re-planned from the lane data flow (below), and the
       netlist synthesized at 769 ps
   * - S2 to S3 outer parse
     - -8.5 ps
     - 49 stages, synthesized for 833 ps
     - the netlist synthesized at 769 ps
   * - S5 front parse
     - -8.1 ps
     - synthesized for 833 ps
     - the netlist synthesized at 769 ps
   * - S7 from the S6 select flops
     - above -25.5 ps
     - the 24:1 word select and the range compare
     - as the S7 class above
   * - control counters' 32-bit increment
     - +78.6 ps
     - none needed
     - none
   * - ``hdr_valid`` to the input clock gate
     - +20.3 ps at a 346 ps input delay
     - ``hdr_valid`` enables the gate of the input register, whose clock runs
       ahead of the registers'
     - none at placement; at 375 ps it has 29 ps less, read again on the
       grade's route
   * - ``hdr_ready`` and verdict outputs
     - +165.3 and +178.2 ps
     - none needed
     - none
   * - macro inputs, setup and hold
     - +65.4 and +15.0 ps
     - none needed
     - none
   * - global route overflow
     - 67 gcell edges
     - the value memories' read data crossing the north macros on M6 to lane
       logic beside the key register
     - the north row re-planned (below)

The final revision registers the lane selects in S6, so no lane logic is tied
to the control memory any longer. The grade's north row therefore stands the
control memory in the middle of the seven value memories, which face it, and
the term memories at the east end. The value memories' read data then leaves
toward the middle channels, where the control memory's also enters, and each
channel is as wide as the pin faces that open into it (17.3 um a face). The
lane logic itself is placed beside the key register at the west, where the
shifter aligns the inner header to byte 0, so the read data still crosses to
it below the north row rather than over the macros.

The grade's scan chains are stitched again once its clock tree is built, by
the net at each flop's clock pin: a link between flops behind different clock
gates sees the skew between the gated subtrees, up to about 40 ps, and needs
hold padding, while a link on one clock net does not. The chains keep their
number, clocks and lengths (15 of 783 flops on ``core_clk``, one of 218 on
``fabric_clk``), and 11,460 of the 11,947 links join flops on one clock net.

The grade repairs hold on the clock tree at a 6 ps margin and on global routes
at 12 ps, with delay cells at both steps, and each hold repair pads only the
ends under its margin. The layout ends with a post-route repair on the routed
database (make target ``eco``), which repairs setup and hold at 8 ps margins
on the extracted routes, legalizes only the cells that it adds or resizes,
routes again the nets whose pins it changed and times the result again. Hold
is repaired last there, because a setup repair may take hold slack. The
margins follow from the runs of run record ``fast-recovery``: the tree's skew
grows once its wires are routed, detailed routing took at most 3.2 ps from
ends held at the margin, and sign-off read setup at SS at least 4.5 ps above
the flow and hold at FF up to 3.1 ps below it.

At sign-off the S4 to S5 front parse is the grade's worst setup path, at
+24.5 ps, and hold at the fast corner keeps +5.0 ps on the shifter's S4 slices
copied into the front parser (run ``signoff-14``, run record ``paths-03``);
release 1.1 had the S2 to S3 outer parse at +11.1 ps and hold at +13.0 ps
(run ``signoff-06``). No RTL change
was needed, so ``eco/fast/`` holds no patch.

Compact derivative
------------------

The compact derivative ``tdf-compact`` carries revision 3's function in the
slot that the derivative chip gives each of its eight filters: an outline of
about 3:2, long edge south, with at most 80% of the base outline's area
(54,800 um2). It is a physical derivative. Its RTL, testbench, model, sign-off
constraints by mode and budgets are revision 3's, and it is synthesized from
revision 3's sources against the final revision's layout constraints, so its
netlist is the synthesized revision 3 netlist. The floorplan, macro places,
pins, rows, placement, clock tree and routing are its own. It carries spare
cells by the plan of the final revision (see Spare cells), counted in its
utilization and SLVT share.

Outline
~~~~~~~

The derivative keeps the base's 673 rows, so the FIFO row, the north row and
the band between them keep the heights in which the base and the final
revision were placed and routed, and it takes all of its saving in width.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - core
     - 5,360 sites of 0.054 um by 673 rows of 0.27 um, from (2.16, 2.16)
     - 289.44 x 181.71 um, 52,594.6 um2
   * - die
     - the core with the base's ring margins (2.16 and 2.165 um in x,
       2.16 and 2.352 um in y)
     - 293.765 x 186.222 um, 54,705.5 um2
   * - area against the base outline (68,552.6 um2)
     - 54,705.5 / 68,552.6
     - 79.8%, within the 54,800 um2 of the slot
   * - aspect
     - 293.765 / 186.222
     - 1.577, within 1.4 to 1.6
   * - start utilization
     - 21,826 um2 of macros and about 7,740 um2 of standard cells with the
       spares (the final revision's 44.72% of the base core), over the core
     - about 56%
   * - rows left for standard cells, after the macros and halos
     - measured on the floorplan database
     - 25,259 um2, 65% of the base's 38,669 um2 (north channels 55%, the band
       between the rows 79%)
   * - cell density over the rows
     - synthesized cells, spares and taps at the start; the final revision's
       routed 11,303 um2 at the end
     - 34% at the start (22% in the base), about 45% routed

Pins
~~~~

The pins keep the base's order along each edge and its layers: the south edge
carries ``hdr_data`` bytes 0 to 127 from the west corner, then ``hdr_desc``,
``hdr_valid``, ``hdr_ready``, ``verdict_valid`` and ``verdict_data``, on M5
and M7 alternately, and the west edge the AHB-Lite, clock, reset and scan pins
on M4 and M6 from the north corner. The north and east edges carry none. The
positions are the derivative's own.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Pitch
     - Per layer
   * - south
     - 1,155 over 285.8 um (4 um clear at each corner)
     - 0.248 um
     - a pin every 0.496 um on M5 (10 tracks of 0.048 um) and on M7
       (7.75 tracks of 0.064 um)
   * - west
     - 136 over 178.2 um
     - 1.32 um
     - as the base

The 1,088 header bits span 269.4 um of the south edge, and each 256-bit group
of ``hdr_data`` 63.4 um, against 33.25 um of FIFO memory and 20 um of channel.

Macros
~~~~~~

The FIFO memories stand in a row above a 10 um band for the input register, as
in the base, each with a 20 um channel at its west pin face and a 5 um
keep-out along that face. In the base each memory is centered under its own
pins. In the derivative the row of five memories and five channels fills
266.25 um of the 289.44 um core, so the row is packed back from the east edge:
each memory stands under its pins unless its east neighbor and their channel
push it west. This moves the FIFO memories by 0, 0, 4.0, 14.1 and 0.4 um west
of their pins' centers (memories 0 to 4).

.. list-table::
   :header-rows: 1

   * - Memory
     - Place (x, y), orientation
     - Pins served (south edge)
   * - FIFO 0 to 4
     - (29.0, 13.0), (92.3, 13.0), (151.7, 13.0), (205.0, 13.0),
       (258.3, 13.0), R0
     - ``hdr_data`` 0 to 255, 256 to 511, 512 to 767, 768 to 1023,
       ``hdr_desc``
   * - value 0 to 6, control, term 0 and 1 (north row)
     - y = 99.36, x = 15.2, 53.0, 70.7, 108.5, 135.8, 153.5, 191.3, 218.5,
       236.3 and 274.1 (value 0 to 3, control, value 4 to 6, term 0 and 1),
       MY for the west memory of each pair and R0 for the others
     - none

The north row keeps the base's order and pairing: value memories in pairs, the
control memory alone, the remaining value memories, and the term memories as a
pair at the east. The base gives its six channels one width, so the two
channels of a single memory (control and value 6) carry one pin face in the
width that a pair's channel gives two. The derivative sizes each channel by
the faces that open into it, 10.53 um a face: 21.06 um for a pair and
10.53 um for a single memory, against 29.70 um a channel (14.9 um a face) in
the base. The 12 um band at the west for the AHB-Lite slave and the
configuration engine and the 1 um gaps between back-to-back macros are kept,
and only the four pairs' gaps are set aside. The soft blockage at each
channel's mouth keeps its 12 um depth.

Data flow
~~~~~~~~~

The input register lies in the 10 um band under the FIFO row, bit by bit
under its pins, and writes the FIFO memories through their channels. The FIFO
read data, the head queue and the S1 to S5 loop lie in the band between the
FIFO row and the north row (39.6 um high, 59.8 to 99.4 um), byte *k* of every
stage near the column of its pins, as in the base. The shifter that aligns the
inner header to byte 0 and the key register lie at the west of this band, the
lane and term logic under the north row's channels, and the verdict logic at
the south-east corner under its pins.

The recirculation loop (S5 back to S1, with the S1 grant from the registered
recirculate and valid flags) spans the width of the band. Its select fans out
over at most 289 um in the derivative against 364 um in the base, so the loop's
wire is shorter than the base's, whose loop met its cycle with 43 ps to spare at
the slow corner (run ``signoff-03``). The S7 path from the value memories' read
data to the lane compare crosses from a north channel to the lane logic below
it, as in the base, over a channel that is 12.4 um narrower.

Power grid
~~~~~~~~~~

The grid is the base's: followpins on M1 and M2, straps on M5 and M6 at a
5.4 um pitch, M7 straps at 21.6 um and a mesh on M8 and M9 at 21.6 um that
carries the supply pins. The block draws the final revision's power (151 mW at
TT). The macros' 40 mW stay where they were, and the standard cells' 111 mW
come from 65% of the base's row area, so their current density rises by about
half. The final revision's drop was 1.49% and 1.67% per rail (run
``signoff-17``), so the derivative is expected at about 2.2% and 2.5%, under
the 3% limit, with the same strap pitches.

Routing demand
~~~~~~~~~~~~~~

The final revision's global route used 22.9% of the routing resource on M2
to M7 (2.25 of 9.81 million track gcells, run ``signoff-17``). The resource
does not scale with the die, since M2 to M4 are blocked over the macros, whose
area is unchanged: it falls to about 7.35 million. The height is kept, so the
vertical wire does not shrink, and the demand falls only to about 2.0
million, 27% on average, and about 36% on M3 (24.8% in the final revision),
32% on M4 and 31% on M6. The averages hide the places where the derivative
narrows:

.. list-table::
   :header-rows: 1

   * - Place
     - Demand
     - Tracks available
     - Share
   * - south pin face, upward
     - 4.0 pins a micron
     - 34 a micron on M5 and M7 after the straps (M3 not counted)
     - 12%
   * - a north channel, southward along its 84 um
     - 266 signal pins a face (128 data in, 128 data out, 8 address, 2
       enables), 532 for a pair
     - about 1,160 on M3, M5 and M7 over a pair's 21.06 um after the straps
       and the global route's reserve on M3 and M5
     - about 46%, against about 28% in the base's 29.70 um channels
   * - the band between the rows, east to west at any cut
     - as the base, since the shifter's and the key's wires cross a cut by
       the same number of bytes
     - about 2,400 on M2, M4 and M6 over its 39.6 um, as the base
     - as the base
   * - the band between the rows, south to north, per micron
     - a quarter more than the base (the same 1,088 bits over 80% of the
       width)
     - as the base
     - about 31%, 20% and 21% on M3, M5 and M7, against 25%, 16% and 17%

The north channels are the tightest place for the memories' own wires, which
turn south at the mouth. Every earlier layout, however, kept its last overflow
in the band where a FIFO memory and a value memory close the same column (the
final revision's 2 gcell edges at x = 202 um, y = 74 to 79 um, run record
``final-overflow``), and the derivative has two such columns (FIFO 2 under
value 4 and FIFO 3 under value 6, 16.7 um each against 9.6 um in the base).
Nothing in the outline removes that cause, so zero overflow is the plan's
largest risk. No region or guide places the lane, term and S7 logic under the
channels, so where the placer puts it (beside the key register at the west in
the grade) is read from the first trial's unit picture. A trial layout judges each
floorplan at placement and global route, with placed timing at SS, the
overflow of the first global route, the congestion map and the layout picture.

Flow
~~~~

The derivative's layout takes what the final revision and the 1.3 GHz grade
taught: the spare clusters after global placement and scan stitching; no
global-route reserve on M4 and M6; the scan chains stitched again by clock net
once the clock tree is built; hold repaired on the clock tree at 6 ps and on
global routes at 12 ps with delay cells, padding only the ends under the
margin; and a post-route repair on the routed database at 8 ps margins, at
most 100 cells, with the grade's margins from its correlation runs (run record
``fast-recovery``). Hold and setup are reported by path class on the repaired
layout (``make compact-eco-class-report``). The layout constraints are the final
revision's, with the setup of ``scan_mode`` untimed and ``scan_en`` bounded to
the bus clock as there.

Trial layouts
~~~~~~~~~~~~~

The plan was laid out as written and changed at what its trials showed at
global route (run record ``compact-plan``). The first global route overflowed
on M2 in two columns on either flank of the mouth of value memories 4 and 5,
where the cells kept out of the mouth piled up across the wires fanning out
of it. The flanks, 8 um on each side of every north mouth, are therefore held
at 25% cell density, and the mouths reach 16 um into the band. At the
placement density of 0.40, barely above the cells' start density of 0.34 over
the rows, the placer spread the cells almost evenly, and the routed wire
(1.340 m) exceeded the final revision's (1.297 m). At 0.60 the cells stay near
their nets: the routed wire fell to 1.237 m, the SLVT share from 27.5% to
22.2% and the post-route repair from 96 to 50 cells, while global route kept
4 edges of one track inside the channel of value memories 4 and 5, which
detailed routing cleared. The derivative's layout takes all three changes.
