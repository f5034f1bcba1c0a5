signoff-01: first whole sign-off run
====================================

The sign-off command ran every check on the routed layout of run ``route-05``
(flow at commit a04734d, netlist of run ``synth-02``), at ``-j 6`` in
62 minutes. 27 checks passed, two failed, and frozen, antenna, rebuilt, levels
and faults had nothing to judge.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  drc          3 of 5 items passed
           fail rule/M7.W.2: 17 of 'Max. horizontal width of M7 : 640nm' at (184.06, 72.87) ...
           fail rule/V6.S.1-2-3: 16444 of 'Min. spacing between V6 : 45nm' at (82.15, 72.91) ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for tdf: run once with --record, and commit it
   SIGNOFF FAIL tdf (not signed off): 27 passed; failed: drc, record

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup, ``func``, SS / TT / FF
     - +36.8 / +167.8 / +213.0 ps
   * - hold, SS / TT / FF
     - +13.2 / +9.0 / +1.3 ps
   * - setup, ``shift``, SS
     - +312.9 ps
   * - clock skew, port registers from the mean
     - 46.6 ps, within 28.6 ps
   * - power at the typical corner, workload run
     - 146 mW
   * - static drop, VDD and VSS
     - 1.23% and 1.21%

Both rule failures lie in the power grid. The M6 and M8 straps both run east to
west, and the grid joined each M8 strap to the M6 strap under it with vias
stacked along their whole overlap. Those stacks left M7 strips 364 um long and
0.27 um tall, and V6 cuts 34 nm apart, against 45 nm. The grid now has M7
straps (0.544 um, 21.6 um pitch) that cross both, with V6 and V7 arrays at a
pitch of 0.34 by 0.08 um, so that no via is stacked along an overlap. The
record check failed only because no run had yet written ``runs/signoff.csv``.
