signoff-02: whole sign-off run of the base revision
===================================================

The sign-off command ran every check, with ``--record``, on the routed layout
of run ``route-09`` (flow at commit 0635e2f, netlist of run ``synth-02``), whose
grid joins the M6 straps to the M8 mesh through M7 straps. It took 57 minutes
at ``-j 10`` and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 581 s
   PASS  ir           2 of 2 items passed, 1682 s
   PASS  routing      6 of 6 items passed, 1717 s
   PASS  mutants      2 of 2 items passed, 1854 s
   PASS  drc          3 of 3 items passed, 1948 s
   PASS  clocks       16 of 16 items passed, 3429 s
   SIGNOFF PASS tdf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-01 (M6 joined to M8 by stacked vias)
     - signoff-02 (M7 straps)
   * - setup, ``func``, SS
     - +36.8 ps
     - +41.5 ps
   * - hold, ``func``, FF
     - +1.3 ps
     - +2.2 ps
   * - DRC markers in judged rules
     - 16,461
     - 0
   * - IR drop, VDD and VSS
     - 1.23% and 1.21%
     - 1.40% and 1.42%
   * - power, typical corner
     - 146 mW
     - 146 mW
   * - clock skew, port register skew
     - 46.6 ps
     - 45.1 ps, 22.2 ps
   * - cells placed
     - 73,978
     - 74,081

The M7 straps take some of the drop's share, since the M8 mesh now reaches the
M6 straps only where an M7 strap crosses them, and the drop rose by about 0.2
points. Timing at the SRAM macros rests on their typical-only views with a 10%
derate, and the macros' power on the statement of work's estimates, so those
figures are estimates. The deck ran on 141 of the die's 703 windows, as the
command draws them. The layout was not rebuilt from a clean checkout for this
run. It was built by the committed flow in a second build folder.
