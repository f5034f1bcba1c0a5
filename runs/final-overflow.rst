final-overflow: global route overflow of the final revision with spares
=======================================================================

The final revision's layout of release 1.2 left 38 overflowing gcell edges at
its first global route and 24 after the repairs at global route (router's
log, the ``layouts-02`` build).
The grade's study had found the cause that a setting removes: the flow's 10%
reserve on M4 to M7 takes one whole track of M6's nine in a gcell, and over
the north macros M6 is the only horizontal layer. The final revision's layout
is built anew for its spare cells, so its global route was tried without that
reserve. Each attempt below ran the final revision's flow with its first
spare insertion (62 clusters) and changed only the layer adjustments read
before global route (``flow/final_global_route.tcl``, a hook of the variant
``final`` alone). Counts are gcell edges from the router's log (``GRT-9010``),
at the first route and after the repairs at global route.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setting
     - First route, by layer
     - After repair
   * - release 1.2
     - 10% reserve on M4 to M7, 15% on M2 and M3
     - 38 edges
     - 24 edges
   * - 1
     - no reserve on M6
     - 56 edges: M4 43, M2 12, M3 1
     - 7 edges
   * - 2
     - no reserve on M4 and M6
     - 1 edge: M2 1
     - 1 edge
   * - 3
     - as 2, and M2's reserve cut from 15% to 10%
     - 2 edges: M2 1, M3 1
     - 1 edge

After attempt 1 every remaining edge was horizontal and one track over, at
x = 197 to 202 um beside and above the face of the third FIFO memory
(``g_fifo[2]``), whose 256 read and write bits leave it on M4. Attempt 2 took
the reserve off M4 as well and left a single M2 edge in the same pinch
(x = 202 um, y = 81.5 um). Attempt 3 gave M2 a third more room and left one
edge, so M2's reserve was kept and attempt 2 is the setting of the release.
The pinch lies between the FIFO memory's face and the value memory above it,
whose places the final revision takes from the base floorplan, so no macro
was moved.

With the release's spare insertion (101 clusters, after the review cases 48
and 49 and a bound of 20 um) the same setting left 2 edges at the first route
and 2 after repair (record run ``signoff-16``, as in its trial build), one
track each, both on M2 at x = 202 um and y = 74
to 79 um, in the band between the third FIFO memory (top at y = 59.8 um) and
the value memory ``g_value[4]`` (bottom at y = 99.4 um). Detailed routing finished with no
violation in every attempt. The target of no overflow before detailed routing
is missed after three attempts, with 1 to 2 edges left where release 1.2 had
38. It stays in ``signoff/pending``.
