metal-01: revision 3 as a metal-only change
===========================================

The change stage (``make metal-eco``, ``flow/metal_eco.tcl``) ran on the
final revision's routed database of the record run ``signoff-16`` (commit
eb3b00e) and mapped the 32 gates of ``eco/metal/gates.txt`` onto spares::

    metal before: slow max worst 20.9 ps, 0 failing ends
    metal before: fast min worst 6.9 ps, 0 failing ends
    metal used 32 spares for 32 gates and rerouted 77 nets
    metal changed: slow max worst 20.9 ps, 0 failing ends
    metal changed: fast min worst 7.0 ps, 0 failing ends
    metal change complete

These are the flow's figures on its own extraction, read for each corner. The
detailed route of the 77 nets ended with no violation after three passes (4
violations after the first). The stage took about three minutes, and the
final report and GDS of the variant about two more.

.. list-table:: Spares used
   :header-rows: 1

   * - Function
     - Spares
     - Clusters
     - Distance from the gate's pins
   * - flag gates (NOR2)
     - ``spare_c100_nor2_0``, ``spare_c30_nor2_0``
     - 100, 30
     - 8.1 and 15.9 um
   * - verdict bits 31:24, 39:32 and 63 (AND2)
     - 17
     - 11, 78, 10, 19, 31, 66, 100
     - 10.3 to 34.7 um
   * - register index 0 (AND2)
     - 9
     - 47, 48, 58, 59
     - 10.0 to 19.8 um
   * - not in READ (NOR2, NAND2), ID bit 0 (AND2, OR2)
     - 4
     - 59, 47
     - 4.5 to 17.5 um

The table of each spare, its place and its nets is the stage's report
``6_0_metal_spares.txt``. The spares left are listed in the integration
notes. The verdict bits lie by the east FIFO memories, where each cluster
holds three AND2, so the 17 AND2 came from seven clusters, the farthest
34.7 um from the pins that its gate connects.

Sign-off of revision 3 in the same run compared its layout with the routed
final revision (frozen: ``base_layers``, pins, pin order and outline) and
passed: 0 cells added, removed, resized or moved, and 80 nets rerouted, three
more than the stage destroyed, which the detailed router took up to clear its
violations. The mask list (``make mask-list``, 54 s on the trial build of the
same layouts) found only M2 to M7 and V1 to V6 changed; the wells, fins, gates, active, select and
threshold-voltage layers, LIG, LISD, V0, M1 and M8 to M9 are identical, and
both files hold the same 258,779 placed cell instances.

The change list is written by hand from the RTL difference of revision 3 and
is proved by the equivalence checks of sign-off, which compare the changed
layout with revision 3's synthesized netlist and with its RTL. The
equivalence checker, run on the final revision's routed netlist against
revision 3's RTL before the change, stops at the first differing point
(``verdict_data[24]``), so it cannot list all that must change. A
structural compare of the two synthesized netlists (a throwaway script that
hashed the input logic of every register, clock gate, macro and output, not
kept in the project) found 5,868 of 12,181 such points changed in structure,
because synthesis maps the whole block afresh, so structure cannot locate the
change either. The 18 points that the change list drives were among them. No
check compares the change list with the RTL difference point by point.
