compact-plan: trial layouts of the compact derivative
=====================================================

The compact derivative's plan (specification, Compact derivative) was laid out
as written and then changed at the causes that each trial showed. Every trial
ran revision 3's synthesized netlist through the derivative's flow to global
route and its repairs, and two ran on to the routed layout and the post-route
repair. Overflow counts are gcell edges over the adjusted capacity from the
router's log (``GRT-9010``) after the repairs at global route, and places come
from the congestion reports that the router writes at each pass. Timing is the
flow's at the slow corner for setup and the fast corner for hold, with global
route parasitics, and after routing with the extracted wires. The trials ran
at 4 or 8 threads; ``compact-03`` at 4 threads and again at 8 gave the same
figures to the last digit.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow, where
     - Setup / hold
     - Global route wire
   * - ``compact-01``
     - the plan: density 0.40, 12 um channel mouths
     - 1 edge; in the first passes a column of M2 edges on each flank of the
       mouth of value memories 4 and 5 (x = 169.5 and 202 um, y = 83 to 99 um)
     - +11.7 / +12.0 ps
     - 1.493 m
   * - ``compact-02``
     - the mouths' flanks, 8 um on each side, held at 25% cell density
     - 1 edge; the flank columns gone, the first passes' edges at the tops of
       the FIFO memories and under value memory 3
     - -32.3 / +12.0 ps
     - 1.583 m
   * - ``compact-03``
     - as 02, with mouths of 16 um
     - 1 edge (M2 at 99.2, 67.3 um, a FIFO memory's top corner)
     - +19.8 / +12.0 ps
     - 1.532 m
   * - ``compact-04``
     - as 03, with a placement density of 0.60
     - 4 edges, vertical, inside the channel of value memories 4 and 5
       (x = 170 to 187 um, y = 120 to 122 um)
     - +4.2 / +7.6 ps
     - 1.425 m
   * - ``compact-05``
     - as 03, with a placement density of 0.50
     - 6 edges
     - -68.0 / +12.0 ps, TNS -145 ps
     - 1.645 m
   * - ``compact-06``
     - as 04, with the channels above their mouths held at 45%
     - 25 edges
     - +1.5 / +11.8 ps
     - not read

The first global route of ``compact-01`` against the plan's estimate, which
the review corrected (design review case 61), in track gcells:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage, estimate
     - Usage, ``compact-01``
     - Final revision (``signoff-17`` build)
   * - M3
     - 36%
     - 35.4%
     - 24.8%
   * - M4
     - 32%
     - 35.9%
     - 28.0%
   * - M6
     - 31%
     - 41.8%
     - 31.6%
   * - M2 to M7
     - 27%, 2.0 of 7.35 million
     - 30.9%, 2.27 of 7.34 million
     - 22.9%, 2.25 of 9.81 million

The resource came out as estimated. The demand did not fall at all from the
final revision's, since the cells at 0.40 spread over the rows almost evenly
(the start density over the rows is 0.34) and the wire grew with it. The
placement by unit of ``compact-01`` put the key register at the west of the
band between the macro rows, the S1 to S5 loop along the band, and most of the
lane and term logic at the east of the band and in the south-east corner, not
under the north channels as the plan had drawn (case 65).

Two trials ran on to the routed layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``compact-03``
     - ``compact-04``
     - Final revision, release 1.3
   * - routed wire
     - 1.340 m
     - 1.237 m
     - 1.297 m
   * - detailed route violations
     - 0
     - 0
     - 0
   * - setup SS after routing
     - +47.7 ps
     - +25.6 ps
     - +26.2 ps at sign-off
   * - hold FF after routing, after the repair
     - +2.7, +8.1 ps
     - +1.5, +8.1 ps
     - +6.3 ps at sign-off
   * - post-route repair
     - 96 cells, 192 nets
     - 50 cells, 98 nets
     -
   * - SLVT share of routed cells
     - 27.5% of 74,522
     - 22.2% of 72,429
     - 12.2% of 84,128

The density of 0.60 was taken: it meets the wire length and leaves the SLVT
share and the repair's cell count well inside their limits, at the cost of
three more overflowing edges, which detailed routing cleared. Its overflow
lies inside the channel that carries two value memories' pin faces, where the
placer packs lane logic at the higher density. Capping the channels' density
(``compact-06``) pushed those cells into the band below and overflowed there.
Zero overflow before detailed routing is therefore missed after three
attempts at the plan's density (1 edge each) and stays in the pending list,
with the layout's own count from its record run.

Not run: the congestion picture of the open router for the trials (the
router's own reports were read instead), and placement seeds.
