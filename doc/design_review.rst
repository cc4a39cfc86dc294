Ukiah-LS design review
======================

The plan was reviewed before any design work by working concrete cases through it and recomputing its budgets. Each row
gives a fault that a case showed, its severity, the fix now in the plan or the reason for none, and the test or run that
covers it. Rows DR-1 to DR-13 come from the first review, and rows R2-1 to R2-4 from the second, which followed the
interface and the derived floorplan. R2-5 was found by the ordering model and R2-6 by the first routed layouts. Rows R3-1
to R3-7 come from the review of the final revision's architecture change, which worked cases from the requirements and
the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Accumulation reads of A1 and A2 are granted. One read port then queues plain reads of A1, A2 and Y, the first two
       held. A plain write of Y waits for the read of Y, which is third in its queue and never considered, and the
       write-backs of A1 and A2 wait behind that write, so nothing is granted again. In a second form all 32 scoreboard
       entries are in use, an accumulation read of Y waits for an entry, a write of Y waits for that read, and the
       write-backs that would free entries wait behind the write.
     - high
     - The window takes the two oldest reads of each port that are not held. An accumulation read takes its entry when
       accepted, both read ports drop ready below two free entries, and a write never waits for a held read.
     - Both ordering models reach both sequences as covers and prove that they drain (``make model``). The bench's
       ``+test=ordering`` run replays both, checked against the reference model.
   * - DR-2
     - Final revision. Two accumulation reads of Y both take their data from a queued zeroing write of Y, so one
       accumulation is lost and the result differs from the base.
     - high
     - A held read is never forwarded. A forwarded read takes its port's grant slot and its bank, and an accumulation
       read reserves its address at that grant.
     - The final revision's message and pipeline models reach the sequence as a cover and drain, and their broken-rule
       run that forwards a held read fails (``make model``). The bench replays ``dr2_forwarded_accumulation`` and
       ``dr2_forwarded_plain`` in ``+test=ordering`` on both revisions with equal results, and ``+test=forwarding``
       runs both forms on the final revision.
   * - DR-3
     - An accumulation read of A, a plain read of A, then the write-back. One rule made the plain read return no younger
       write's data, while the reservation made it wait for the younger write-back.
     - medium
     - Order is handshake order, with read port 0, read port 1 and write for one edge. A held read returns the data of
       the write-back that retires the reservation holding it.
     - ``+test=ordering`` (sequence ``dr3_held_read``), checked against the reference model.
   * - DR-4
     - With a spare stage on the far quadrants only, a far read granted at edge 20 and a near read granted at edge 21 on
       one port both load their responses at edge 28, and the merge combines their data.
     - medium
     - Every read has one depth. A stage added for distance is added on every path.
     - ``+test=ordering``: back-to-back reads on one port alternating far and near quadrants, each required to return at
       exactly edge 8, with an assertion that at most one response per port is valid in a cycle.
   * - DR-5
     - With ``axil_phase`` registered once, ``clk_axi`` rises one core period after an agent that gates its clock with
       ``axil_phase``, and every AXI4-Lite boundary path loses 1.25 ns that static timing cannot see.
     - medium
     - The edge is defined at the pin. The divider's enable is q2 and not q1 of ``axil_phase`` registered twice, which
       equals q2 under alternation and stops ``clk_axi`` when the phase is held high or low.
     - Every bench run clocks its AXI4-Lite agent from ``axil_phase`` by the pin rule; ``+test=registers`` holds the
       phase low and high and checks that ``clk_axi`` stops.
   * - DR-6
     - ``s_axil_aresetn`` falls while ``s_axil_bvalid`` is high. The synchronized reset reaches the register file up to
       three AXI4-Lite edges later, and ``s_axil_bvalid`` stays high into the reset.
     - medium
     - The AXI4-Lite ready and valid outputs are forced low by the raw reset pin, bounded by the reset's maximum delay.
       The core outputs are handled by R2-2.
     - ``+test=core_reset``, ``+test=axi_reset`` and ``+test=reset_transfer``, with protocol assertions on every port.
   * - DR-7
     - At 24 banks the map ``bank = addr[4:0]`` names banks that do not exist, and 64-row macros hold only 1,536 vectors.
     - medium
     - Only 16 and 32 banks are built, and the bank is the low log2(``BANKS``) address bits.
     - ``make bench-16``: the package at 16 banks passes the workload (2.896 accesses a cycle), ordering, random and
       register runs.
   * - DR-8
     - Between the quadrant columns the spine carries about 800 through nets. At 24 um it has 875 horizontal tracks on M4
       and M6, 656 of them usable, so the top cannot route.
     - high
     - The spine is sized from its wiring, 40 um with 1,094 usable tracks, and the outline becomes about 452 by 344 um.
     - Global route of the top with no overflow (runs 004 and 005).
   * - DR-9
     - A 190 by 150 um quadrant with 12,449 um2 of macros and 4,672 scan flip-flops (1,703 um2) leaves 0.047 um2 for
       each other cell at 52%.
     - medium
     - The quadrant is sized from its register count, 200.0 by 151.2 um, with the macros counted in the utilization.
     - ``scripts/check_floorplan.tcl`` at placement (51.92% and 49.39%, run 002) and the routed utilization in run 005.
   * - DR-10
     - A clock entering at the spine's height cannot cross the scheduler, because M7 is vertical, and the detour costs
       about 100 ps (estimate) of the 595 ps insertion delay.
     - medium
     - ``clk``, ``axil_phase`` and ``rst_n`` enter in the north-west region, and the root runs down the plain channel to
       the spine.
     - ``make check-clock-tree`` on the routed levels (run 006).
   * - DR-11
     - Final revision. A forwarded read's data exists nowhere once its write is performed and the entry refilled.
       Carrying it needs 3,584 flip-flops and more scan chains, which would move pins.
     - medium
     - The write-queue entry stays allocated until its forwarded reads have loaded their responses, and the data is
       selected at E7. The scheduler's chain count is fixed at RTL freeze for the final flip-flop count.
     - ``+test=forwarding`` fills the write queue while forwarded reads are in flight, also across an AXI4-Lite reset,
       and checks ``wr_req_ready`` at every edge. The pin comparison between the revisions (``make check-pins``) is
       not run yet, because the final revision has no layout.
   * - DR-12
     - Sign-off adds ``macro_mw`` to the SRAM's own power, which its Liberty puts at about 2.2 mW whenever its clock runs.
       Entering 2.5 mW gives about 4.7 mW for each SRAM.
     - medium
     - Each SRAM carries at least 2.5 mW in total, with ``macro_mw`` set to the difference. The project's script
       replaces each SRAM's power when it runs the stated mix.
     - ``make check-ir``, whose report lists each SRAM's power as used (run 006), and the sign-off drop in run 005.
   * - DR-13
     - A quadrant whose root gate is closed during reset never takes its synchronous reset, so from an all-X start its
       registers stay unknown.
     - medium
     - Every clock gate except the divider's is open while its domain's reset is asserted.
     - ``make check-xcheck``: both resets at their minimum length from an all-X start, with no unknown control output
       after reset.
   * - R2-1
     - 31 accumulation reads are outstanding and one scoreboard entry is free, so both read ports drop ready, for plain
       reads too. The operand engine cannot fetch the operands that its write-backs need, no write-back comes, and the
       store hangs.
     - high
     - The interface allows at most 30 accumulation reads outstanding without an accepted write-back. A full scoreboard
       then always holds a queued write-back, which is granted and frees an entry.
     - The pipeline model finds the deadlock without the rule and none with it. ``+test=ordering`` keeps 30
       accumulation reads outstanding while plain reads go on, and checks ready at 31 and 32 entries.
   * - R2-2
     - The raw asynchronous reset that forced the core ready and valid outputs low could change them inside the setup and
       hold window of the operand engine's flip-flops.
     - medium
     - Those outputs come only from registers, loaded with 0 from the reset that arrives one cycle before the logic's.
       The AXI4-Lite outputs keep the raw-pin gating, because their master shares that reset.
     - ``+test=core_reset``: 27 ``rst_n`` pulses at random times inside the cycle, with an assertion that the core ready
       and valid outputs change only at clock edges and that no request is accepted by logic in reset.
   * - R2-3
     - With the spine registers (E2) as one set in the middle of the spine, the spine just west of the column boundary
       carries 292 issue nets into E2, 289 nets from E2 back to the west quadrants' pins and 512 return nets, 1,093 nets
       against 1,094 usable tracks before the top's own wiring.
     - medium
     - Each E2 and E7 bit is placed at its pins in the west column, where the north and south pins line up because the
       south quadrants are placed MX. Each issue and return bit then crosses any cut of the spine once, about 804 nets
       (73% of the usable tracks).
     - Global route of the top with no overflow (runs 004 and 005).
   * - R2-4
     - The scheduler's 804 spine-side pins need 44 um of its east edge at every other track of M4 and M6, or 77 um on one
       layer, against a spine 40 um tall.
     - low
     - The pins are spread over about 60 um centered on the spine. About 130 nets on each side turn in the plain
       channel, which has about 330 usable vertical tracks.
     - The pin placement's fit check for the scheduler, and global route of the top.
   * - R2-5
     - An accumulation read of A is granted, and the engine then fills both read queues with plain reads of A, all held.
       Neither port accepts the operand read that A's write-back waits for, so the write-back is never sent and the
       store stops. No rule of the engine kept it out of this state.
     - high
     - The interface now requires the engine to keep at most 7 reads outstanding on each read port to addresses whose
       accumulation write-back it has not sent, so one slot of each queue always takes an operand read.
     - The pipeline model's drain check with that rule, and its counterexample without it (the sequence
       ``held_reads_fill_ports``).
   * - R2-6
     - The SRAM clock pins were to lead their bank registers by about 60 ps so that the SRAM's 55 ps input hold needs no
       delay cells. The SRAMs' own clock tree is mostly wire, which does not speed up at FF as the registers' buffered
       tree does, so the routed quadrant shows a lead of 41 ps at SS and only 7 ps at FF, where hold binds.
     - medium
     - The SRAMs get a shallow tree of their own (one buffer for the SRAMs facing each channel, a root between them) on
       the register tree's earliest tap. In run 009 a buffer delayed the register branch behind that tap, and the lead
       of about 50 ps at FF grew to about 100 ps at SS, which took the skew across the hierarchy to 129.8 ps and the
       read registers' hold. The lead is now set at SS, at most 58 ps inside the 100 ps skew limit, by the root's
       strength with no delay on the register branch, and one delay cell at each SRAM input covers what it leaves of
       the inputs' hold at FF. Skew with the SRAM clock pins is 78.2 ps, and the read registers need no hold cells.
     - Run 009: ``make hold-cells`` on the routed layouts, and sign-off's hold slack at SS and FF. Run 012: the
       clock tree check across the hierarchy and ``make hold-cells`` on the release layouts.
   * - R3-1
     - Final revision. The forward flag is the write match registered at acceptance, so a read granted after its write
       has left the queue and the entry has been refilled would take the new write's data (one case with a full queue,
       one with a held read released by its write-back).
     - high
     - None needed in the RTL as built: a read is forwarded only while its matching write is still queued, and a held
       read is never forwarded. The interface states both.
     - ``+test=forwarding`` replays both cases with the intended grant order checked in the trace, on both revisions,
       and returns the older write's and the write-back's data.
   * - R3-2
     - Final revision. A freed write-queue entry that a forwarded read still needs is loaded with the next write while
       that write waits at the port with ready low.
     - high
     - None needed: an entry is not refilled while a forwarded read still needs it, and ready stays low for the next
       entry in the ring (interface, final revision).
     - ``+test=forwarding``: full queue, a different write held valid at the port, the forwarded read returns its
       write's data.
   * - R3-3
     - Final revision. A forwarded accumulation read reserves its address while an older write of that address is still
       queued, and that write, not the write-back, could retire the reservation.
     - medium
     - None needed: the reservation is retired only by the write-back's grant, as in the base.
     - ``+test=forwarding``: a held read of the address stays held past the older write and returns the write-back's
       data, with the older write plain and with it an earlier write-back.
   * - R3-4
     - The plan's final revision named no ordering model for the bypass.
     - medium
     - Both ordering models gained the final revision (doc/ordering_model.rst).
     - ``make model``: the final revision's runs and their broken-rule runs.
   * - R3-5
     - The ECO's scan stitching was unstated; appending the 62 new flip-flops to the nearest chain could pass 400.
     - low
     - The flow stitches the scheduler's chains again after the clock tree, equal in length (about 358 at most).
     - The floorplan and scan check and the scan shift simulation on the final revision's layout (not run yet).
   * - R3-6
     - The plan gave the final revision's cell and flip-flop counts and utilization several times, with different
       figures.
     - low
     - The plan now gives the measured counts once and holds the 58% target on the final netlist, placed and routed.
     - The utilization check on the final revision's layout (not run yet).
   * - R3-7
     - The citation of the incremental placement dissertation gave no title.
     - low
     - None: the reference is cited by its subject and chapter, as the project cites documents.
     - none

Review of the write error change
--------------------------------

The write error change of release 1.3 was reviewed from the specification change and the plan alone, by reading the
RTL patch and the edits against the routed netlists. The review drove a model of its own, written from the
specification, over eight seeds of 200,000 cycles against the changed RTL (no errors, and 32,167 against release 1.2's
RTL), and compared the changed netlist's next-state logic of the three changed registers with the RTL over 200,000
random inputs (no mismatch). Rows R4-1 to R4-7 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - Chain 60 of the changed tops holds 56 flip-flops, with the spare flip-flop between ``s_axil_rdata[7]`` and
       ``clear``, and its inversion parity changes. A pattern shifted with release 1.2's chain list comes out of
       ``scan_out[60]`` one cycle late and inverted, and the integration notes still give 55 flip-flops.
     - high
     - The changed tops' chain lists give chain 60 at 56 flip-flops with parity 0 (``eco/eco1/scan_chains.edits``,
       ``make eco1-chains``), and the integration notes give chain 60 of each release. Closed. In release 1.4 the flag
       follows ``s_axil_rdata[0]``, the first register from ``s_axil_rdata[7]`` on whose scan output lies on M1 to M4,
       with chain 60 again at 56 and parity 0 (run 016).
     - The scan shift simulation through every chain of both changed netlists against those lists, and the four-state
       check on the changed RTL and routed netlists, in ``make own-checks-eco1`` and ``own-checks-final-eco1`` (run
       015).
   * - R4-2
     - The spare flip-flop's clock is a branch of about 20 um on M2 to M4 from the nearest sink of the register file's
       ``clk_axi`` leaf, with the default wire rule, and no tree repair follows. Its own output and the reset
       synchronizer reach its data input in short paths, so a late clock costs hold at FF.
     - medium
     - None in the layout. The flag is the latest ``clk_axi`` sink (464.5 ps at SS, against 462.9 ps before), and its
       hold paths at FF hold +31.0 ps (scan input from ``s_axil_rdata[7]``), +37.5 ps (its output into ``clear``'s scan
       input), +63.7 ps (its own output) and +100.2 ps (reset synchronizer). Closed. On the rebuilt tops of release
       1.4 the flag is a ``clk_axi`` sink at 448.0 ps, and its holds at FF are +41.8 ps (scan input from
       ``s_axil_rdata[0]``), +58.4 ps (its output into ``s_axil_rdata[28]``'s scan input), +82.6 ps (its own output)
       and +98.0 ps (reset synchronizer), run 016.
     - ``make new-paths`` on sign-off's extraction in both modes, the skew check with the new sink, and sign-off
       timing of ``ukiah_ls_eco1`` and ``ukiah_ls_final_eco1`` (hold +14.1 ps at FF, as in release 1.2), run 015.
   * - R4-3
     - The route check finds a wire loop on group 8's low tie, which the finish stage lists and does not count.
     - low
     - Listed in the finish log and the run record. A loop between two points of one constant carries no signal.
     - The finish stage's ``wiring_tie_loop`` line; sign-off's DRC and LVS of both changed tops pass (run 015).
   * - R4-4
     - The edits' comment gave the read index bits 1 and 0 swapped. Edits made from the comment would show the bit on
       ``CTRL`` reads instead of ``STATUS``. The gates themselves select index 2.
     - low
     - Comment corrected.
     - The bench's ``write_map`` test reads every register, ``CTRL`` and ``STATUS`` included, after each refused write
       with the bit set, on RTL and in gatesim on the synthesized and changed netlists of both revisions.
   * - R4-5
     - Four old cells of the write address compare and of read data bit 2 keep their inputs but drive nothing.
     - low
     - None: a metal-only change cannot remove cells. They add load to the address inputs and to read data bit 2's
       old next value.
     - equiv and rtl of both changed tops pass with the cells in place.
   * - R4-6
     - The specification said the bit is 0 "from the first edge at which the register file is in reset". A refused
       write performed at the edge at which the reset rises leaves the bit at 1 for one cycle, which no port shows,
       since ready and valid are forced low by the pin.
     - low
     - Wording changed to the first edge that takes the reset.
     - ``write_error_resets``: an AXI4-Lite reset at ten offsets around a refused write always leaves 0.
   * - R4-7
     - The two comments of the RTL patch are full sentences with a colon and a semicolon, where the team writes lower
       case labels.
     - low
     - Left as they are, since the runs of record were made with this patch; the next change of the patch takes it.
     - None needed.

Mutant survivors
----------------

The sign-off mutant draw of each configuration leaves a few mutants that no bench run catches. Each is answered
below, either by the test that now catches it or by the reason that it changes no port. Where a reason is given, the
change was also made in a copy of the RTL and every bench run of the configuration was repeated, and the port values
were the same from the first reset on. The ``_final`` configurations draw the same places in the scheduler and the top,
with the write queue's lines as in the final revision's copy.

The figures below are from ``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants`` of each
configuration with the default draw. A mutant that a proof shows to change no output, or that the rule for a RAM's idle
pins sets aside, is replaced by another draw and is not counted. The bars are 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 56

   * - configuration
     - caught of 30
     - control caught of 20
     - survivors
   * - ``ls_quad``
     - 28
     - 16
     - ``rtl/ls_quad.sv:59`` (banks 2, 3, 4 and 7), ``rtl/ls_bank.sv:61`` (bank 5)
   * - ``ls_sched``
     - 29
     - 19
     - ``rtl/ls_wrq.sv:240``, ``rtl/ls_wrq.sv:256``
   * - ``ls_sched_final``
     - 29
     - 20
     - ``final/rtl/ls_wrq.sv:255``
   * - ``ukiah_ls``
     - 28
     - 19
     - ``rtl/ls_clock_gate.sv:8``, ``rtl/ls_arbiter.sv:175``, ``rtl/ls_spine.sv:153``
   * - ``ukiah_ls_final``
     - 28
     - 19
     - ``rtl/ls_clock_gate.sv:8``, ``final/rtl/ls_arbiter.sv:177``, ``rtl/ls_spine.sv:153``

Every survivor has a reason in the table below. The rows that name a test are mutants that an earlier bench missed and
that the named test now catches.

.. list-table::
   :header-rows: 1
   :widths: 14 20 33 33

   * - configuration
     - place
     - what it changes
     - test or reason
   * - ``ls_sched``, ``ls_sched_final``
     - ``rtl/ls_scoreboard.sv:252``
     - Scoreboard entry 21, taken by read port 0 for an accumulation read that an older open accumulation read of its
       address holds, loses its flag that the older read is still unmatched. The next write-back of the address matches
       both entries, and the following one finds no entry and counts in ``WB_ERRORS``.
     - ``+test=ordering``, step ``chain_sweep``: the second accumulation read of an address takes every entry from
       each port (but entry 31 from port 0 and entry 0 from port 1, which ready keeps from them). Either a write-back
       of another address is matched while it waits, or it is accepted at the edge of the first write-back.
   * - ``ls_sched``, ``ls_sched_final``
     - ``rtl/ls_scoreboard.sv:256``
     - Every write-back match clears entry 14's flag that its older accumulation read is unmatched, so a write-back of
       another address lets the next write-back of its own address match two entries.
     - ``+test=ordering``, step ``chain_sweep``, as for line 252.
   * - ``ls_sched``, ``ls_sched_final``
     - ``rtl/ls_wrq.sv:123``, ``final/rtl/ls_wrq.sv:138``
     - The write queue is not seen empty in the cycle of its last write's grant, so ``STATUS.BUSY`` stays 1 for one
       cycle after a lone write has left.
     - ``+test=registers``: a lone write is accepted zero, one and two edges after the address handshake of a
       ``STATUS`` read, and ``BUSY`` must read 1 only at one edge.
   * - ``ls_sched``, ``ls_sched_final``
     - ``rtl/ls_wrq.sv:240``, ``final/rtl/ls_wrq.sv:255``
     - Write-queue slot 4 no longer loads its data register in reset.
     - No port. The slot's data is read as the head or as a forwarding source only after a write has been allocated
       to it, which loads it. Before that it can reach the scheduler's issue data register only in reset, while the
       issue valid is low, and no SRAM is written without a write.
   * - ``ls_sched``
     - ``rtl/ls_wrq.sv:256``
     - The head's copy flag is never set, so the issue data register loads the head's data in every cycle in which the
       queue holds a write, not once.
     - No port. The head slot's data cannot change while the slot holds a write, because a full queue accepts no
       write, so every extra load stores the value already held.
   * - ``ukiah_ls``
     - ``rtl/ls_arbiter.sv:143``
     - When port 0's second read is in slot 3 and port 1's first read in slot 5, on one bank, the port 0 read is no
       longer seen as the older, so the younger port 1 read takes the bank first. The random arbitration scenarios
       reach this pair only by chance.
     - ``+test=ordering``, step ``second_place_sweep``: with 0 to 6 held reads below them in each queue, a write keeps
       port 0's first read from its bank while port 0's second read meets a port 1 read of its own bank, younger or
       older, as port 1's first or second read. Every read's return edge is checked against grants in age order.
   * - ``ukiah_ls``, ``ukiah_ls_final``
     - ``rtl/ls_arbiter.sv:175``, ``final/rtl/ls_arbiter.sv:177``
     - The third grant round counts the write as granted whenever it is eligible.
     - No port. The round differs only when the write is eligible and an older granted read of its bank stops it. A
       read that the write would stop is on the same bank and younger than that read, so that read stops it as well
       (by bank, or as the second read of its port), and the last round's grants are unchanged.
   * - ``ukiah_ls``, ``ukiah_ls_final``
     - ``rtl/ls_spine.sv:153``
     - The read port 0 return register of the spine loads in every cycle.
     - No port. The register loads once more after each return and then holds zero, and with no return the merge
       gives zero, so every extra load stores zero over zero.
   * - ``ukiah_ls``, ``ukiah_ls_final``
     - ``rtl/ls_clock_gate.sv:8``, the spine's write-data gate
     - The test enable of the gate is stuck high, so the spine's write-data register loads in every cycle.
     - No port. A quadrant writes the spine's data only with a write valid, which the spine loads at the same edge as
       the data. At other times only a bank's idle write data changes, which its SRAM does not store.
   * - ``ls_quad``
     - ``rtl/ls_quad.sv:59`` (banks 2, 3, 4 and 7), ``rtl/ls_bank.sv:61`` (bank 5)
     - A bank's read-data register also loads in cycles in which no read of that bank is at that stage: always (banks
       3, 4 and 5), for every read on one port (bank 2 on port 1, bank 7 on port 0), or for a port 0 read of bank 0
       (bank 2).
     - No port. An output select loads a bank's read data only at the edge after that bank's own load for the port,
       before any later load can change it. In reset every read gate and output gate is open, so when a reset of the
       minimum length ends, these registers hold the same data as without the change. Only the power changes.
