.. ===========================================================================
.. design_review.rst  Stromac-RMW plan review findings
.. ===========================================================================

==============================
Stromac-RMW design review
==============================

1. Scope
========

The plan was reviewed before design work against the requirements alone. Each
finding below has a failing case that can be worked through the plan, the fix
that the plan now carries, and the test or run that covers it. Bench runs are
named by their plusargs, and flow runs by their record in ``runs/``.

2. Findings
===========

The findings are listed below, serious ones first.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Scan flops add about 0.2 mm2 to 0.95 mm2 of logic, so a core sized
       before scan starts placement at 63% instead of 52%.
     - serious
     - Synthesis maps every flop to its scan flop, and the 52% rule counts
       them.
     - synthesis sizing record; floorplan check item utilization (51.99%)
   * - R2
     - A three-by-four macro array leaves a 1.14 mm2 strip in which the table
       reaches 83% to 89% before the clock tree.
     - serious
     - Two rows of six rotated macros leave a 608 um middle band for the
       table, with the array as the fallback.
     - trial route record (clean); placement records with density map and
       overflow over the table; run route-full (global route 5 tracks over
       the derated met1 capacity, on edges with free tracks; no router
       violation)
   * - R3
     - The macro stack fits only at the estimated cell count.
     - serious
     - Channels and bands follow from the outline, and the least
       scan-mapped cell area is stated.
     - synthesis sizing record (1.321 mm2 at 129 entries)
   * - R4
     - An update that starts just after another's release can read the drive
       before the other's write lands, and lose its sub-sectors.
     - serious
     - The drive DMAs order a read behind every earlier emitted write to
       the same sector (interface section 6.2).
     - message model with and without the rule; bench run
       ``test=ordering``
   * - R5
     - A stream error hangs the beat guard, writes the other slot, or is
       taken as the next entry's data.
     - serious
     - The ports check TID, TUSER and TLAST, take the slot from the entry's
       register and flag the done status. A beat of another TID or TUSER
       ends the sector under way and is matched as a first beat. A discard
       ends at the next TLAST or at a beat of another TID or TUSER, and one
       that began at a last beat without TLAST also at a beat that the
       first expected sector matches while it has dropped nothing. Every
       beat that arrives while no started entry awaits data is dropped. The DMAs send
       an entry's beats only after its start message, and after a done
       message with an error they finish the sector that they have begun
       and send nothing more of that entry (interface specification,
       section 5.4).
     - bench runs ``test=errors``, ``test=resets`` and ``test=random``
   * - R6
     - RAID-6 updates starve behind RAID-5 ones or lose the 768-cycle rate.
     - serious
     - Parity-class slots are bound per sector, and a start needs only S
       and D slots.
     - final revision's bench run ``test=workload``: 768 cycles for
       sustained RAID-6 updates (run q-check)
   * - R7
     - A reset on one side of the ring bridge returns stale data, loses a
       request or repeats an access.
     - serious
     - A reset clears only its own strobe, receivers act on strobes that
       rise after their reset, the ring side lowers its request when it ends
       an access as aborted, and each reset has a minimum length.
     - bench runs ``test=resets`` and ``test=random``
   * - R8
     - A registered ``cmd_ready`` with a threshold of two accepts a command
       that finds no entry.
     - serious
     - ``cmd_ready`` follows the next-state credits.
     - bench run ``test=full``, which also releases every entry of a full
       table alone and takes the four verdict places again once the table
       has been full; the bench's check of ``cmd_ready`` against both
       credits at every edge of every run, seen to fail on a completion
       arbiter that returns no verdict credit for entry 128
       (``make sim-verdict-broken``); pipeline model
   * - R9
     - SRAM read data captured 300 um from the macro breaks the 27.6 fF
       load limit.
     - serious
     - The capture registers are placed beside the macro pins by script.
     - floorplan check item capture reach (10.4 um at run
       place-table-arrays); sign-off electrical check of run route-full
   * - R10
     - Port 1 pins lie on three edges of a rotated macro.
     - minor
     - Each macro has its own port 1 address register, and pin sides come
       from the LEF.
     - global route at placement
   * - R11
     - The SRAM address and mask pins carry a 0.04 ns slew limit that no
       cell meets.
     - minor
     - The pins are listed as macro pins, the SDC sets the limit, and the
       flow reads a copy of the view without it.
     - sign-off electrical check of run route-full (264 listed macro pins
       held to the constraints' 0.5 ns)
   * - R12
     - Writing the matrix row in the lookup cycle doubles the broadcast.
     - minor
     - The registered match vector is written in the next cycle, masked by
       releases.
     - pipeline model; bench run ``test=hazards``
   * - R13
     - A capture soon after an update returns busy.
     - minor
     - The least update-to-capture spacing is specified, and a busy capture
       never repeats the access.
     - bench run ``test=ring``
   * - R14
     - The first ring access after a ring reset is lost in the release
       synchronizer.
     - minor
     - The end of reset is the synchronizer output, and the ring side
       starts by waiting for the acknowledge to be low.
     - bench run ``test=resets``
   * - R15
     - Drive index 255 gives the same coefficient as index 0.
     - minor
     - The final drop rejects indices above 254, and the base rejects a
       non-zero index.
     - bench run ``test=commands``
   * - R16
     - Pins at two-track spacing do not fit the planned windows.
     - minor
     - Pins spread over the middle band's height on the side edges.
     - floorplan check item pin sides
   * - R17
     - A project script to compare the drop's pins would repeat sign-off.
     - minor
     - The drop's configuration holds pins, pin order and outline to the
       base DEF.
     - final revision's frozen check, 6 of 6 items with no change (run
       q-signoff)
   * - R18
     - The ratio must apply to the die, not the core.
     - minor
     - The plan states a 1.4 to 1 die.
     - floorplan check item outline
   * - R19
     - The ring and the registers do not fit in a 35 um band.
     - minor
     - The ring slave sits at its pins and the registers in the middle band.
     - placement record at 129 entries
   * - R20
     - The ring clock's scope left out the bridge's ring-side registers.
     - minor
     - The plan's clock scope includes them.
     - sign-off crossing check of runs signoff-second and route-full
   * - R21
     - An old data sector with TLAST on beat 256 ends at beat 255, and its
       extra beat is taken as the first beat of the next sector, so the
       error spreads to the next update. A sector sent out of order fails
       every update after it.
     - serious
     - Each port keeps the sectors that it expects in start order, matches
       every first beat by TID and TUSER, fails the sectors that a match
       skips, and drops an unmatched beat with the beats of its TID and
       TUSER that follow it through the next TLAST.
     - bench run ``test=errors``
   * - R22
     - The old parity sector ends at beat 100 after the new data sector has
       left. The drive write DMA commits both output sectors, and the row's
       parity is left undefined.
     - serious
     - The last beat of a failed entry's last output sector carries TUSER
       3, and the drive write DMA commits an entry's sectors only after a
       done message with status zero.
     - bench run ``test=errors``
   * - R23
     - A core reset alone while a neighbour still offers a beat. Entry
       indexes start again from 0, so the beat is taken for a new entry and
       merged into another sector without an error.
     - serious
     - The command, host and drive neighbours drop all held work before
       ``rst_n`` rises, and ``rst_n`` stays low until they have.
     - bench run ``test=resets``
   * - R24
     - The port budgets assume that the neighbours' clock arrives with the
       block's own insertion delay, but the neighbours' arrival is fixed, so
       a port register clocked earlier or later loses the difference.
     - serious
     - The port registers of both clocks are balanced to the neighbours'
       assumed arrival of 4.0 ns at the slow corner (their mean 3.7 to
       4.0 ns, no sink after 4.0 ns) by delay cells at the tree roots and,
       for ``clk``, ahead of the port registers' leaf buffers, and the
       fast-corner arrival is stated.
     - clock report of run make-signoff-discard: ``clk`` port registers
       at 3.759 ns (base) and 3.781 ns (final revision), latest sinks
       3.961 and 3.931 ns; ``ring_clk`` port registers at 3.851 and
       3.849 ns
   * - R25
     - A ring update is in flight when ``rst_n`` falls alone, before the
       ring side has seen an acknowledge. The request stays high through the
       core reset, the core ignores it afterwards because it did not rise
       after the reset, and every later capture returns busy.
     - serious
     - The ring side ends the access as aborted and lowers its request at
       once, and the minimum reset length lets the core see the request low
       before it acts on the next one.
     - bench run ``test=resets``

3. Surviving mutants
====================

The sign-off mutant check meets its bars (29 of 30 drawn over all modules,
17 of 20 in control logic). Its draw leaves four survivors that no bench
run catches, 8, 95, 96 and 97. The design is not changed for them. Mutants
96 and 97 were drawn as 95 and 96 before the discard mend, and their
patches and runs keep those numbers. Mutant 109 is not in the present
draw, and its unit proof is kept below. An earlier draw on the mended
stream ports also left mutant 29, which holds the host port's awaited
count high by 256 beats in every cycle, so that ``host_tready`` falls
inside transfers. The bench holds each ready to the interface
specification inside transfers without error (section 5.2), which catches
it.

Each survivor was applied to a copy of the RTL as a patch and compared with
the RTL by the equivalence check, in the smallest part of the design that
holds the mutation (``make mutant-proofs``). Every run starts with ``rst_n``
held low for 16 ``clk`` cycles, the specification's 160 ns minimum, and
leaves ``rst_n`` free afterwards, so later resets of any length and timing
are covered. ``test_mode`` is tied to 0 in each part. Each run of the whole
design ended undecided within its budget, so the parts are compared instead.
The outcome for each mutant is given below.

.. list-table::
   :header-rows: 1
   :widths: 14 16 35 35

   * - mutant
     - outcome
     - run
     - what it rests on
   * - 8, ``lookup_reject[0]`` cleared in cycles without ``accept``
     - proved in its unit
     - Command intake behind the reset synchronizer, with the code shown
       only with ``lookup_valid``. Exit status 0 in 1 s. The whole design
       was undecided after 990 s.
     - Every reader takes the code only with ``lookup_valid``, or takes the
       hazard table's copy only with ``verdict_valid`` (allocation, entry
       count, completion arbiter, reject counter). The same fault on bit 1
       is also proved equivalent. Clearing bit 0 on the load path gives
       exit status 1 and fails the target.
   * - 95, the match term of the drive read port's discard end
       (``~spent & ~idle & match_first`` in ``escape``) held at 0
     - proved in its unit by the open solvers
     - Drive read port alone, every input free, ``rst_n`` held low for 16
       cycles (``make mutant-escape-proofs``). The equivalence check ended
       without an answer after 545 s (exit status 2). Yosys and ABC's
       ``pdr`` proved that the golden copy never reaches a cycle where the
       term decides the discard's end, in under a second, in both
       revisions. Without the TID and TUSER condition the same check finds
       such a cycle at frame 296, and its replay fails the assertion.
       Registers without a reset start at zero in this proof.
     - A discard that has dropped nothing begins at a last beat without
       TLAST, and the expected kind leaves that sector's kind at the same
       edge. It changes again only at a sector end, and none comes while
       the discard runs. A beat that the first expected sector matches
       therefore always has another TUSER than the discard, which ends the
       discard by itself. The term decides only on the host stream, which
       carries no TUSER. The bench's drive read cases of a last beat
       without TLAST pass on the RTL and on the mutant alike.
   * - 96 (95 before the discard mend), ``host_sector_end`` held low in
       the host queue's next head
     - neither
     - Whole design undecided after 1070 s (exit status 2). The buffer
       manager alone differs at ``host_expect_count[1]`` (exit status 1),
       through starts on consecutive cycles and the release of a slot that
       still waits for host data, which the dispatch and the drive write
       port never give. With those drivers in the scope (dispatch, host
       port, drive write port and buffer manager behind the reset
       synchronizer, case 95_host), the check was undecided after 1447 s
       (run m95-host) and, with unset registers chosen after reset, after
       1618 s (run m95-host-chosen), both exit status 2 with the next
       state of ``host_queue_head`` open. Since that check had failed to
       decide, the same scope was compared with Yosys and ABC (``make
       mutant-open-proofs``, SRAMs cut at their 132 pins, registers without
       reset starting at zero in both copies). As it is, the scope differs:
       a directed run of 730 cycles with a descriptor whose sub-sectors run
       past sub-sector 7 (first 4, count field 5, run m95-open-directed)
       gives the two copies different SRAM addresses at cycle 706, which a
       word-level replay repeats. With
       the count limited to legal descriptors, ``pdr`` and ``dprove`` ended
       undecided after 1200 s and 3600 s (run m95-open-legal), and
       ``pdr`` on the miter and on the branch's activation again after
       14,400 s each (run m95-open-legal-long, commit ``26ff4ff``). The buffer
       manager alone differs within 6 s, which the check finds and replays.
     - The head slot stays busy until its entry is released, and a release
       needs the slot's host sector ended, because the merged beats wait on
       the staged guard. A start then takes the other slot, so both
       branches give the same head. This rests on a start mask that is not
       empty: with sub-sectors past 7 the 3-bit sum wraps, the mask is
       empty, the guard never waits, and the slot can be released before
       its host sector ends, which is how run m95-open-directed reaches
       the mutated branch. Command intake rejects such a descriptor (interface
       specification section 3.2, reject code 3), so it never reaches the
       buffer manager. In all 12 bench runs the rules held in 89,034 cycles
       with a queued host sector. The mutated case never occurred, so no
       bench run covers the branch, and no legal test can kill the
       mutant.
   * - 97 (96 before the discard mend), ``write_en_q`` of ``u_sram_p3``
       without reset
     - caught in the simulator's bench runs only
     - Parity SRAM wrapper behind the reset synchronizer, macro compared at
       its pins. It differs at ``u_sram_p3.u_macro.csb0`` in the first
       cycle of reset (exit status 1), as expected, and so does run m96-reset,
       which compares only after reset. Every scope that holds the macro sees
       the pin, so no proof is possible. In the simulator's runs the bench
       now checks that no SRAM port is selected at a ``clk`` edge of a core
       reset, and a directed core reset falls while old parity beats stream
       in (3 of 84 resets of run ``+test=resets +seed=7`` fall while
       ``u_sram_p3`` is written). On a copy with its patch applied to
       ``u_sram_p3`` alone, the bench failed run ``+test=resets +seed=7`` in
       Verilator at cycles 17,933, 18,225 (the directed reset) and 65,064,
       and every run in the simulator, where the unreset select is unknown
       from the first cycle. ``make sim-broken`` repeats the failure on a
       copy of the wrapper without the reset.
     - The macro can take one write at the first ``clk`` edge of a core
       reset. At power-up the word is arbitrary, and in mid-traffic it is
       the parity beat whose write was in flight. A parity slot is read
       only up to the beats written since its sector began, except after a
       sector ended early by an error, where the interface specification
       (section 5.4) leaves the beats undefined, so no test at the ports
       can see the write. The check that sees it names the macro's pins
       inside the design, which the sign-off command's design check bars
       in its bench (``bench/inside``) and which its mutant runs, on a
       flattened netlist, cannot resolve. The check therefore stands in the
       simulator's runs alone (``make sim``, in CI and ``make signoff``),
       and the sign-off command still counts the mutant as a survivor.
   * - 109 (not in the present draw), ``data_valid`` without reset
     - proved in its unit
     - Dispatch behind the reset synchronizer, with the start fields shown
       only with ``start_valid``. Exit status 0 in 7 s. The whole design was
       undecided after 850 s.
     - The synchronizer holds the core reset for at least two ``clk`` edges,
       and ``read_valid`` clears ``data_valid`` at the first one. With the
       synchronizer bypassed (``test_mode`` 1) the part differs at the start
       fields. The hazard table, the completion arbiter and the buffer
       manager read the start fields only with ``start_valid``.

Mutants 8, 95 and 109 are thus proved only in their unit, under the
condition on the unit's readers or inputs given in the table, which the
check does not prove at the top. Mutants 96 and 97 stay listed as
survivors of the sign-off command's mutant check: 96 by the reading above
and its uncovered branch, 97 because no stimulus at the ports can observe
the write, while the simulator's bench runs catch it by the SRAM select
check.

The final revision's mutant check caught 28 of 30 and 17 of 20. Its
survivors are 8, 27, 94, 99 and 100. Mutant 94 is the base's 95 on the
patched RTL, proved in the same way (case ``q_drd_escape``). Mutants 8, 99
and 100 are the base's 8, 96 and 97, drawn as 8, 98 and 99 before the
discard mend (runs q-check and q-signoff), and their unit runs were
repeated on the patched RTL under those numbers, with the base's patches
and scopes (``make q-mutant-proofs``, run q-mutants). Mutant 8 was proved
in its unit (exit status 0 in 2 s), 98 differs at ``host_expect_entry[2]``
(exit status 1 in 6 s) and 99 at ``u_sram_p3.u_macro.csb0`` (exit status 1
in 1 s), so the base's readings stand for them. The SRAM select check of
the simulator's runs catches 100 as it does 97: on a copy with the mutant
applied, the
final revision's bench failed runs ``+test=errors`` (seed 5) and
``+test=resets`` (seed 7) in Verilator, and every run in the simulator.
Survivor 27 is listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 16 35 35

   * - mutant
     - outcome
     - run
     - what it rests on
   * - 27 (final revision; drawn as 26, 27 and 28 on earlier states of
       the stream ports), ``drd_sector_kind == 2'd0`` held at 1 in the old data
       count of the buffer manager
     - neither
     - Drive read port, buffer manager and drive write port behind the
       reset synchronizer, with a start only while a slot is free and the
       host port's outputs free (``make q-mutant-proofs``, run q-mutants,
       on the RTL before the stream ports were mended).
       Undecided after 810 s of its 900 s budget (exit status 2),
       with both ``old_count`` registers left open. A second run with
       unset registers chosen after reset was also undecided after 839 s.
     - The sector kind at a sector end is the phase that the drive read
       port expects, not the received TUSER. The phase leaves the data
       sector only through a data sector end of the head entry, which sets
       the count to 256, and the head does not move until the entry's last
       drive read sector ends. A slot is released only after its final
       output pass, which needs that sector. So a parity or Q sector end
       always finds the count at 256, and the mutant writes 256 over 256.
       This holds with ``scan_en`` low, as in functional use. In a copy of
       the RTL with an assertion on it, all 12 bench runs passed over 1,692
       parity and Q sector ends. The assertion is not part of the bench.

Mutant 27 stays listed as a survivor: no legal stimulus reaches it by the
reading above, and its proof is undecided.

4. Final revision review
========================

The final revision's specification, plan, integration notes and reference
model were reviewed in the same way before its RTL was written. Bench runs
of the final revision's testbench are named by their plusargs. They passed
in the sign-off command's bench check of run q-check and again in run
q-signoff, and the flow runs are recorded in the final layout record. The
findings are listed below, serious ones first.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - A RAID-6 entry A and the next entry B are started. B's old parity
       sector waits at its first beat for a parity slot that A holds, and A
       frees it only after reads that wait for A's host beats or for drive
       write beats. A data mover shared by the host and drive read DMAs, or
       one engine for both drive streams, holds those behind B's offered
       beat, and all three streams stop. Such neighbours are correct for
       the base revision.
     - serious
     - The host and drive write streams must never wait for a drive read
       transfer (interface specification, section 5.2, integration notes,
       section 3.4). Lowest-free binding of old parity is kept, because
       reserving slots at the start would break the 768-cycle rate. The
       integration notes no longer say that the final views replace the
       base's without a change for the DMAs.
     - pipeline model copies with ``HOST_WAITS_FOR_READ`` and
       ``WRITE_WAITS_FOR_READ``, which ``make model`` requires to fail on
       liveness (790,065 and 942,312 states), while the same copies of the
       base configuration pass; bench ``test=raid6_neighbours`` (final
       revision), passed in run q-check
   * - Q2
     - The growth lands in the middle band, which holds nearly every cell
       and is 82.6% full in the routed base (run signoff-second), while the
       plan judged the drop by the whole free core at 54.6%. The drop takes
       the band to about 85% to 87%, with the densest stretches of the base
       already at 86% to 87%.
     - serious
     - The plan gives the band's fill at synthesis and after routing for
       base and drop, places the descriptor growth at the west end and the
       lanes along the D and P macros, sets a band limit of 87% after
       routing, and opens the channels beside the D and P macros to the
       lane logic if the limit is exceeded (plan, section 7.5).
     - floorplan check item band fill: 81.9% after routing against the
       87% limit (run q-signoff), seen to fail on a damaged input
   * - Q3
     - A Q sector is sent for a RAID-5 entry while no started entry awaits a
       drive read sector, and the next entry to start is a RAID-6 entry with
       the same index. If the port keeps the sector's first beat, that entry
       takes the sector as its old Q and fails with status 6.
     - minor
     - The drive read port drops every beat that arrives while no started
       entry awaits drive read data, so the stray sector is dropped and the
       RAID-6 entry takes its own old Q sector (interface specification,
       sections 5.4 and 5.6, integration notes, section 3.4).
     - bench ``test=raid6_stray_q`` (final revision)
   * - Q4
     - A RAID-5 update and then a RAID-6 update of one row leave Q stale in
       the RAID-5 update's 32 beats, although the hazards are right. The
       committed ``raid6`` case used RAID-5 commands on rows with Q.
     - minor
     - Every update of a row that keeps Q must be RAID-6, which the block
       cannot check (interface specification, sections 3.4 and 6.1,
       integration notes, section 3.4). The ``raid6`` case uses RAID-5
       updates only on a row without Q and one drive index per sector.
     - model tests ``test_raid6_case_keeps_every_row_consistent`` and
       ``test_raid5_update_of_a_q_row_leaves_q_stale`` (32 beats of Q
       differ)
   * - Q5
     - A block that takes exactly 512 and 768 cycles gives 644.1 cycles over
       32 alternating updates that start with a RAID-5 update, when the mean
       is taken over consecutive done messages, and so misses the 640-cycle
       goal.
     - minor
     - ``bench_mixed_update_interval_cycles`` (at most 640) is taken over
       whole RAID-5 and RAID-6 pairs, an even number of intervals, beside
       ``bench_raid6_update_interval_cycles`` (at most 768) (plan, section
       7.8).
     - model tests of ``update_interval`` on 32, 33 and 65 updates; bench
       ``test=workload`` (final revision): 640 cycles (run q-check)
   * - Q6
     - The lane trial that timed the multiply had no wires. In the routed
       base the worst stage 4 path, ``u_sram_s3.read_capture[20]`` to
       ``u_slice3.delta_q[20]``, runs 2.1 mm with 2.200 ns of slack, and the
       multiply adds about 1.2 to 1.5 ns to it.
     - minor
     - The path is listed with a budget of 0.5 ns after placement, and the
       merge, delta and matrix registers of each lane are placed by script
       beside its D macro (plan, section 7.6).
     - placement report (``make q-report-place``): worst setup slack into
       ``u_slice*.delta_q`` 1.928 ns after placement, against 1.953 ns in
       the base (run endpoints); sign-off slack of the routed final
       revision +0.140 ns, at a path elsewhere (run q-signoff). The lane
       placement script was not needed and was not written.
   * - Q7
     - The drive read match path, ``g_slot[1].entry_q[4]`` to
       ``g_parity[0].count[5]`` with 0.761 ns of slack in the routed base,
       gains the old Q match terms and the Q slot select.
     - minor
     - The path is listed with a budget of 0.4 ns after placement. The
       expected entries' RAID-6 flags and awaited kinds are registered, and
       the fixed Q slot of Q9 makes the slot choice two-way (plan, section
       7.6).
     - placement report (``make q-report-place``): worst setup slack into
       ``g_parity*.count`` 1.074 ns and into ``u_sram_p*.write_addr_q``
       1.086 ns after placement, against 1.219 ns and 1.713 ns in the base
       (run endpoints); sign-off slack of the routed final revision
       +0.140 ns, at a path elsewhere (run q-signoff).
   * - Q8
     - With a sector kind per drive write place alone, ``dwr_port``
       releases a RAID-6 entry at the last beat of its new parity and frees
       its S and D pair while the Q pass still reads it. The signals that
       ``drd_port`` needs were not listed.
     - minor
     - The plan lists a last-sector flag per drive write place, the RAID-6
       flags of both expected entries to ``drd_port``, the two-bit sector
       kind back to the buffer manager and status bit 3 (plan, sections 3.2
       and 7.2).
     - bench ``test=raid6_release`` (final revision), a RAID-6 entry
       followed at once by another, release one cycle after the last beat
       of new Q; passed in run q-check
   * - Q9
     - Lowest-free binding puts old Q in slot 0 whenever a RAID-6 entry's
       old parity finds slot 0 held, against the requirements.
     - minor
     - Old Q always takes slot 1 and old parity the lowest free slot. The
       stall this adds (old parity in slot 1, old Q waiting for the
       entry's own parity pass) is stated and cannot deadlock under the
       obligation of Q1 (interface specification, section 5.6, plan,
       section 7.3).
     - pipeline model covers of an old Q waiting for slot 1 while slot 0 is
       free and of a RAID-6 old parity in slot 1, with the liveness
       property; model test ``test_parity_slot_binding``; bench
       ``test=raid6_q_slot`` (final revision), passed in run q-check
   * - Q10
     - The plan delivered the drop as an ECO on the frozen database, while
       the drop needs a new netlist, re-tiered table arrays and new scan
       chains.
     - minor
     - The drop runs the whole flow with the base's scripts inside the
       die, pins, pin order, macro places and supply grid of the base's
       routed database, by the targets ``q-synth`` to ``q-gds`` (plan,
       section 7.1).
     - the final revision's targets from a clean checkout (run
       q-layout-first) and its sign-off run with the ``[frozen]`` table,
       6 of 6 items passed (run q-signoff)
   * - Q11
     - The plan called the extended pipeline model not run, and with
       ``RAID6_OFFERS`` false the run failed on three RAID-6 covers that
       the base cannot reach.
     - minor
     - The RAID-6 covers count as hit when ``RAID6_OFFERS`` is false, and
       the results are recorded (plan, section 5.5).
     - ``make model``: pipeline model 1,095,102 states and its base
       configuration 429,907 states, no error
