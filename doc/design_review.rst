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
     - The ports check TID, TUSER and TLAST, discard through the next
       TLAST, take the slot from the entry's register and flag the done
       status.
     - bench runs ``test=errors``, ``test=resets`` and ``test=random``
   * - R6
     - RAID-6 updates starve behind RAID-5 ones or lose the 768-cycle rate.
     - serious
     - Parity-class slots are bound per sector, and a start needs only S
       and D slots.
     - final drop's bench figures (not yet run)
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
       table alone; pipeline model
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
     - final drop's sign-off run (not yet run)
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
       skips, and drops unmatched beats through the next TLAST.
     - bench run ``test=errors``
   * - R22
     - The old parity sector ends at beat 100 after the new data sector has
       left. The drive write DMA commits both output sectors, and the row's
       parity is left undefined.
     - serious
     - The last beat of a failed output sector carries TUSER 3, and the
       drive write DMA commits an entry's sectors only after a done message
       with status zero.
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
       assumed arrival of 4.0 ns at the slow corner (3.7 to 4.0 ns) by delay
       cells at the tree roots, and the fast-corner arrival is stated.
     - clock report of run route-full: ``ring_clk`` port registers at
       3.943 ns; ``clk`` port registers at 4.100 ns (missed, listed in the
       pending list)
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
17 of 20 in control logic, in run route-full). Its draw left four
survivors that no bench run catches. Each was worked through the RTL; none
was proved by a tool, since the check's own proof did not finish within its
minute, so each stays listed here.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - reading of the RTL
   * - ``rtl/cmd_intake.sv`` line 60: ``lookup_reject[0]`` cleared instead
       of held in cycles without ``accept``
     - ``lookup_reject`` is read only with ``lookup_valid`` (allocation,
       entry count) and through ``verdict_reject``, which the completion
       arbiter writes to its queue or output register only with
       ``verdict_valid``. Both valids follow an ``accept`` in the cycle that
       loaded the register, so a value changed in other cycles is never
       used.
   * - ``rtl/buffer_manager.sv`` line 75: ``host_sector_end`` held low in
       ``pop && count == 2'd1`` of the host queue's next head
     - With one slot queued, a start in the same cycle takes the other data
       slot, so ``push_slot`` equals ``~head`` and both branches give the
       same head.
   * - ``rtl/sram_512x32.sv`` line 26: ``write_en_q`` of ``u_sram_p3``
       without reset
     - The register follows ``write_en``, which the buffer manager holds low
       in reset, so one clock edge within the minimum reset length clears
       it. Before that edge it can write one SRAM word, and an update reads
       only words that its own sectors wrote, so the reset runs from a
       random start state cannot see it.
   * - ``rtl/dispatch.sv`` line 76: ``data_valid`` without reset
     - The register follows ``read_valid``, which is reset, so one clock
       edge within the minimum reset length clears it.
