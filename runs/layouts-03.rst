layouts-03: base and grade layouts after the release 1.3 changes
================================================================

The release 1.3 changes to files that the base and the grade read are keyed to
the final revision: the flow settings that insert the spare clusters and drop
the global-route reserve on M4 and M6 apply to the variant ``final`` alone,
and synthesis copies the final revision's own layout constraints only for it
and revision 3. Of the files that the base and grade flows read, only these
changed between release 1.2 and the release 1.3 commits::

    git diff --stat ced6c3a 219ca16 -- flow/config.mk tools/synth.tcl tools/tools.mk
     flow/config.mk |  11 +++++++++++
     tools/synth.tcl |  4 ++++
     tools/tools.mk  | 21 ++++++++++++++++++---

The other changes under ``flow/``, ``tools/`` and ``constraints/`` are new
files that only the final revision and revision 3 read.

A copy of the working tree, in a build folder of its own at 4 threads, whose
``flow/config.mk``, ``tools/synth.tcl`` and ``tools/tools.mk`` already held
these changes (the spare distance was still 22 um, a setting of the variant
``final``), rebuilt the base layout (``make synth route-def route-netlist``,
6 min 54 s) and the grade (``make fast-layout``, 11 min 57 s). Each routed
DEF and netlist was compared byte for byte with the builds of release 1.2:
the base with the ``layouts-02`` build of b6a160a, whose base layout equals
release 1.1's, and the grade with the build of its release run ``signoff-15``
(ced6c3a).

.. list-table::
   :header-rows: 1

   * - Layout
     - Files
     - Result
   * - base, routed
     - ``base/6_final.def``, ``base/6_final.v``
     - identical
   * - grade, routed before its repair
     - ``fast/6_final.def``, ``fast/6_final.v``
     - identical
   * - grade, after its post-route repair
     - ``fast_eco/6_final.def``, ``fast_eco/6_final.v``
     - identical

The synthesized netlists of the base and of the final revision were also
identical to release 1.2's. The base and the grade are therefore those of
release 1.2, and their release runs (``signoff-08`` and ``signoff-15``) stand.
The GDS files were not compared in this run.
