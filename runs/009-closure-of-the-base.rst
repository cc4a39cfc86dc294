Closure of the base revision
============================

The hold repair of run 008 was broken down by the endpoint that each delay cell serves, each class was fixed at its
cause, and every level was rebuilt from its floorplan and judged again in full (``signoff run signoff/NAME.toml
--record``, one level at a time). Layout scripts at ed41e4f with the top's setup margin of this record, RTL frozen at
3588e8b. All three levels give SIGNOFF PASS.

Hold cells by class
-------------------

``make hold-cells`` classifies every hold-repair cell of a routed layout by the endpoint that its chain feeds. Before is
run 008, after is this run.

.. list-table::
   :header-rows: 1

   * - class
     - ``ls_quad`` before
     - after
     - ``ls_sched`` before
     - after
     - ``ukiah_ls`` before
     - after
   * - SRAM inputs
     - 3,488
     - 1,149
     - 0
     - 0
     - 0
     - 0
   * - scan shift paths
     - 635
     - 32
     - 1,654
     - 33
     - 304
     - 7
   * - partition input ports
     - 377
     - 28
     - 806
     - 0
     - 30
     - 588
   * - write-queue slots (counted under input ports when fed by one)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - output ports
     - 0
     - 0
     - 0
     - 0
     - 138
     - 583
   * - other registers
     - 1
     - 2,369
     - 4
     - 0
     - 67
     - 591
   * - total
     - 4,501
     - 3,578
     - 2,464
     - 33
     - 539
     - 1,769

Causes and fixes
----------------

SRAM inputs (review R2-6). The SRAMs hung on a generated tree of four levels (140 ps) and led their bank registers by
only 7 ps at FF. They now have a tree of their own, one buffer for the SRAMs facing each logic channel and a root
between them, on the register tree's earliest tap, and one buffer delays the register branch behind that tap. The SRAM's
access time (218 ps, one view) does not scale with the corner while the tree does, so a lead long enough for the input
hold at FF (about 50 to 66 ps) grows to 103 to 128 ps at SS, where it takes the hold of the read registers behind the
per-bank read gates. No lead served both corners with room, so the strengths of the delay and the root are chosen for the
fewest SRAM inputs and read registers under the margin, at the clock tree and again on the global routes. This run chose
a lead of 49.6 ps at FF and 103.2 ps at SS at the tree. The SRAM inputs fell by two thirds, and the read registers
(counted under other registers, 2,369) took most of the rest. The estimate on the global routes reported no endpoint under
the margin for the chosen strengths, while the repair that followed found them, so the choice does not yet predict the
routed hold well. That is the quadrant's remaining weakness, and its utilization stays within its tolerance.

Scan shift paths. The chains are stitched again after the clock tree, leaf by leaf, the leaves in strips across the port
edge and cut into equal chains. Leaf crossings fell from 1,532 to 191 in the quadrant and from 2,801 to 169 in the
scheduler. The first version reconnected the cell after a chain's old tail, which on three quadrant bits also drove a
functional output, and the quadrant's gate-level simulation failed on the final netlist; it now moves only the scan
branch.

Partition input ports. Each partition's minimum input delays are budgets of the project's own. The flat hold session of
run 008 (``make hold-budget``) gave the earliest arrival at each partition input at FF: 40.3 ps after the quadrant's mean
clock arrival at its spine inputs, so the quadrant takes 30 ps; on this run's layouts the earliest is 43.4 ps. The
scheduler's request inputs came 8.5 ps before its mean, straight from the top's ports (locked minimum 0), and its
write-queue slots and response registers are clocked behind clock gates. The scheduler was given 60 ps on requests,
merge data and reset, to be delivered by the top's own delay cells, and the top now repairs hold on nets into partitions.
The flat session of this run does not bear that out: the requests reach the scheduler as early as 13.2 ps before its mean
clock arrival and the merge data at 28.8 ps, while hold holds across every boundary (flat hold at FF +10.2 ps, and 0.0
ps worse flat than alone in the quadrant, 7.4 ps in the scheduler, for endpoints within 30 ps of the margin). The
scheduler's minimum input budgets are therefore not yet derived from the arrival. Set from this table with the 10 ps
margin they would be -23 ps on requests and 19 ps on merge data, which brings back hold cells at the write-queue slots
and costs utilization that the scheduler does not have. This stays open. The top's 588 input-port cells are partly on
these nets.

Hold margin. The 10 ps margin stays. Endpoints within 30 ps of the margin were at most 2.7 ps (run 008) and 7.4 ps (this
run) worse flat than in the scheduler alone and never worse in the quadrant, and the flow's last hold figure was 0.6 ps
(quadrant) and 2.1 ps (scheduler) above sign-off's.

Class 3
-------

* Two quadrant inputs lost their port buffers to repair at placement, and sign-off's ``electrical`` check failed on them.
  Every port net now keeps its buffer as its only load.
* Delay cells placed away from their loads broke the slew limit (0.36 ns against 0.32 ns) on 29 read-register pins at
  SS. Slew is repaired after hold at global and detailed routing, and hold checked again.
* The top's scan inputs cross the die to the far quadrants in mission mode too, and sign-off found three of them 14 ps
  short at SS. The top repairs setup with 20 ps in hand.
* The scheduler's routed utilization came to 50.16% to 50.17% in the last runs against 49% +- 1 (placed 48.75%). Its
  hold cells are down to 33; the rest is the clock tree and setup repair's upsizing after it (about 1,100 cells sized
  up). A 15 ps skew limit on its tree and repair of failing paths alone each took about 0.1 point, not enough. This is
  listed in signoff/pending.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS
     - hold FF
     - placed, routed utilization
     - cells synthesized, placed, routed
   * - ``ls_quad``
     - SIGNOFF PASS
     - +170.7 ps
     - +14.1 ps
     - 51.91%, 52.85% (52% +- 1)
     - 9,630, 12,220, 16,102 (and 8 SRAMs)
   * - ``ls_sched``
     - SIGNOFF PASS
     - +75.3 ps
     - +18.6 ps
     - 48.75%, 50.17% (49% +- 1)
     - 14,978, 17,923, 18,169
   * - ``ukiah_ls``
     - SIGNOFF PASS
     - +1.8 ps
     - +13.8 ps
     - 82.21% with the partitions as blocks
     - 3,753, 8,199, 13,588

The quadrant's own testbench now drives its mutant check: 28 of 30 and 16 of 20 at its own draw (22 of 30 before). The
top's levels check passes on the quadrant's and the scheduler's runs. Top DRC ran on 315 of 1,575 windows with no marker
beyond the stock rules.

Grant loop
----------

``make arbiter-loop`` times the scheduler's grant loop on the routed layout at SS with extracted parasitics. On this
run's scheduler it has 69.1 ps of slack (55.7 ps on the first build of the run), against the 200 ps the plan kept for the
final revision's compares::

    Startpoint: u_rdq1.held[1]$_DFFE_PP_
    Endpoint: u_sb.valid[25]$_DFF_P_
      238.9  clock network delay (propagated)
     1316.3  data arrival time
      201.5  clock network delay (propagated, capture)
     1385.4  data required time
       69.1  slack (MET)

The path runs from a read's held bit through the window, the four grant rounds and the grant into the scoreboard, about
24 cells, and the capturing register is clocked 37 ps before the launching one. The final revision adds no compare to
the loop (its forwarding decision uses the registered match), so the final drop needs its own placed and routed loop
timing rather than the 200 ps of room.

Own checks
----------

``make own-checks`` on the same layouts: flat timing PASS (setup +5.4 ps at SS, hold +10.2 ps at FF, func and shift),
four-state reset PASS, idle ratio 12.62% PASS, SLVT at most 10.10% PASS, stated-mix drop 0.55% worst level and 0.91%
summed PASS, scan shift of every chain PASS (after the restitch wrote its own chain record; the first try failed on the
stale record of the first stitching), utilization FAIL (scheduler 50.17%), clock tree FAIL: insertion 484.5 ps (clk) and
472.1 ps (clk_axi) against 595 and 714, but skew 129.8 ps at SS against 100, because the check counts the SRAM clock pins,
which lead their banks by design; the registers of every level lie within 30.1 ps. Both failures are in signoff/pending.

Release
-------

``signoff run signoff/NAME.toml --release`` gives SIGNOFF PASS at ``ls_sched``, ``ls_quad`` and ``ukiah_ls``.
