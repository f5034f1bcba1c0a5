signoff-05 and signoff-06: first clean sign-off runs of the 1.3 GHz grade
=========================================================================

Both runs were ``make signoff-fast SIGNOFF_ARGS=--record`` on a fresh clone
with an empty build folder, with six sign-off threads, beside other runs on
the machine.

signoff-05 (commit 92b831f, control memory west): SIGNOFF FAIL with 23 checks
passed. The power and drop checks stopped at once, because the configuration
named the workload run ``test=workload`` and the grade's bench names its runs
with their clock (``test=workload,period_ns=0.769``). The checks that read the
timing audit of ``func`` at SS (clocks, sdc, constrained, exceptions) failed
with ``openroad had not finished after 60 minutes``. Setup and hold passed at
every corner in both modes.

signoff-06 (commit 8dec024, control memory in the middle of the value
memories): SIGNOFF FAIL with 25 checks passed, the four audit checks failing in
the same way (the audit had written 4.0 MB of findings when it was stopped).
Every other check passed, power and drop included::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    ERROR clocks       0 of 1 items passed
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-06
   * - setup, ``func``, SS / TT / FF
     - +11.1 / +94.7 / +139.3 ps
   * - hold, ``func``, FF / TT / SS
     - +13.0 / +19.6 / +29.3 ps
   * - setup, ``shift``, SS
     - +327.2 ps
   * - static drop, VDD and VSS
     - 1.57% and 1.58%
   * - power, TT, workload run at 769 ps
     - 160.2 mW
   * - bench (slices per cycle, at 1.2 GHz)
     - 600, mixes 599.9, random 565 (612.1 at 1.3 GHz)
   * - coverage, lines and branches; mutants
     - 100% and 98.99%; 30 of 30 and 20 of 20

The audit is one single-threaded session that times every path between the
clock pairs before and after the exceptions. At 769 ps against 2.5 ns the
timer finds no common period of the two clocks (STA-1010 on every crossing
path), and the grade has about 87,000 routed cells against 80,000 in the final
revision. The configuration therefore doubles every time-out
(``patience = 2``), and the next runs leave the machine to two sign-off runs.

The project's own checks after signoff-06 passed: 16 of 16 scan chains, the
four-state reset, start utilization 44.44%, and the comparison of die, core
and every pin with the base floorplan (1,328 lines alike). The flow's routed
figures against sign-off's: setup +6.6 ps in the flow and +11.1 ps at
sign-off, hold at FF +13.2 ps and +13.0 ps, so the post-route repair's margins
of 5 and 10 ps left what they were set to leave.
