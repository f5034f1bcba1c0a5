bench-01: testbench, coverage and mutants on the RTL
====================================================

The sign-off command ran the twelve testbench runs, coverage and mutants on
the RTL of commit 523398f (14 lanes). Every run passed.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 139 s
   PASS  bench        16 of 16 items passed, 157 s
   PASS  mutants      2 of 2 items passed, 351 s
   figures: bench_mpps=600 bench_mpps_mixed=599.9 bench_latency_plain_cycles=10
            bench_latency_three_layer_cycles=20 bench_latency_in_flight_cycles=15

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - lines covered
     - 100% (456 of 456)
     - 90%
   * - branches covered
     - 99.0% (194 of 196)
     - 90%
   * - mutants caught, all modules
     - 90%
     - 85%
   * - mutants caught, control logic
     - 95%
     - 70%

The two branches not covered are the scan-mode bypass of the core reset
synchronizer, which the testbench holds off as the functional mode requires.

Four mutants survived, and each needs a better test:

* ``tdf_parse_network.sv`` line 134, a VXLAN header cut by the valid length at
  one L4 position of the front parse in S5, stuck at 0;
* ``tdf_parse_network.sv`` line 46, one bit of the valid length inverted in the
  IPv4 header cut for one L3 position in S5;
* ``tdf_parse_extension.sv`` line 45, the inner IPv4 nibble after GTP-U
  extension headers at one offset, inverted;
* ``tdf_input.sv`` line 109, the FIFO full flag held when the FIFO is read while
  full.

The first three are header shapes at one offset each that the random and
directed traffic never put in an inner front. The fourth needs the FIFO to be
full and read in the same cycle with ``hdr_ready`` observed at that moment.

Run ``bench-02`` repeated the mutant draw after directed cases were added to
the tunnels run (a VXLAN header cut at L4 offset 42, IPv4 with IHL 14 cut near
its end, GTP-U with two extension headers ending at byte 114) and after the
``hdr_ready`` check was made exact. It caught all 50 mutants, 30 of 30 over all
modules and 20 of 20 in control logic.
