ci-eqplace: proof of the placed netlist in CI
=============================================

CI proved the synthesized netlist equal to the RTL before placement, and no
step proved the placed netlist (``3_place.v``), the last netlist of CI's flow.
Between the two the layout's scan swap makes every register again as its scan
flop and reconnects its pins by name, and the scan stitch rewires ``SI``,
``SE`` and ``QN`` and removes ties and buffers. Only the scan shift
simulation read the placed netlist.

The layout lane now runs ``make equivalence-placed`` after the scan shift and
its case. It proves the placed netlist equal to the RTL with ``scan_en`` and
``scan_mode`` held at 0 and ``scan_out`` taken off both designs, within a
wall-time budget of 2,400 s. Only a pass of the equivalence checker passes
the step, so a difference, an undecided proof, a time-out or a missing netlist
fails it. ``make equivalence-placed-case`` writes a copy of the placed netlist
in which the ``verdict_data[5]`` register takes the data input of
``verdict_data[4]`` (``tests/cases/moved_register_input.py``), and passes
only if the checker finds the designs unequal at ``verdict_data[5]``. CI
expects 33 steps.

The base was synthesized and placed at 4 threads from the sources of
ae6042b, which fc04f93 leaves unchanged: synthesis ran a copy of its script
with the thread count set to 4 in place of 8, then ``make place place-def
place-netlist FLOW_CORES=4`` placed 70,449 components with 11,868 scan flops
in 16 chains. Every proof ran at 4 threads
while the machine's load average stood at 15 to 24 on its 15 cores. The
steps, run through the Makefile with CI's step function, printed these
lines::

    PASS  placed-equivalence (42 s)
    PASS  placed-equivalence-case (29 s)

The same step on the case's netlist printed
``FAIL  placed-equivalence (26 s)``, and the checker named
``verdict_data[5]`` as the differing output.

.. list-table:: Proofs of the placed netlist
   :header-rows: 1

   * - Netlist
     - Budget (s)
     - Result
     - Wall time (s)
   * - placed
     - 1,800 to 3,600
     - equal, in eight runs
     - 35 to 47
   * - placed
     - 600 to 1,500
     - equal, in seven runs
     - 113 to 145
   * - verdict bit 5 on bit 4's input
     - 1,800 to 3,600
     - unequal at ``verdict_data[5]``, in seven runs
     - 23 to 29
   * - verdict bit 5 on bit 4's input
     - 600
     - unequal at ``verdict_data[5]``
     - 54
   * - shifter slice bit 100 on bit 101's input
     - 3,600
     - unequal at a value memory's chip enable
     - 149
   * - placed
     - 5
     - undecided, step failed
     - 5.5

The checker took four to five times the processor time at budgets of
1,500 s and less, so the step's budget is 2,400 s rather than the ten minutes
first tried. A stand-in for the checker that never ends was stopped 302 s
into a 1 s budget and failed the script with exit 124. The synthesized
netlist's proof took 19 s in the same session.

CI took 15 min 53 s in ``ci-17``. The two steps add about 71 s to the layout
lane, so CI should stay under 17 min 10 s even where that lane sets the time.
No whole CI run was made with the new steps, so that figure is not measured.
The proof holds ``scan_en`` at 0, which leaves the shift path through ``SI``
to the scan shift simulation, and the routed netlists of every level are
still proved only by sign-off.
