Kava-TDF design review
======================

The plan was reviewed before design work by reviewers who had only the
statement of work and the plan, and again by a second reading of both. Each
finding below is a failing case that was worked through the plan. The plan was
changed where the case held, and each change has a test or run that covers it.
Cases 13 to 17 come from the second reading, cases 18 to 25 from a review
of the final revision's specification before its RTL, and cases 26 to 35 from a
review of the 1.3 GHz grade's limits and specification before its layout runs,
case 36 from a reading of the grade's placement and congestion pictures
for release 1.1, and cases 37 to 45 from a review of the grade's plan for
release 1.2 (rows made anew, scan order by clock net, repair margins,
overflow) before its runs, cases 46 to 58 from a review of the spare-cell
plan and the metal-only change of revision 3 against the specification,
before the record runs of release 1.3, cases 59 to 65 from a review of
the compact derivative's floorplan plan against the specification and the
flow settings, before its first trial layout, and cases 66 to 75 from a review
of revision 3's mask plan against the specification and the change stage for
release 1.5. That review came after the plan's trials, not before them as
asked, and after the first record attempt's layout. Cases 76 to 80 are faults
of the configuration path and of the hand-off constraints found after release
1.5 by simulation and by loading the views, and cases 81 to 83 faults of the
metal stage that its first run on the final revision of release 1.6 showed. The mends of cases 76 and 77 were
worked through the specification before their layout runs, and each case's
test fails on the RTL of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - A six-stage loop with one head register settles at 10 of 14 S1 slots
       under saturating two-pass traffic, 429 Mpps against 595.
     - high
     - A loop of five stages, so second passes return on the parity that the
       FIFO does not use. S4 and S5 close in one cycle each.
     - workload run, ``mpps`` at least 595
   * - 2
     - With the FIFO empty but passes in flight, an untunneled slice that loses
       five S1 slots to returning passes takes 16 cycles (limit 13), or 28 with
       three layers (limit 25). No design in which returning passes win S1 can
       meet the limits then.
     - high
     - The latency limits apply to an idle block. The interface states the
       worst case with passes in flight, 5n + 15 cycles for n passes.
     - latency run: idle case against 13 and 25, in-flight case against
       5n + 15
   * - 3
     - The kit's fakeram_256x128 model ORs a write into the old row and drives
       X while idle, so 0x0A000001 rewritten as 0x0A000002 reads 0x0A000003,
       and an operator can never return to off.
     - high
     - Own models of both macro types. Read data is captured at the edge after
       the read.
     - config run: a row rewritten with fewer bits set and read back
   * - 4
     - A fabric reset during an access drops the request while the core still
       sees it, so a row can be written from changing bits, and a late
       acknowledge can complete the next access with OKAY although its write
       was lost.
     - high
     - The core copies the request bundle. The acknowledge handshake is made
       safe by the flush handshake of case 15.
     - fabric reset run: reset in mid-access, then a transfer in the first
       cycle after it
   * - 5
     - ``hdr_ready`` cleared synchronously is still high at the edge at which
       the core reset takes effect, so a slice is taken into cleared logic. A
       fabric reset released through a synchronizer keeps the slave in reset
       two cycles after the master, so a write in the first cycle is lost with
       OKAY.
     - high
     - ``hdr_ready`` is cleared one cycle before the logic (case 14).
       ``fabric_rst_n`` is the bus reset, released on a ``fabric_clk`` edge and
       used without a synchronizer.
     - core reset run; fabric reset run with a write in the first cycle
   * - 6
     - Lane counts other than 16 overflow the rows (17 lanes need 136 bits of
       lane control and 264 bits of terms), odd counts leave half a macro
       unused, and at 20 lanes the memories no longer fit the north band.
     - medium
     - Even lane counts only, a 2-bit operator and an 8-bit action, a table of
       macros per lane count, and the outline derived after the count is set.
     - first synthesis: cell count by unit and the chosen lane count
   * - 7
     - Counting accepted slices inflates throughput through the 64-slice FIFO:
       588 Mpps of real throughput reads as over 595 in a run under about
       11,000 cycles.
     - medium
     - ``mpps`` counts verdicts over at least 20,000 cycles after the FIFO has
       filled, with the slices held printed at both ends.
     - workload run
   * - 8
     - Committing a row on its fourth word breaks for a WRAP4 burst that
       starts at word 2, for descending writes and for narrow writes.
     - medium
     - Superseded by the commit register of case 16. Narrow transfers get
       ERROR.
     - config run: WRAP4, INCR, descending and byte writes
   * - 9
     - The plan gave 25 cycles for three passes with a seventh loop stage. It
       gives 26.
     - low
     - Corrected with the five-stage loop: 10 and 20 cycles.
     - latency run
   * - 10
     - Port register skew was listed among the project's own scripts, but it is
       a check of the sign-off command.
     - low
     - Left to the sign-off command.
     - sign-off run, clocks check
   * - 11
     - About 2,850 SRAM inputs need hold buffers, which the cell budget leaves
       out.
     - low
     - The channels in front of the macros leave room for them.
     - routed sign-off, hold at the fast corner
   * - 12
     - The limits set ``cells`` at 96,000, twice the plan's 48,000.
     - low
     - None. Synthesis settings alone move the count by half, and the lane
       count rule holds the design to the estimate.
     - first synthesis cell count against 48,000
   * - 13
     - With one head register and reads on odd cycles only, a mixed burst of
       three, two, two and one passes followed by two-pass traffic locks S1 at
       one new slice in three cycles, 400 Mpps, and never recovers. A two-slice
       queue recovers from that burst but still gives 514 Mpps for a repeating
       one, two, three mix.
     - high
     - A three-slice head queue with read-ahead, which keeps 600 Mpps for the
       burst and for repeating mixes. Random mixes reach about 570 Mpps at this
       depth, because the S1 and read slots are both 99% loaded at line rate.
       This limit is stated in the interface and stays open.
     - mixed run, ``mpps_mixed``; slot model
   * - 14
     - A core reset asserted asynchronously reaches registers that use it as
       synchronous data, so a write enable and an address can capture
       different cycles and write a retained row at a wrong address. An
       asynchronously cleared ``hdr_ready`` can make the neighbor's flops
       metastable.
     - high
     - Both edges of ``core_rst_n`` are synchronized before any use. The second
       stage clears ``hdr_ready`` one cycle before the third resets the logic.
     - core reset run; crossings check on the placed netlist
   * - 15
     - After a fabric reset the slave can raise a new request while the core
       still finishes the abandoned one. With equal sequence bits the new
       transfer completes with the old acknowledge, and with different ones
       both sides wait forever.
     - high
     - A flush handshake after each fabric reset, which the core answers only
       when idle with the request seen low. New core accesses wait for it. The
       sequence bit is dropped.
     - fabric reset run: a commit, a read and a counter read abandoned while
       the core works on them, each followed by a transfer in the first cycle
       after the reset
   * - 16
     - A burst that stops after one staged word leaves it staged, so a later
       in-order write of the same row commits three new words and one old one
       with OKAY.
     - high
     - Rows commit only on a write to ``COMMIT``, which needs all four words
       staged, and which clears the staging. Either reset clears it too.
     - config run: word 3 left staged by a stopped burst, then the row written
       in order, committed and read back; ``COMMIT`` with each word missing
   * - 17
     - A range test uses the mask as its upper bound, so a key word that holds
       two fields (source and destination port) cannot express a range on one
       of them.
     - high
     - Every numeric field has its own zero-extended key word, fixed before the
       base RTL.
     - model self-test: destination port 1000 to 2000 with any source port
   * - 18
     - The S7 path of the base starts at the lane control memory's read data
       (240 ps), decodes the select and ends at the equality reduce with 3.4 ps
       in synthesis and 12.3 ps at global route. Two magnitude comparators
       add about two gate levels there and miss.
     - high
     - The final revision reads the control memory from S4 and registers the
       select and operator of each lane in S6, so the S7 path no longer waits
       for a memory. The latency is unchanged.
     - final synthesis (S7 at 22.6 ps, run ``synth-03``) and the final
       revision's sign-off slack at SS
   * - 19
     - The fallback of one more stage after the loop would break the latency
       rule of 5n + 5 cycles that the interface states and the latency run
       checks, and would move the term memories' read, whose configuration
       grant is timed to S6.
     - medium
     - Not taken, since case 18 keeps the latency.
     - latency run on both revisions
   * - 20
     - The random profiles give a range lane a mask that never equals a key
       word, so a compare with < in place of <= at the upper bound, or a
       signed compare, goes unseen, and the testbench checks the base
       revision's ID and model alone.
     - medium
     - The testbench takes the revision from a constant that the final
       revision's patch changes, and tests directed bounds on code-3 lanes:
       at each bound, one outside each, 0 and 0xFFFFFFFF, lower above upper,
       equal bounds, and a word with its top bit set.
     - config run on both revisions
   * - 21
     - A profile rewritten in place while traffic uses it passes slices under
       a rule that is neither the old nor the new one (new bounds under the old
       masked compare matched one source address in 64).
     - low
     - The specification and the integration notes give the order: lane off,
       value row, new operator, or a move to a free profile.
     - none: software order, the rows stay atomic as in the config run
   * - 22
     - The statement that every numeric field has its own key word is false
       for the addresses and the status word, and a range that includes 0
       also passes slices without the header.
     - low
     - The interface limits it to header fields of 32 bits or less and names
       both cases.
     - none: text
   * - 23
     - Base software that parked a lane with control byte 0xFF (code 3, read
       as off) sees that lane become a range on the final revision.
     - low
     - The interface says the base reads code 3 as off and the final as a
       range, and the integration notes warn against code 3 on the base.
     - config run on both revisions: code-3 lanes checked against the model
   * - 24
     - The model's self-test checks the ID of a 16-lane block with range
       predicates, not the 14 lanes that the block has.
     - low
     - The self-test builds its range model with 14 lanes.
     - model self-test
   * - 25
     - The specification did not say whether the final revision is laid out
       anew or patched into the routed base.
     - medium
     - It is synthesized again and laid out from the base floorplan database,
       with the outline, pins and macro places read from it.
     - final sign-off frozen check and the comparison of both routed layouts
   * - 26
     - The grade's limits scale the neighbor's delays with the period (346,
       383 and 309 ps), where the statement of work gives 375, 415 and 335 ps,
       so the scaled budgets give the block 29, 32 and 26 ps more.
     - medium
     - The grade's constraints keep 375, 415 and 335 ps, which also meet the
       scaled limits.
     - grade sign-off: sdc and slack checks; port classes of the class report
   * - 27
     - ``hdr_valid`` enables the input register's clock gate, whose clock runs
       ahead of the registers', so the header input has less than its 394 ps
       on that path (-1.6 ps at the clock tree stage of ``fast-01``, about
       -31 ps at 375 ps).
     - medium
     - None in the RTL: the grade's netlist and layout give it +7.7 ps after
       routing and repair at 375 ps on the flow's extraction (``fast-05``),
       and +50.2 ps in the floorplan of ``fast-04``. Enabling the gate from
       the ready register alone is the fallback.
     - class report after routing; grade sign-off slack
   * - 28
     - Every class that closed at 833 ps loses 64 ps on the released netlist:
       range compare -17.4 ps, S2 to S3 parse -12.7 ps, control counter
       -16.5 ps. A register of the selected words does not help a path that
       starts at a value memory, and one more stage changes the latency.
     - high
     - The grade's netlist is synthesized at 769 ps and the north row is
       re-planned around the lane logic. No RTL change was needed.
     - class reports of ``fast-01``, ``fast-02`` and ``fast-04``; grade
       sign-off slack
   * - 29
     - A configuration read from a far north memory into the engine is a
       one-cycle path across the die (-113.5 ps at the start of repair in
       ``fast-01``).
     - medium
     - None in the RTL: the class of all memory reads keeps +38.0 ps after
       routing and repair (``fast-05``).
     - class report, macro read data; grade sign-off slack
   * - 30
     - The crossing bounds of one core period shrink to 769 ps.
     - low
     - None needed: the bundle is copied two core cycles after the request
       is seen, and read data is taken two fabric cycles after the
       acknowledge. The bounds that end on the bus side are tighter than they
       need be and are kept at one core period for one rule.
     - grade sign-off: crossings and constrained checks
   * - 31
     - The reset synchronizer, the running flag and the configuration wait
       could count core cycles against fabric time.
     - low
     - None needed: all of them count core cycles, and the running flag stays
       low for 2.77 fabric periods at 769 ps.
     - bench core_reset and fabric_reset runs at 769 ps, with added seeds
   * - 32
     - More SLVT cells and a setup pass after the hold repair at global route
       can take the few picoseconds of hold left at the fast corner.
     - medium
     - The post-route repair ends with a hold repair at a 10 ps margin on
       the extracted routes.
     - post-route repair log; grade sign-off hold at FF
   * - 33
     - Moving the north macros with the base's script changes the base's
       rebuild and stops the final revision at its fixed macro places. The
       macro check tests the row grid but not the M4 track grid, on which the
       macro pins must sit.
     - medium
     - The grade's arrangement is a setting of the macro script, and the base
       and final revisions keep theirs, which the final revision's fixed
       macros confirm. The track grid was first held by the script's
       placement alone (listed as a weakness); ``make macro-tracks`` now
       checks every SRAM signal pin against the layout's M4 tracks, in CI on
       the base placement with a failing case, and passed on the routed
       layouts of all five levels (run ``tracks-01``).
     - make signoff rebuilds base and final with the release figures; grade
       sign-off macros and drc checks
   * - 34
     - At 769 ps the fabric edge moves 193 ps a fabric cycle against the core
       edge, so the grade's runs meet crossing phases that no release run
       met. The bench's rates are slices per cycle at 1.2 GHz.
     - low
     - The grade's bench runs a second seed of the config and fabric reset
       tests in place of the second tunnels and random seeds (the sign-off
       command takes at most 12 runs), and the grade's goal scales the random
       mix by 1300/1200.
     - grade bench, 12 runs at 769 ps; goals check
   * - 35
     - Dynamic power and drop rise by 1300/1200.
     - low
     - None needed: the final revision's 1.43% and 1.35% scale to about 1.55%
       and 1.46% against 3%.
     - grade sign-off ir check
   * - 36
     - The grade starts from the base floorplan's DEF, whose rows were cut
       around the base's north macros. The grade places its north macros
       elsewhere and cuts the rows again, so where a base macro stood no row
       is left: three of the grade's north channels (x 66.9 to 85.3, 172.1 to
       207.7 and 294.6 to 312.9 um) have no row above their mouths, and three
       more only part of theirs, about 5,260 um2 (8% of the core) less room
       for cells than the grade's macros leave, while the band below the north
       row is the most congested area of the die.
     - medium
     - Fixed for release 1.2: the grade's tap cell step makes the rows anew
       over the core before its macros cut them, which changes no frozen
       item, and ``make channel-check`` fails on a channel of the north row
       with less than its full rows. The start utilization check counts the
       core area, not the rows, and did not see it.
     - make channel-report on the grade's placement (signoff-10's build):
       run record ``fast-channels``; trial ``fast-rows`` to global route
       with rows made anew (same record): setup met at +9.9 ps against
       -25.3 ps, overflow 16 against 18 gcell edges; routed, the timing
       check alone gave setup +26.2 ps against +11.1 ps
   * - 37
     - A post-route repair that pads only the ends under its margin leaves
       those ends at the margin, on wires estimated before its own reroute,
       and no later step of the flow times hold. Sign-off read the grade's
       hold at FF up to 2.3 ps below the flow on release 1.1 and 3.1 ps below
       on candidate ``fast-10``, whose 6 ps margin gave +3.1 ps at sign-off.
     - high
     - The margin is 8 ps, from the 3.1 ps measured on ``fast-10``, and the
       repair extracts its rerouted layout and reports setup and hold again
       (``eco rerouted`` lines of its log).
     - post-route repair log; sign-off slack check on ``fast-10``
       (run record ``fast-recovery``); grade sign-off hold at FF, TT and SS
   * - 38
     - Margins and steps changed for the grade can reach the base and final
       revisions, which share the settings, the clock tree finish and the
       global route stage.
     - medium
     - Every grade setting stands under the grade's flow variant, and the
       grade's clock tree finish and global route repair are files of its
       own; the post-route repair runs for the grade alone. The base and
       final layouts were built again at the release commit and compared
       with release 1.1's.
     - release record of 1.2: checksums of the base and final routed DEFs
   * - 39
     - The stitch after the clock tree rewrites the chain list that it
       reads, so a rerun of the clock tree stage from the placement would
       take each chain's head from the wrong flop.
     - medium
     - Each chain's head is traced from its ``scan_in`` port through the
       port's buffers, and the list is read only for the flops of each chain
       and clock. The candidate runs reran the stage from a copied list.
     - scan shift through all 16 chains of the routed grade
   * - 40
     - Nothing checks the restitched chains before the grade's sign-off, and
       CI does not build the grade's layout.
     - low
     - The stitch stops the flow on a chain that it cannot build (missing
       flop, port or output buffer, a chain of crossings only), and the
       routed grade's own checks shift through all 16 chains. The check did
       not run in CI at first (listed); CI now lays out the grade and shifts
       through its 16 chains (``make fast-chain-checks``, first in CI dry run
       ``ci-14``).
     - make fast-routed-checks, scan shift
   * - 41
     - Buffers that placement put on the old scan links are left without a
       load when the links are stitched again.
     - low
     - They are removed with the stitch's own nets (none in the candidates).
     - clock tree log, ``FLW-949`` count
   * - 42
     - The row check can miss a short channel: it counts only above the
       channel mouths and between two macros, and a hard blockage in a
       channel would fail it by design.
     - low
     - The check runs on the routed grade in its own checks and on the
       committed cases in CI; the mouth band and the end bands of the row are
       reported but not checked (listed).
     - make channel-check, script-cases
   * - 43
     - The specification still says that the grade keeps the base's rows and
       gives the release 1.1 margins; the record would fail on the moved
       figures.
     - low
     - The specification's grade section and sizes are brought up to date,
       and the grade's record is written again by a clean run.
     - record check of the grade's release run
   * - 44
     - A FIFO macro moved to ease the overflow leaves the pins of its 256 bits,
       which no check holds, and the macro script is shared.
     - low
     - No macro was moved; the overflow attempts changed placement settings
       of the grade alone.
     - run record ``fast-recovery``, overflow attempts
   * - 45
     - The layout constraints time ``scan_mode`` at 769 ps with a 250 ps
       budget, which no sign-off mode does, so the flow's setup repair spends
       on paths from ``scan_mode`` to clock gate enables and reports them as
       the worst setup at global route.
     - low
     - None: the grade's constraints are fixed for this release. The flow's
       figures name the path, and sign-off reads the functional paths.
     - grade sign-off setup at SS
   * - 46
     - The spare flip-flops are dont-touch with their clock pins on the core
       clock's root, so the tree builder may refuse to move those pins onto its
       leaf nets and stop.
     - high
     - None needed: the tree builder connected every spare flip-flop to a leaf
       net of the core clock's tree.
     - final revision's routed netlist (``spare_c*_dff_0`` clock pins on
       ``clknet_leaf_*``)
   * - 47
     - Revision 3's testbench and model are the final revision's, so the ``ID``
       read expects revision 2 and every too-deep or truncated verdict that
       hits a term mismatches.
     - high
     - The testbench and model of revision 3 are patched in ``eco/metal/`` with
       directed cases, and the bench runs in CI.
     - make metal-bench, metal-bench-case
   * - 48
     - The insertion sampled every fourth row segment rather than every fourth
       row, so whole channel segments between macros were never sampled and the
       logged reach overstated.
     - medium
     - Every segment of every fourth row is sampled.
     - flow log ``FLW-0971``, make spare-report on the routed layout
   * - 49
     - The insertion measures from a cluster's point with cells laid from 2 um
       west of it, the report from the mean of the cells' centers, so the 3 um
       margin can be used up.
     - medium
     - The cells are centered on the point, and the report measures the routed
       clusters against the 25 um bound.
     - make spare-report
   * - 50
     - The spare flip-flops are registers that the synthesized netlist lacks,
       and an undecided point fails the equivalence check.
     - medium
     - None until seen: their D is tied and their output unread.
     - sign-off equiv and rtl of tdf-final and tdf-metal
   * - 51
     - One NOR2 drives 17 AND2 inputs spread over at least six clusters, near
       its capacitance and slew limits.
     - medium
     - Two NOR2 gates share the 17 loads.
     - sign-off electrical of tdf-metal
   * - 52
     - The metal stage reports slack but never fails on it.
     - low
     - The stage fails on any failing end after the change.
     - metal stage log, ``metal changed`` lines
   * - 53
     - The stage checks cells only, so a wire of an untouched net that the
       router rips up goes unseen.
     - low
     - None in the stage: the frozen check's count of rerouted nets is compared
       with the stage's count of touched nets.
     - sign-off frozen ``nets_rerouted`` of tdf-metal
   * - 54
     - The final revision's global route also drops the reserve on M4, which
       the specification did not state.
     - low
     - The specification states it with its reason.
     - final revision's detailed route, 0 violations
   * - 55
     - M1 is drawn inside the cells and by the router, so the mask list could
       take a router change on M1 for a base-layer change.
     - low
     - M1 is listed as a routing metal, and the M1 inside the cells is held by
       the frozen check.
     - make mask-list
   * - 56
     - The spare report runs only on the final revision, so revision 3's used
       spares are never reported from its layout.
     - low
     - The report also runs on revision 3's routed DEF.
     - make spare-report on both layouts
   * - 57
     - The change script accepts a pin on a clock or tie net, whose wires it
       would destroy and route as a signal.
     - low
     - Such pins are refused.
     - metal stage (none in the change)
   * - 58
     - Revision 3's utilization was counted from its own synthesized netlist,
       which is not the netlist of its layout.
     - low
     - It is counted from the final revision's netlist and the DEF's spares,
       since revision 3 adds no cell.
     - make metal-routed-checks
   * - 59
     - Every earlier layout kept its last overflow where a FIFO memory and a
       value memory close the same column, and the derivative has two such
       columns, 16.7 um each, so zero overflow before detailed routing is
       out of reach as the plan was written.
     - high
     - The plan names it as its largest risk. Each trial layout is judged at
       global route by its overflow and the place of each overflowing edge,
       and the fix goes at the cause that these show.
     - trial layouts ``compact-01`` to ``compact-03``, run record
       ``compact-plan``
   * - 60
     - The start utilization of 56% counts the whole core, while the rows
       left for cells shrink to 65% of the base's (north channels 55%), so
       the cells stand 1.57 times as dense as in the base.
     - high
     - The plan gives the row area and the cell density over the rows (34%
       at the start, about 45% routed), below the placement density of
       0.40 at the start.
     - placement picture of ``compact-01``
   * - 61
     - The routing resource was scaled with the die, although M2 to M4 are
       blocked over the unchanged macros, and the demand with the square root
       of the area, although the height is kept.
     - medium
     - The estimate is redone by layer: about 7.35 million track gcells and
       2.0 million demand, 27%.
     - first global route of ``compact-01``
   * - 62
     - The north row gives its six channels one width, so the control
       memory's and value memory 6's channels carry one pin face in the width
       of a pair's two.
     - medium
     - The derivative sizes each channel by its faces, 21.06 um for a pair
       and 10.53 um for a single memory, and sets aside only the pairs' gaps.
     - floorplan of ``compact-01``
   * - 63
     - The drop estimate scaled the current density by the die, while the
       macros' 40 mW stay and the cells' 111 mW come from 65% of the row area.
     - medium
     - The estimate is restated as about 2.2% and 2.5%.
     - sign-off drop check of the derivative's record run
   * - 64
     - Nothing fails when the post-route repair changes more than 100 cells.
     - medium
     - A check counts the stage's changed cells and fails over 100, with a
       failing case. Routed area, wire length and power are compared with the
       final revision's in the run records, and overflow in the pending list.
     - make eco-cell-check (case in make script-cases)
   * - 65
     - The plan placed the lane, term and S7 logic under the north channels,
       which no region or guide in the flow does.
     - low
     - The plan states it as a risk, to be read from the trial's unit picture
       and path classes.
     - unit picture of ``compact-01``, class report of the build of
       ``signoff-20``
   * - 66
     - The frozen check counts every V1 via that the change adds to or takes from a cell pin as a change of M1, so a plan that holds M1 and changes V1 cannot pass it.
     - high
     - M1 stays among the held layers. The item is pending with a reason that starts with 'tool:', since each such via's M1 landing lies inside its pin and the M1 mask does not change. The mask list and the stage's landing check stand in.
     - frozen of the record and release runs; make mask-list; make metal-wires-case
   * - 67
     - The router's count in the scratch session ends with violations left, and the stage does not look at it.
     - medium
     - Those faults lie between the new route and its own net's held wires, which are another net in that session. The stage judges the spliced layout with the router's rule check and fails on any violation there.
     - stage log (check_drc: 0 violations); sign-off routing and drc of the record run
   * - 68
     - Wiring faults of the spliced layout are printed but never fail the stage.
     - medium
     - The splice now joins the new routes to kept wires at points and drops new metal that lies on kept metal, which ended the overlaps and the 4 nets that sign-off extracted in part in the first record attempt. Nine dead ends remain where a new wire runs past a held via's landing. They are listed.
     - sign-off parasitics of the record run; stage log (metal wiring faults)
   * - 69
     - The stage's outputs were not made by the committed code.
     - low
     - The record and release runs build everything from fresh clones of committed code.
     - record and release runs
   * - 70
     - The landing check accepts a via on a pin that the net has lost, and does not look at vias taken away.
     - low
     - It now accepts only pins that the net keeps or gains. Vias taken away leave the M1 of their pins, which the mask list compares.
     - make metal-wires-case; make mask-list
   * - 71
     - The timing claim rests on the block's worst path, which does not pass through the change.
     - medium
     - The stage reports the worst slack at the 18 moved pins before and after the change, both on a fresh extraction. Shift mode is timed by sign-off only.
     - stage log (moved pins lines); sign-off slack of the record run
   * - 72
     - The free-track figures count only signal wires, not the supply rails, supply via stacks, vias, patches or pins, which closed verdict bit 24.
     - low
     - The plan says what the figures count.
     - none; listed
   * - 73
     - A patch goes by the point that it hangs on, so a patch set off to one side of a kept wire could be taken away.
     - low
     - None. A missing patch breaks a rule that the router's check and sign-off find.
     - none; listed
   * - 74
     - A wire with a joint inside its span is kept whole, so a moved pin under such a wire makes the cut fail.
     - low
     - None. The stage fails loudly, which did not happen in this change.
     - none; listed
   * - 75
     - The patches that restore a landing's least area are not checked against other nets' shapes.
     - medium
     - The router's rule check of the spliced layout and sign-off's routing and drc checks judge them.
     - stage log; sign-off routing and drc of the record run
   * - 76
     - Under saturating two-pass traffic S4 holds a pass in every cycle, so the
       final revision, which granted the whole lane group only with S4 empty and
       no last pass in S5, made every lane memory access wait for the hold.
       Lane reads took about 10 ``fabric_clk`` cycles against 7 for term reads,
       and the rate fell to 553 Mpps over the reads.
     - high
     - The value memories are granted when S5 holds no last pass, as in the
       base revision, and the control memory, which every pass reads in S4,
       when S4 is empty. The control memory's wait and cost under load are
       stated in the interface.
     - ``config`` run (lane against term access times and the rate during
       them); run record ``bench-05``
   * - 77
     - After a core reset of two edges, the slave still sees the core running
       and passes a read to it, then refuses the read with ERROR. The core has
       taken it and acknowledges it late, and the slave takes that acknowledge
       as the answer to the next read, which returns the refused read's word.
     - high
     - The slave raises the flush handshake when it withdraws a request, and
       starts no new request until the core has answered it from idle. The
       same cause is mended in the base revision.
     - ``core_reset`` runs (a refused read swept over the window, then a read
       at once), which find the slave's fault only together with the old lane
       grant; run record ``bench-05``
   * - 78
     - With the split grant, a commit of a value row can fall between a
       slice's control read and its value read.
     - low
     - None needed. One commit writes one memory, so one commit never splits
       a slice's rows, and a change that spans the control and a value row
       is written in three commits as the integration notes state.
     - ``config`` run (every read returns its own word)
   * - 79
     - The flush after a withdrawn request lengthens the wait of the next
       transfer that needs the core.
     - low
     - The wait is stated in the interface's Resets section.
     - ``core_reset`` runs
   * - 80
     - The hand-off constraints source the sign-off command's port budget procedure from its
       installed path, so they do not load on a chip team's machine, and
       where they do load the port budgets are measured from the chip's own
       registers.
     - medium
     - The hand-off folders hold constraints with the port budgets resolved
       to the numbers and the reference pin that the layout's own session
       found, and the views check loads each of them in a timer.
     - make views-check, make views-check-case; run record ``handoff-02``
   * - 81
     - The cut ends at a held via whose landing then forms a new line end, 12
       nm from another net's M4 patch where the end-of-line rule wants 24 nm.
       The landing is held in the scratch session, so the router cannot mend
       it.
     - high
     - The cut reads each layer's end-of-line and corner rules and other nets'
       metal, and lengthens such a line end on the freed track past that
       metal; the patch is part of the tap.
     - stage log (check_drc: 0 violations); run record ``metal-03``
   * - 82
     - The ID bit's OR2 took the spare nearest the mean of its register and
       the identity gate, 68 um from the register, while its old net can only
       be tapped at the register's pin. The route out and back gave the pin
       -94.8 ps of setup slack.
     - high
     - A gate that drives a moved pin takes the spare nearest that pin.
     - stage log (moved pins lines); run record ``metal-03``
   * - 83
     - The stage failed on a hold end of the routed final revision that the
       change does not touch (-2.6 ps by the stage's extraction, +1.1 ps at
       sign-off), so any change would have failed.
     - medium
     - The stage fails on a moved pin below zero or on an end that fails only
       after the change or by more, and lists the rest for sign-off.
     - stage log (failing end lines); sign-off slack of the record runs
