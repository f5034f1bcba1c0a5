bench-03 and bench-04: random mix and range lanes in the testbench
==================================================================

``bench-03`` (commit d818601) added a seeded random mix of one, two or three
passes to the mixed run. Over a window of 10,000 cycles it printed
``FIGURE mpps_random 565.0``, and the slot model fed the same draws gave
565.1 Mpps. The window's slices average 2.025 passes, which alone would limit
the rate to 593 Mpps, and the model counts 56 idle S1 slots and 35 skipped
reads per microsecond. The other runs printed what they printed before, and
the mixed run grew from 18.4 to 27.3 us of simulated time.

``bench-04`` (commit ec3a2c7) added the directed code-3 lanes to the config
run and ran all 12 runs on both revisions, in the simulator alone and through
the sign-off command (``--only lock,design,bench``), which passed 16 of 16
bench items on each. The directed lanes were then shown to catch faults, each
in a scratch copy that was not kept:

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail
     - First failure
   * - final RTL with ``word < mask`` at the upper bound
     - config, core_reset
     - tag 15, verdict a000009b01f0000f against a000009b13f0000f
   * - final RTL with a signed lower bound
     - 9 of 12
     - tag 16, verdict a00000c360f10010 against a000003a68f10010
   * - model with ``word < mask``
     - config, core_reset
     - the bench's own check of the model's hits against the chosen bounds
   * - base testbench on the final RTL
     - all 12
     - the ID read (54440e02 against 54440e01), and hits on lanes that must
       read off

The upper-bound fault is caught by the config and core_reset runs alone, not
by the two random runs. The first run of the final revision's config run
failed on a fault of the simulator: an append to one element of an array of
queues went to another, which aliased the row candidates of two overlapping
commits. The bench now assigns whole queues there. The longest configuration
wait on the final revision rose from 11 to 15 fabric cycles, within the
bench's limit of 48, because the lane group also waits for S4 to be empty.
