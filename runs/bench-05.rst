bench-05: configuration reads under load and reads refused after a short core reset
====================================================================================

The testbench (commit d0d74e6) adds two checks to existing runs, since every
level already uses the twelve runs that the bench allows. The ``config`` run
ends with 360 single reads under two-pass slices offered in every cycle, each
started 0 to 2 ``fabric_clk`` cycles after the previous one completes: value
and term memories in turn (100 reads, checked), lane memories (value, or the
control memory one time in four) and term memories in turn (160), control and
term memories in turn (40), and value and term memories again (60, reported
only). Every read must return its own word. A value memory read may average at
most one core cycle plus 0.25 ``fabric_clk`` cycles longer than a term memory
read and be at most one ``fabric_clk`` cycle longer at worst, the rate over the
value and term reads must hold 595 Mpps, and a control memory read may take at
most 14 ``fabric_clk`` cycles, 12 on average. The ``core_reset`` runs end with
166 core reset pulses of one or two ``core_clk`` edges under slices of 1, 3, 1
and 2 passes. The first transfer (a read of 0x3008 or 0xA008, or a COMMIT of a
control row) comes 4.0 to 5.6 ns after the fall of ``core_rst_n`` in 50 ps
steps, and three reads wait behind it (0xD018 or ``ID`` first). Each read must
return its own word, or ERROR while the core is not yet seen running, and the
sweep must see at least one first transfer refused after wait states and
followed by an OKAY.

Data phases below are in ``fabric_clk`` cycles from the address phase's edge to
the response's edge (wait states plus one), averages with the worst in
brackets, and rates are slices per core cycle over each window, times 1,200.

.. list-table::
   :header-rows: 1

   * - Level and RTL
     - value and term reads (Mpps)
     - lane and term reads: value, control, term (Mpps)
     - control and term reads: control (Mpps)
   * - base, release 1.5 and mended
     - 7.72 (9), 7.64 (8) (600.0)
     - 7.67, 7.73 (8), 7.65 (599.8)
     - 7.40 (8) (600.7)
   * - final revision and revision 3, release 1.5
     - 11.20 (12), 8.82 (10) (557.9)
     - 11.08, 10.86 (12), 9.09 (560.2)
     - 10.95 (12) (561.7)
   * - final revision and revision 3, mended
     - 7.72 (9), 7.64 (8) (600.0)
     - 8.37, 10.57 (13), 8.07 (585.1)
     - 10.60 (12) (565.6)
   * - grade at 769 ps, seed 0, release 1.5
     - 10.78 (13), 8.08 (9) (563.8)
     - 11.14, 10.53, 8.03 (564.3)
     - 10.75 (13) (565.1)
   * - grade at 769 ps, seed 0, mended
     - 7.78 (9), 7.64 (9) (600.7)
     - 8.38, 10.75 (12), 8.15 (583.3)
     - 10.70 (12) (564.6)

On the RTL of release 1.5 (b006630) the final revision and revision 3 fail 13
of 16 bench items and the grade 12, in both ``config`` runs and both
``core_reset`` runs; the base passes 16 of 16::

    BENCH FAIL 16901.250 ns: value and term reads: value memory reads average 11.20 fabric cycles, term memory reads 8.82, more than 0.58 apart
    BENCH FAIL ... value and term reads: 557.9 Mpps, limit 595.0
    BENCH FAIL 8410.000 ns: read of d018 returned c54c3621, expected 10000063
    BENCH FAIL ... read of f000 returned 9e34649f, expected 54440e02 (mask ffffffff)

The second and fourth lines are a refused read's word answering the next
read. On the mended RTL (8d63028 and ae6042b) the base, the final revision,
revision 3 and the grade pass 16 of 16 bench items through
``signoff run --only lock,design,bench``, with 13 to 15 refused first
transfers followed by an OKAY in each sweep at 833 ps and 33 to 37 at 769 ps.
The twelve runs of the final revision took 24.2 s of wall time together on a
loaded machine, against 15.8 s before, and every run stays under its 40 s.

Each new check was seen failing once in a scratch copy that was not kept: an
engine that holds after 16 waiting cycles in place of 4 (``worst control
memory read 16 fabric cycles, limit 14``), the reset pulses taken out (``no
first transfer was refused after wait states and followed by an OKAY``), and
reads aimed at an unwritten row.

Not covered, and listed:

* The ``core_reset`` check finds the slave's fault only together with the old
  lane grant. With the slave of release 1.5 and the mended grant it found
  nothing in four runs (833 and 769 ps, seeds 0 and 5): after a core reset the
  pipeline is empty, so the core is granted its memory within about a cycle
  and its late acknowledge arrives before the next read starts.
* After control memory reads, value and term reads on the final revision
  wait up to 5 core cycles while the loop refills, and the fourth group read
  596 to 598 Mpps (592 to 596 in earlier trials of 100 reads), with value
  reads 0.3 to 0.6 ``fabric_clk`` cycles longer than term reads. That group is
  reported, not checked.
* The COMMIT case was not seen failing on its own, since the failing runs stop
  at 12 errors.
