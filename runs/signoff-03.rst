signoff-03: the clean make signoff of both revisions
====================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 0e60078
with an empty build folder. It synthesized both revisions, built both layouts
to GDS on eight threads (the final revision from the base floorplan
database), ran the sign-off command on ``signoff/tdf.toml`` and
``signoff/tdf-final.toml`` side by side on seven threads each, and wrote
``runs/signoff.csv``. It took 77 minutes, of which the two sign-off runs took
72, with at most 36 GB of memory in use.

.. code-block:: text

   SIGNOFF PASS tdf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdf-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``tdf``)
     - Final (``tdf-final``)
   * - setup, ``func``, SS / TT / FF
     - +43.2 / +155.2 / +205.7 ps
     - +46.6 / +167.0 / +216.2 ps
   * - hold, ``func``, SS / TT / FF
     - +25.3 / +17.1 / +8.4 ps
     - +21.7 / +12.9 / +5.2 ps
   * - setup and hold, ``shift``, SS and FF
     - +325.4 and +8.4 ps
     - +355.8 and +5.2 ps
   * - static drop, VDD and VSS
     - 1.42% and 1.47%
     - 1.43% and 1.35%
   * - power, TT, workload run
     - 147.2 mW
     - 150.1 mW
   * - cells, synthesis (sign-off's count, buffers and ties aside)
     - 48,478
     - 50,677
   * - cell area after routing
     - 10,670 um2
     - 10,939 um2
   * - wire length
     - 1,238,050 um
     - 1,275,270 um
   * - coverage, lines and branches
     - 100% and 98.98%
     - 100% and 98.99%
   * - mutants, all and control
     - 30 of 30 and 20 of 20
     - 30 of 30 and 20 of 20
   * - port register skew, ``core_clk`` at SS
     - 12.9 ps (limit 41.7)
     - 16.4 ps
   * - clock slew at TT
     - 28.7 ps (limit 60)
     - 24.5 ps
   * - frozen pins, pin order, outline against the base floorplan
     - not applicable
     - passed

Every setup and hold figure is TNS 0. The timing through the SRAM macros rests
on their typical-only views with a 10% derate, and the macros' power on the
statement of work's estimates, so power and drop are estimates. The record
check had no earlier row for ``bench_mpps_random`` or for the final revision
and only wrote the figures; a second clean run compares them.

The project's own checks, which ran after the sign-off, stopped at the scan
shift simulation of each revision because its log folder did not exist in an
empty build folder. The target was mended at commit 1916be7 and the own checks
were run again on this run's layouts (run ``checks-04``). The comparison of
the two routed layouts found the same die, core and pins::

    die 0.000 0.000 368.123 186.222
    core 2.160 2.160 365.958 183.870
    inside M9: 34 pin shapes
    south M5: 578 pin shapes
    south M7: 577 pin shapes
    west M4: 68 pin shapes
    west M6: 68 pin shapes
    outlines match: 1328 lines
