signoff-14: the grade's record for release 1.2
==============================================

A fresh clone of commit b6a160a, with an empty build folder, ran ``make
signoff-fast SIGNOFF_ARGS=--record`` under ``/usr/bin/time -v``, from 17:51 to
19:23 UTC (1 h 32 min; largest process 11.5 GB, machine peak 27.7 GB, with
the base and final layouts being built beside it). The flow rebuilt the grade
from the RTL to its post-route repair in about 15 minutes and the sign-off
command took the rest::

    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tdf-fast: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The clone stood outside the folder that holds the locked files, so the lock
check found nothing to compare and counted as not applicable; the release run
``signoff-15`` ran from a clone beside them, where the lock check passed. The figures written to the record (commit ced6c3a) that moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 record
     - ``signoff-14``
   * - setup slack, ``func`` SS
     - +11.056 ps
     - +24.548 ps
   * - hold slack, FF
     - +13.026 ps
     - +4.957 ps
   * - power, TT, workload run
     - 160.25 mW
     - 156.76 mW
   * - cell area
     - 11,222.6 um2
     - 10,237.1 um2
   * - wire length
     - 1,352,840 um
     - 1,318,180 um

The other 16 figures (bench, synthesized cells, areas, endpoints and
exceptions) are unchanged. Hold at TT and SS is +10.5 and +18.6 ps, static
drop 1.67% (VDD) and 1.62% (VSS). The grade's own checks that the make runs
passed: SLVT 17,812 of 71,092 routed standard cells (25.1%, limit 28%), start
utilization 44.44%, scan trace and shift through 16 of 16 chains, the
four-state reset, every channel of the north row with its full rows, and die,
core and pins identical to the base floorplan (1,328 lines). The worst paths
are in run record ``paths-03``.
