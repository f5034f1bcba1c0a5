Open items and limitations
==========================

In the release runs of release 1.6 the base, the final revision, the 1.3 GHz
grade and the compact derivative end in SIGNOFF PASS. Revision 3 ends in
SIGNOFF OPEN in its record run and in SIGNOFF FAIL in its release run, on one
item of the frozen check alone, which is pending because of the way that
check counts vias (below). The
items below stay open, each with its pending row in ``signoff/pending`` or
the run record under ``runs/`` that holds its figures. Rows that start with
``flow:`` are the project's own and name no check of the sign-off command, so
they do not enter the verdict.

Global route overflow
---------------------

:Pending row: ``flow:global_route_overflow``
:Run records: ``route-overflow``, ``fast-plan``, ``fast-recovery``,
   ``final-overflow``, ``compact-plan``

Global routing ends with overflow on the base, the final revision, the
grade and the compact derivative before detailed routing, which then finishes with no violation. Each edge is one track over.

.. list-table::
   :header-rows: 1

   * - Level
     - Overflow before detailed routing
     - Attempts that did not remove it
   * - base
     - 11 gcells, on M6 at the north pin faces
     - four trials (``route-overflow``)
   * - final revision, release 1.3
     - 2 gcell edges at the first global route and after repair, from 38 and
       24 in release 1.2
     - three attempts at its global route (``final-overflow``)
   * - 1.3 GHz grade, release 1.2
     - 31 gcell edges after the repair at global route (``fast-10``), 43
       before it
     - three north rows and a wider keep-out at the FIFO pin faces
       (``fast-plan``), then cell padding and placement density 0.30 and 0.25
       (``fast-recovery``)
   * - compact derivative, release 1.4
     - 4 gcell edges after the repair at global route (``compact-04``,
       ``signoff-20``)
     - the plan, thinned mouth flanks and deeper mouths at density 0.40 (1
       edge each), a density cap on the channels (25) (``compact-plan``)

On the base, the value memories' read data crosses the north macros on M6 to
the lane logic beside the key register.

The final revision's three attempts left 7 edges with no reserve on M6, 1 with
no reserve on M4 and M6 (the setting of the release), and 1 with M2's reserve
cut to 10% as well. Both edges that remain lie on M2 at x = 202 um, y = 74 to
79 um, in the band between the third FIFO memory and the value memory
``g_value[4]`` above it, whose places the final revision takes from the base
floorplan.

On the compact derivative the edges are vertical, inside the channel that
carries the pin faces of value memories 4 and 5, where the placement density
of 0.60 packs lane logic. At the plan's density of 0.40 one edge was left in
each of three attempts, but the routed wire (1.340 m) exceeded the final
revision's 1.297 m and the SLVT share rose to 27.5%, so the density of 0.60
was taken, which meets both (1.237 m, 22.2%).

On the grade the edges are horizontal. They lie where long nets of the outer
parser cross x = 202 um below the middle channel, and in gcells that the
north macros partly cover. The best attempt (density 0.30, 6 edges) cost 217
post-route repair cells against the 100 allowed, so it was not taken. Seeds
of one setting ranged from 8 to 33 edges. A study found a cause that a setting
removes: the flow's 10% reserve takes one whole track of M6's nine in a
gcell, and over the macros M6 is the only horizontal layer. Without it the
release flow left 2 edges (at global route only, run ``fast-16``, 33
post-route repair cells) or 4 (from the floorplan on, ``fast-15``). It was
found after the grade's record run had started, so it is the candidate fix
for the grade's next release.

Hold padding of the grade
-------------------------

:Run record: ``fast-recovery`` (run ``hold-01``)

The grade's hold padding is now mostly on functional paths between registers
behind different clock gates (2,724 of 3,724 endpoints at global route). The
clock tree's skew sets it, and no scan ordering moves it.

``scan_mode`` timed by the layout constraints
---------------------------------------------

:Run record: ``fast-recovery``
:Design review: case 45

The grade's layout constraints time ``scan_mode`` at 769 ps, which no
sign-off mode does, so the flow's setup repair spends on paths from
``scan_mode`` to clock gate enables. The final revision's own layout
constraints no longer time its setup. At 833 ps those paths had kept +71 to
+104 ps at placement, after the clock tree and at global route in release
1.2's final layout, so the final revision's repair had spent nothing on them.

Revision 3's change list
------------------------

:Run record: ``metal-01``

The change list (``eco/metal/gates.txt``) is written by hand from the RTL
difference and proved by the equivalence checks of sign-off. The equivalence
checker stops at the first differing point, and a structural compare of the
two synthesized netlists found 5,868 of 12,181 register and output inputs
changed in structure. No script derives the list from the two netlists.

Frozen check's count of M1 on revision 3
----------------------------------------

:Pending row: ``tdf-metal:frozen:layer/M1``
:Run records: ``metal-02``, ``signoff-22``, ``metal-03``, ``signoff-31``

Revision 3 holds M1, and its frozen check names M1 among the held layers. The
change adds V1 vias on cell pins and takes others away, and the check counts
each as a change of M1 (70 changes in ``signoff-22``, 79 in ``signoff-31`` of
release 1.6 with version 1.6d of the command), because a V1 via
carries an M1 landing. Every such landing lies inside the M1 of its pin, so
the M1 mask does not change: the mask list finds M1 identical in the two GDS
files, and the metal stage checks that each new via lands inside a pin of its
net. No change that joins cell pins can change V1 and pass this count, so the
item is pending with a reason that starts with 'tool:', the mask list and the
stage's check stand in, and revision 3 ends in SIGNOFF OPEN rather than PASS
(SIGNOFF FAIL in a release run, which leaves nothing open).

Masks re-ordered by revision 3
------------------------------

:Pending row: ``flow:metal_masks``
:Run records: ``metal-02``, ``signoff-22``

Revision 3 of release 1.5 re-orders six masks (M2 to M4, V1 to V3) against
the four planned (M2, M3, V1, V2), and no net outside the change (77 nets
rerouted for 77 touched). On M2 and M3 alone, verdict bit 24's D pin cannot be
reached: its M3 tracks to the north are closed by a VDD via stack and by its
old net's held V3 landing. Three attempts left three end-of-line faults
there. Release 1.3's revision 3 re-ordered twelve masks and rerouted three
neighbour nets; both are replaced.

Wiring left by the metal stage
------------------------------

:Run records: ``metal-02``, ``metal-03``

Eight wiring faults of the router's wiring check remain in revision 3 of
release 1.6 (nine in release 1.5), all dead ends where a new wire runs past
the landing that it joins. Sign-off's routing, parasitics, LVS and DRC checks pass with
them. The stage also has weaknesses that this change did not meet and that no
case covers (design review cases 72 to 75): its track figures count signal
wires only, a patch set off beside a kept wire goes by its reference point, a
moved pin under a wire with a joint inside its span makes the cut fail, and
least-area patches are judged only by the rule checks. The plan of the masks
was written after its trials, and its review came after them.

Split spare clusters
--------------------

:Run record: ``spares-01``

Spare clusters that fall into the narrow row pieces between the east macros'
halos and the core's edge are split by legalization, the wider cells about
15 um from the rest.

Row check of the grade's channels
---------------------------------

:Run record: ``fast-recovery``
:Design review: case 42

The row check leaves the channel mouths and the row's end bands unchecked.
The grade's restitched chains (case 40) are now checked in CI, which lays out
the grade and shifts through its routed netlist's chains (``make fast-layout
fast-chain-checks``, first in CI dry run ``ci-14``).

Random mix below line rate
--------------------------

:Run record: ``bench-03``

A seeded random mix of one to three passes reaches 565 Mpps at 1.2 GHz, below
line rate, as the specification derives (section "Input, FIFO and head
queue"). No target applies to it at 1.2 GHz. The grade reaches 612 Mpps with
it.

Placement slack of the first trial netlist
------------------------------------------

:Run: ``place-01`` in ``runs/runs.csv``

Placement before repair reached -48 ps on the first trial netlist, against
about -42 ps asked of it. The routed layouts meet setup at the slow corner
with +43.2 ps on the base and +26.2 ps on the final revision with spares and
on revision 3, at 1.2 GHz, and with +24.5 ps on the grade at 1.3 GHz.

Estimated macro views
---------------------

:Integration notes: section "Power"

Timing figures that cross the SRAM macros rest on their typical-only views
with a 10% derate, and power and drop take the macros at the statement of
work's estimates (3 mW and 2 mW each), so those figures are estimates.

Hold margins at the fast corner
-------------------------------

:Run records: ``release-1.6``, ``paths-05``, ``compact-plan``

Every level meets hold, but the fast-corner margins of release 1.6 are thin:
+1.1 ps on the final revision and revision 3, +2.3 ps on the grade, +3.9 ps
on the base and +5.2 ps on the compact derivative (release runs
``signoff-32`` to ``signoff-36``). The metal stage's own extraction reads the
final revision's worst hold end (``hdr_desc[25]`` to
``u_input.input_slice[1049]``) at -2.6 ps where sign-off reads +1.1 ps, so
its timing gate judges only the ends that a change moves or makes worse. On
the compact derivative of release 1.4, sign-off read the fast corner 4.8 ps
below the flow's extracted timing, against the 3.1 ps that the grade's
correlation runs measured and on which the derivative's 8 ps repair margin
rests (``paths-05``); that gap was not measured again on release 1.6. A
larger post-route hold margin would need its own correlation run and a count
against the cells that each level's repair may add.

Compact derivative's placement against its plan
-----------------------------------------------

:Run record: ``compact-plan``

The plan drew the lane, term and S7 logic under the north channels. No region
or guide places it, and the placer put most of it at the east of the band
between the macro rows and in the south-east corner. The S7 lane compare still
meets setup with +34.4 ps at the flow's own reading (``paths-05``). The
placement density of 0.60 packs lane logic into the channel of value memories
4 and 5, where the derivative's remaining global-route overflow lies.

Checks of the hand-off views
----------------------------

:Run record: ``handoff-01``

The views check compares each level's views with its routed DEF and with
each other, and fails a fast timing view that carries the slow delays. It
does not see whether the timing views were written from constraints without
the ports' driving cells, which the views stage removes from a copy of the
routed stage's constraints, and it does not compare the views' timing with a
flat timing of the routed block.

Control memory accesses under load
----------------------------------

:Run record: ``bench-05``
:Design review: case 76

Every pass of the final revision reads the lane control memory in S4, so
under saturating traffic an access to it waits for the configuration hold:
its reads take 10.6 ``fabric_clk`` cycles on average and at most 13, against
7.7 for the other memories, and each costs about 2 to 3 slices. The interface
and the integration notes state it. After control memory reads, value and
term reads read 592 to 598 Mpps in the bench's windows while the loop refills,
with value reads 0.3 to 0.6 ``fabric_clk`` cycles longer than term reads; that
window is reported by the bench, not checked.

Test of the slave's late acknowledge
------------------------------------

:Run record: ``bench-05``
:Design review: case 77

The ``core_reset`` runs fail on the RTL of release 1.5, but they find the
slave's fault only together with the old lane grant: with the old slave and
the new grant, four runs found nothing, because after a core reset the core is
granted its memory within about a cycle and its late acknowledge comes before
the next read starts. A refused COMMIT answered by another transfer's
acknowledge was not seen failing on its own.

Proof of the placed netlist in CI
---------------------------------

:Run record: ``ci-eqplace``

CI proves the base's placed netlist equal to the RTL with ``scan_en`` and
``scan_mode`` held at 0, so the shift path is left to the scan shift
simulation. The routed netlists of every level are proved by sign-off alone.
The proof's time depends on the budget that it is given: 35 to 47 s at 1,800
s or more, and 113 to 145 s below.

Hand-off constraints
--------------------

:Run record: ``handoff-02``
:Design review: case 80

The hand-off port budgets name the reference pin that sign-off's port budget procedure
picked in one session with the slow and fast corners loaded, while sign-off
picks one at each corner; timed with sign-off's views, the hand-off pin lies
within 0.9 ps of the mean arrival at every corner. The constraints were loaded
in OpenSTA alone, at the slow corner, with ``tdf`` as the top, and not in a
chip session with the block as an instance. A chip team that times ``shift``
with the stock ASAP7 Liberty sees the registers behind clock gates unclocked,
since that Liberty gives a clock gate held enabled no rising edge.
