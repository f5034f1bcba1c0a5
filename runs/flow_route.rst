Clock tree and routing of the 15-macro netlist
==============================================

These runs took the netlist with 14 lanes (15 macros, 48,557 cells) from
placement to a routed database, its GDS and its DEF. Each stage saves its
database, so a run from the floorplan to the GDS takes about four minutes on
four threads (placement 40 s, clock tree 51 s, global route 43 s, detailed
route 47 s, GDS merge 40 s). The run that decided each setting is described
below, with the figures that decided it.

Memory clocks
-------------

A first tree, still on the 16-macro placement, was built with the memory clock
pins taken off before the tree and hung back afterwards, each on a new buffer
beside the nearest register leaf. The memories in the north-west corner have
no registers near them, and ``g_value[0]`` was 167 um from its leaf, so its
clock arrived late::

    307.4 source latency u_front_parser.s5_slice[1046]$_DFF_P_/CLK ^
   -522.1 target latency u_lanes.g_value[0].u_sram.u_macro/clk ^
   -206.0 hold skew

Hold repair then stopped at its buffer limit (14,317 buffers) with hold at
-59 ps. A tree built with the memories left on the clock net showed that the
router's tree builder takes them as ordinary sinks. Their arrival was 315 to
372 ps against 334 to 346 ps at the registers, so they are now left on the
tree. After the tree, the leaf buffer that drives each memory alone is moved
one level up, which clocks the memory about one buffer earlier and eases the
50 ps hold of its inputs. Every one of the 15 memories has a leaf of its own.

Hold padding
------------

On the same placement and with equal clocks, 7,643 ends missed a hold margin
of 10 ps after the tree, nearly all of them scan inputs and data pins within
10 ps of it (3,830 scan inputs, 3,060 data pins, 1,183 memory write data
pins). The derates on the clock paths below the gated branches account for
most of it. Repair took 14,496 buffers. The delay cells, which the platform
bars with every ``xp`` cell, are now free for the hold repair after the tree,
and take about a third fewer cells. The margin was cut to 4 ps and then set to
8 ps after sign-off found one end 2 ps short (see below).

Congestion at the lane channels
-------------------------------

Global routing of the new netlist overflowed at the mouths of the north lane
channels, where the lane buses turn south into the core. The tightest area was
at (237.1, 109.4), at the foot of ``g_value[5]``. Two changes cured it: a soft
placement blockage 12 um deep on either side of each channel's lower edge, and
a routing adjustment of 0.10 in place of the platform's 0.25 on M4 to M7,
which the congestion report showed half used (M7 at 16%) while M6 overflowed.
The remaining overflow then lay in the core at x 140 to 220 um, which a
density of 0.40 and an adjustment of 0.15 on M2 and M3 took down to 4 tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Channel mouths
     - Adjustment M2-M3 / M4-M7
     - Overflow after global route
     - Hold buffers
   * - d35
     - 0.35
     - open
     - 0.25 / 0.25
     - 4,312
     - 15,798
   * - d35b
     - 0.35
     - blocked
     - 0.25 / 0.10
     - 20
     - 10,767 + 6,675
   * - run 2
     - 0.45
     - blocked
     - 0.25 / 0.10
     - 100
     - 10,246 + 3,701
   * - run 3
     - 0.40
     - blocked
     - 0.15 / 0.10
     - 4
     - 9,485 + 3,920

Every overflow left is a single track on an edge whose real tracks are free
(GRT-9010), and the detailed route of each run closed with no violation.
Overflow 0 was not reached before the detailed route.

Macro spacing
-------------

Run 1 left three router violations after six rounds, all of them M4 spacing
between north macros that stand back to back::

    Violations left: 3 Metal Spacing on M4.
      1 at ( 78.33 99.36 ) - ( 78.35 183.36 ): pins or wires hemmed in by obstructions or supply wires

The macros stood 20 nm apart and their M4 obstructions reach the edge. A gap
of 1 um now separates every back-to-back pair, and the channels give up the
space. Runs 2 and 3 routed with no violation.

Timing
------

The flow's figures are taken on the extracted wires of the final database,
with each corner reading the SPEF. Sign-off ran ``slack`` and ``electrical``
on the DEFs of runs 1 and 3, and ``clocks`` on that of run 3.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, slow (ps)
     - Hold, fast (ps)
     - Failing ends
     - Source
   * - run 1
     - 46.2
     - -2.0
     - 1 hold end (TT and FF)
     - sign-off
   * - run 2
     - 40.9
     - 1.4
     - 0
     - flow
   * - run 3
     - 29.1
     - 4.1
     - 0
     - flow
   * - run 3
     - 36.8
     - 1.3
     - 0
     - sign-off

Sign-off read run 3 by mode and corner as follows (ps). No end fails, so the
total negative slack is 0 everywhere, and the electrical check passed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - 36.8
     - 167.8
     - 213.0
     - 13.2
     - 9.0
     - 1.3
   * - shift
     - 312.9
     - 457.9
     - 536.9
     - 13.2
     - 9.0
     - 1.3

The one end that sign-off found in run 1 was a scan input,
``u_shifter.s4_slice[103]`` to ``u_front_parser.s5_slice[103]/SI``, 1.6 ps
short at FF and 2.0 ps at TT. The flow read it 3 ps better than sign-off, so
the hold margin is now 8 ps. The flow reads run 3 about 3 ps better than
sign-off on hold and 8 ps worse on setup.

Run 3 has 73,993 cells (without fill and taps), 10,333 um2 of standard cells,
and a utilization of 49% of the core with macros and taps. Sign-off's
``placement``, ``macros`` and ``routing`` checks passed on its DEF, with no
router marker, open or short and 1.24 m of signal wire.

Sign-off's ``clocks`` check passed on run 3: the registers on port paths lie
within 28.6 ps of the mean arrival (349 ps at SS), the clock skew is 46.6 ps
and the worst clock slew at a register is 35.3 ps. That check took 56 minutes
on four jobs, against 16 minutes for ``slack`` and ``electrical``.

Open points
-----------

Overflow at global route stayed at 4 tracks. Setup repair spends nothing on
``scan_en``, which both sign-off modes hold by case analysis, and the flow adds
that exception itself after reading the constraints again.
