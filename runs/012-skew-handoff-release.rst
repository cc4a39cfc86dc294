SRAM clock lead inside the skew limit, hand-off constraints that read alone, release 1.1
========================================================================================

Run 012 is ``make signoff`` on a clean checkout of commit 993eb7b with an empty build folder, then ``signoff run
--release`` once for each configuration on the same checkout. The layouts are those of the scratch builds of commit
a5c235f made while the quadrant's clock tree was reworked (same DEF hashes), and the scheduler's base and final layouts
are those of run 011, unchanged.

Skew across the hierarchy
-------------------------

The skew check counts every sink of ``clk`` across the levels, the SRAM clock pins with the registers. Run 011 read
129.8 ps at SS against 100 ps:

.. code-block:: text

   clk: 24061 sinks, earliest u_quad0/g_bank[4].u_bank.u_sram.u_macro/clk 354.8 ps, latest u_sched/u_wrq.g_data[6].slot_data[75]$_DFF_P_/CLK 484.5 ps
     ls_quad       18788 sinks  min   454.4  mean   465.4  max   484.0 ps
     ls_quad_srams    32 sinks  min   354.8  mean   365.3  max   375.5 ps

The SRAMs hung on the register tree's earliest tap, and a clock buffer delayed the register branch behind that tap. Its
strength was chosen for the fewest hold misses at the SRAM inputs and the read registers, and the lead set at FF (49.6
ps) became 103.2 ps at SS, because both trees slow by about the same factor. The lead is now set at SS and spent inside
the skew limit: at most 58 ps, the 100 ps limit less the registers' 30.1 ps spread across the levels in run 011 and a
12 ps margin (derived in the plan). No buffer delays the register branch. The SRAM tree's root takes the strength that
leads by most without passing 58 ps, after it has been legalized, and again on the global routes:

.. code-block:: text

   sram_clock root BUFx10_ASAP7_75t_R tap clkbuf_0_clk/A groups 4 SS banks 259.7 srams 212.2 lead 47.5 FF banks 149.7 srams 130.5 lead 19.1
   sram_clock root BUFx12_ASAP7_75t_R lead SS 57.6 FF 25.9

Every buffer on the register branch overshoots: at the earliest tap with the strongest root the lead was 72.9 ps at
SS, and a buffer behind the tap added 20 to 38 ps more, while the tree's next level comes about 60 ps later. The
placement estimate at first put the root on the leaves' centre, which falls on an SRAM; the legalizer moved it 36 um
into a channel, and the lead it reported was 26 ps too long at FF until it was measured after legalization.

What the lead leaves of the SRAM inputs' hold at FF is covered by one delay cell at each input that needs it, placed at
the SRAM's pin and sized, smallest first, to clear a hold target. With the target at the 10 ps margin, the repair that
followed padded 620 more cells onto endpoints left near the margin. Tries on the global routes of one clock tree, with
the target 4, 8, 11, 14, 18 and 22 ps above the margin, gave 617, 750, 663, 0, 69 and 11 such cells and 52.85%, 52.81%,
52.80%, 52.62%, 52.75% and 52.68% utilization. The target is set 14 ps above the margin (24 ps), one HB1 step at FF.

.. list-table::
   :header-rows: 1

   * - quadrant and hierarchy
     - run 011
     - run 012
   * - SRAM lead at SS, flat, quadrant registers' mean to SRAM pins' mean
     - 100.1 ps
     - 55.7 ps
   * - SRAM lead at FF, the same
     - 46.4 ps
     - 24.9 ps
   * - skew at SS with the SRAM clock pins (limit 100 ps), base and final
     - 129.8 ps, 130.8 ps
     - 79.6 ps, 79.6 ps
   * - skew at SS over the registers alone
     - 30.1 ps
     - 24.5 ps
   * - skew at FF with the SRAM clock pins, and over the registers alone
     - 76.6 ps, 36.0 ps
     - 44.8 ps, 25.2 ps
   * - insertion delay at SS, ``clk`` (limit 595 ps)
     - 484.5 ps
     - 466.8 ps
   * - hold cells at SRAM inputs (delay cells at the pins)
     - 1,149
     - 2,874 (2,101)
   * - hold cells at the read registers (other registers)
     - 2,369
     - 0
   * - hold cells on scan shift paths and at input ports
     - 32 and 28
     - 37 and 7
   * - hold cells in all
     - 3,578
     - 2,918
   * - quadrant utilization placed, routed (52% +- 1)
     - 51.91%, 52.85%
     - 51.91%, 52.80%

.. list-table::
   :header-rows: 1

   * - setup at SS / hold at FF, sign-off
     - run 011
     - run 012
   * - ``ls_quad`` (both revisions)
     - +170.7 / +14.1 ps
     - +170.1 / +18.4 ps
   * - ``ls_sched``
     - +75.3 / +18.6 ps
     - +75.3 / +18.6 ps
   * - ``ukiah_ls``
     - +1.8 / +13.8 ps
     - +2.5 / +13.8 ps
   * - ``ls_sched_final``
     - +65.8 / +13.1 ps
     - +65.8 / +13.1 ps
   * - ``ukiah_ls_final``
     - +5.9 / +13.8 ps
     - +2.5 / +13.8 ps
   * - flat, base (own check, func and shift)
     - +5.4 / +10.2 ps
     - +5.5 / +10.4 ps
   * - flat, final
     - +14.9 / +11.6 ps
     - +3.6 / +12.5 ps

The flat figures of run 012 come from the top's parasitics extracted with the platform's via resistances (see below);
the top's worst setup path is its own in both revisions. Run 012's clock tree figures, from that extraction:

.. code-block:: text

   clk: 24061 sinks, earliest u_quad1/g_bank[5].u_bank.u_sram.u_macro/clk 387.2 ps, latest u_spine.ret_rd1_data[167]$_DFF_P_/CLK 466.8 ps
     ukiah_ls       1011 sinks  min   458.1  mean   462.5  max   466.8 ps
     ls_quad       18788 sinks  min   442.3  mean   451.2  max   466.1 ps
     ls_quad_srams    32 sinks  min   387.2  mean   395.5  max   403.9 ps
     ls_sched       4230 sinks  min   444.3  mean   452.9  max   464.5 ps

The read registers lost all their hold cells: behind the read gates they capture the SRAM's data 196 ps (derated) after
its clock, and with 58 ps of lead their hold at SS has room. Their cells in run 011 had come from the repair's padding
of endpoints that the 103 ps lead had left within a few ps of the margin.

Two changes that serve the same end were left. A tighter spread of the registers would leave more room for the lead,
but it needs the scheduler's and the top's trees built again, and the scheduler's strip is over its utilization already;
the skew is within the limit with 20.4 ps to spare without it. A lead whose delay changes less between the corners would have to come from wire on the register branch rather
than from buffers, at a cost in clock power and slew at every register behind it; it was not tried.

The quadrant's layout serves both tops. The base top was built again on the new quadrant views, and the final top's
ECO applied again on it: 215 cells added, none moved, resized or removed. ``make check-pins`` finds no pin moved,
changed, removed or added (827, 1,671 and 1,073 pins).

Hand-off constraints
--------------------

Each level's hand-off SDC of each mode is now written by ``scripts/handoff_sdc.tcl`` from a timing session on the
copied views, with every port budget resolved to the clock pin of the register nearest the mean clock arrival at SS, TT
and FF, and no call into the sign-off installation. ``make check-handoff-sdc`` reads each file into a fresh OpenSTA
session with the hand-off netlist, SPEF and Liberty only, and holds each level's worst setup and hold to the figures
that the sign-off runs recorded, within 2 ps.

On the run 011 layouts the check first missed sign-off's setup by up to 18.8 ps, because the hand-off SPEF files came
from the router's extraction (6.2% more wire capacitance in the quadrant, the top's clock 16 ps earlier at SS). The
project's own extraction, which the own checks also use for the top, left the vias without resistance and read 28% less
resistance than sign-off's. With the platform's layer and via resistances set first, the quadrant's extraction equals
sign-off's byte for byte but for the date, and the hand-off SPEF is now that extraction. For the same layouts this moved
the own checks' figures at the top: insertion delay 458.7 to 466.8 ps and skew 78.2 to 79.6 ps at SS, flat setup +9.3 to
+5.5 ps.

.. code-block:: text

   | base | ls_quad | ls_quad | +170.4 | +170.1 | +18.7 | +18.4 | pass |
   | base | ls_sched | ls_sched | +75.3 | +75.3 | +18.6 | +18.6 | pass |
   | base | ukiah_ls | ukiah_ls | +3.1 | +2.5 | +13.8 | +13.8 | pass |
   | final | ls_quad | ls_quad | +170.4 | +170.1 | +18.7 | +18.4 | pass |
   | final | ls_sched | ls_sched_final | +66.3 | +65.8 | +13.1 | +13.1 | pass |
   | final | ukiah_ls | ukiah_ls_final | +3.1 | +2.5 | +13.8 | +13.8 | pass |
   handoff timing: PASS

The columns are revision, level, sign-off run, setup, sign-off's setup, hold and sign-off's hold, in ps. The remainder
comes from the one reference register chosen for all three corners. ``make check-handoff-sdc-bad`` sees the check fail on
an SDC that sources a missing file, one that names a missing port, one that leaves an output without a delay, and a
recorded figure moved beyond the tolerance; ``make handoff-bad`` now has 18 broken copies. The kit's clock gates pass
the rising edge through an arc that OpenSTA drops with ``SE`` held at 1, so the sessions read copies of the kit's
sequential Liberty without that condition, as the integration notes tell a chip flow to do.

``make handoff`` wrote 33 views of each revision (522.0 MB base, 549.6 MB final); ``runs/handoff-base.txt`` and
``runs/handoff-final.txt`` are the manifests of this run, unchanged.

Sign-off
--------

``make signoff`` took 84 minutes and exited 2, because the base's own checks fail on the scheduler's utilization, the
one open item. Every sign-off run passed, with ``--record``, and then each configuration's release run, four at most
at once, each into a folder of its own:

.. code-block:: text

   SIGNOFF PASS ls_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ls_sched: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ukiah_ls: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ls_sched_final: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ukiah_ls_final: 30 passed; not applicable: antenna, rebuilt, faults, record

   SIGNOFF PASS ls_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ls_sched: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ukiah_ls: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ls_sched_final: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ukiah_ls_final: 31 passed; not applicable: antenna, rebuilt, faults

``ukiah_ls_final`` passes ``frozen`` with cells_added 215, cells_removed 0, cells_resized 0 and cells_moved 0 (370 nets
routed again). The own checks of the base pass but for the scheduler's utilization, and those of the final revision all
pass: scan shift through every chain, the four-state reset, idle ratio 12.62% and 12.85%, flat timing, skew, SLVT share,
the scheduler's 57.68% in the final revision, and the drop.

Static drop
-----------

For the same layouts run 009's record gave 0.55% at the worst level and 0.91% summed, and run 011's 0.90% and 1.36%.
Rebuilt from the run 008 commit, the run 008 layouts give exactly 0.55% (quadrant VSS, 3.85 mV) and 0.91% (``u_quad1``
VDD), and the run 009 layouts give 0.90% and 1.36%. On the run 009 layouts the quadrant's worst drop lies at the end of
the row that holds ``sram_clock_leaf_0``, and it stays at 6.09 mV with the idle window's activity. Run 009 therefore
reported results that run 008 had left in the check's folder, and run 011's figures were right. The drop rules reused
any result newer than its copied layout, read the partitions' views for the top where the flow leaves them, and kept the
last report when a run stopped early; with the run 008 results placed after copies of later layouts, they ran no
analysis and reported 0.55% and 0.91% with PASS. The route by which the results stayed in place in run 009 was not
recovered, since that build folder is gone.

Every ``make check-ir`` now removes the last report and results, copies the layouts, the activity and the partitions'
views into its own folder, fails on a view older than its layout, computes every level again and lists the sha256 of
its inputs in its report. Each case deletes its voltage file before the analysis and fails when none is written.

.. list-table::
   :header-rows: 1

   * - run
     - layouts
     - worst level
     - summed
   * - run 009 record
     - run 009
     - 0.55%
     - 0.91%
   * - run 008 layouts rebuilt
     - run 008
     - 0.55%
     - 0.91%
   * - run 011 record, and a fresh check
     - run 009
     - 0.90%
     - 1.36%
   * - fixed check, two runs on one layout
     - run 012
     - 0.65%
     - 1.11%
   * - run 012, base and final
     - run 012
     - 0.65%, 0.64%
     - 1.11%, 1.11%

Testbench
---------

The scheduler's draws kept the scoreboard's holder match (``ls_scoreboard.sv:252`` and ``:256``) and the write queue's
``empty_next`` (``ls_wrq.sv:123``). ``+test=ordering`` now puts a held second accumulation read into every scoreboard
entry from each port, with the write-back matched before or at the same edge, and sets port 0's second read against
port 1's reads of its bank in each age order and slot pair; ``+test=registers`` checks ``STATUS.BUSY`` at 0, 1 and 2
edges after a lone write. The check of ready after a write-back had assumed that the write-back always leaves one edge
after acceptance, and failed ``+test=ordering`` at seeds 2 and 3 and ``make bench-16``; it now follows the grant order of
the specification, and the reservation test places reads on and off the write-back's bank. Every survivor left changes
nothing at a port, with its place and reason in the design review.

.. list-table::
   :header-rows: 1

   * - draw, caught of 30 and control of 20
     - run 011
     - run 012
   * - ``ls_quad``
     - 28, 16
     - 28, 16
   * - ``ls_sched``
     - 28, 17
     - 29, 19
   * - ``ls_sched_final``
     - 28, 18
     - 29, 20
   * - ``ukiah_ls``
     - 28, 19
     - 28, 19
   * - ``ukiah_ls_final``
     - 28, 19
     - 28, 19

Base scheduler utilization
--------------------------

The scheduler's tree was not changed by this work, so its routed utilization stays 50.17% against 49% +- 1. The tree of
smaller buffers of run 011 (50.06%) was not landed, because it leaves the strip outside its tolerance and would change
both signed-off scheduler layouts for 0.11 points. A tree that aims its clock slew at the library's limit rather than
at 0.6 of it (the tree builder's load ratio at 1.0) routed the base scheduler at 49.80% in a scratch run, with setup
+40.9 ps and hold +20.7 ps at FF (flow figures) and a worst clock slew of 57.7 ps at SS. The final scheduler uses the
same scripts, and with that setting it routed at 56.96%, under its own 57% floor, with setup -75.8 ps at SS, so the
setting was not landed either.

Not checked
-----------

The SRAM's view is typical only, so every path through an SRAM, the power and the drop are estimates. The delay cells'
padding figures are from one clock tree at global route, not from routed layouts at each target.
