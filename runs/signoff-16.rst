signoff-16: record run of the final revision with spares and of revision 3
==========================================================================

A fresh clone of commit eb3b00e, beside the locked files and with an empty
build folder, ran ``make signoff-metal SIGNOFF_ARGS=--record`` under
``/usr/bin/time -v`` from 23:08 to 01:02 UTC (1 h 53 min; largest process
12.3 GB, machine peak 39.0 GB, with a CI dry run beside the flow for its first
18 minutes). The flow rebuilt the base floorplan, the final revision with its
spares and revision 3's metal change in about 12 minutes. The two sign-off
runs followed, the second five minutes after the first::

    SIGNOFF FAIL tdf-final (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdf-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The four checks of ``tdf-final`` that failed share one run, the timing audit
of the slow corner, which had not finished after its hour::

    ERROR sdc          0 of 1 items passed, 5195 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

Revision 3's audit, on a layout that differs from it only in 80 nets, ended
within its hour in the same run. The grade's audit had run past its hour in
the same way (run ``signoff-10``) and its configuration doubles every
time-out, so commit 219ca16 doubles them for ``tdf-final`` and ``tdf-metal``
too. No check of ``tdf-final`` failed on its merits, but it is not signed off
by this run, and its 16 figures were not taken into the record;
``make signoff-final-spares SIGNOFF_ARGS=--record`` runs it again (run
``signoff-17``). Revision 3's 20 figures were written to
``runs/signoff.csv`` and committed in 219ca16.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tdf-final``
     - ``tdf-metal``
   * - setup ``func`` SS / TT / FF
     - +26.2 / +153.7 / +180.8 ps
     - +26.2 / +153.6 / +180.8 ps
   * - hold FF / TT / SS
     - +6.3 / +9.8 / +14.2 ps
     - +6.3 / +9.9 / +14.2 ps
   * - setup ``shift`` SS
     - +248.0 ps
     - +248.0 ps
   * - static drop, VDD and VSS
     - 1.49% and 1.67%
     - 1.49% and 1.67%
   * - power, TT, workload run
     - 151.35 mW
     - 151.36 mW
   * - synthesized cells
     - 50,753
     - 50,878
   * - placed cells
     - 84,128
     - 84,128
   * - coverage, lines and branches
     - 100% and 98.99%
     - 100% and 99.01%
   * - mutants, all and control
     - 100% and 100%
     - 100% and 100%
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - against the base floorplan: not a metal-only figure
     - 0, 0, 0, 0; 80
   * - wire length
     - 1,296,816 um
     - 1,298,616 um

The frozen check counted 80 rerouted nets where the change stage destroyed
the wires of 77: the detailed router also rerouted three neighboring nets to
clear its violations (design review, case 53). Revision 3's equivalence
checks (``equiv`` against revision 3's synthesized netlist, ``rtl`` against
its RTL) passed, and so did both levels' gate-level simulation, DRC, LVS and
the static drop.

The own checks that followed all passed for both layouts: SLVT 12.2% of
84,128 cells, start utilization 44.72% with the 1,919 spares, 16 of 16 scan
chains, the four-state reset, die, core and every pin identical to the base
floorplan (1,328 lines each), the spare report (24.20 um, 3.78%; revision 3:
32 spares used) and the mask list (M2 to M7 and V1 to V6, only routing layers
differ). ``make`` ended with status 2 because ``tdf-final`` did not pass.
