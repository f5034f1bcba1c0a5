spares-01: spare clusters of the final revision
===============================================

The final revision's flow inserts the spare clusters after global placement
(``flow/spares.tcl``) and legalizes them with the other cells. The figures
below come from the layout of the record run ``signoff-16`` (commit eb3b00e,
flow at 8 threads), which was identical byte for byte, DEF and netlist, to a
trial build of the same files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bound
   * - clusters
     - 101, from the 30 um grid and where a sample was over 20 um from a
       cluster
     -
   * - spare cells
     - 1,919 (19 a cluster), 200.3 um2
     -
   * - share of the synthesized cells
     - 3.78% of 50,768 cell instances (macros included)
     - at least 1%
   * - farthest point of the standard-cell area from a cluster's center
     - 24.20 um, at (365.96, 144.18) um from ``spare_c69``
     - at most 25 um
   * - start utilization with the spares
     - 44.72% (44.42% in release 1.2)
     - at most 48%
   * - SLVT share of the routed cells
     - see ``signoff-16``
     - at most 28%

The report (``make spare-report``) searches both edges of every row exactly
for the point farthest from the nearest cluster's center, the mean of its
cells' centers. Its farthest point lies in the row pieces, 0.27 or 0.54 um
wide, that run between the east macros' halos and the core's edge. They hold
port buffers, so they count as standard-cell area. A first build with a
construction bound of 22 um read 29.97 um there, because the insertion's
samples started 1 um into each row piece and never fell into these pieces;
with samples in every piece it read 25.10 um, because legalization stacked
the cells that fit along a piece and moved the wider ones (XOR2, XNOR2, AO22,
AOI21, OAI21, BUFx4 and the flip-flop) about 15 um north, past the macro,
which moved the cluster's center. The bound of construction was then lowered
to 20 um, which added 27 clusters. An earlier insertion that sampled every
fourth row segment rather than every segment of every fourth row (design
review, case 48) had left 62 clusters.

The spares stay out of the repairs as intended: the routed layout holds all
1,919 with their masters (the report fails on a swapped master), every spare
flip-flop has its clock pin on a leaf net of the core clock's tree and its D
on the cluster's tie-low net, and no spare is in a scan chain (the chain dump
lists scan flops only). Not checked: that a spare kept its exact place through
legalization, and that no spare's output drives a load in the final revision
(the report counts each spare as unused there, 0 of 1,919 used).
