Release 1.4: the base scheduler within its utilization
=======================================================

Run 016 is ``make -j2 signoff`` on a clean checkout of commit f6c0e35 with an empty build folder, then ``signoff run
--release`` on each of the seven configurations on that checkout, each as soon as its ``--record`` run had ended. A
first start on 50c1c1d was stopped in its first minutes, because the hand-off manifests of the changed tops still
named release 1.2's partitions; f6c0e35 changes that text alone. The RTL is unchanged. The base scheduler's tree and
its setup repair after the tree changed, so the base scheduler, both tops and both changed tops were rebuilt, and the
write error change was applied again by make to the rebuilt tops. The quadrant and the final scheduler came out byte
for byte as in release 1.3.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff`` (``--record``)
     - ``signoff run --release``
     - setup SS / hold FF (ps)
     - release 1.3 (run 015)
   * - ``ls_quad`` (every revision)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +184.9 / +18.0
     - +184.9 / +18.0
   * - ``ls_sched``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +70.4 / +16.1
     - +56.3 / +20.3
   * - ``ls_sched_final``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +59.4 / +13.6
     - +59.4 / +13.6
   * - ``ukiah_ls`` (base top without the change)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +28.1 / +13.6
     - +23.1 / +14.1
   * - ``ukiah_ls_final`` (final top without the change)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +28.1 / +13.6
     - +26.8 / +14.1
   * - ``ukiah_ls_eco1`` (base top, shipped)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +28.1 / +13.6
     - +23.1 / +14.1
   * - ``ukiah_ls_final_eco1`` (final top, shipped)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +28.1 / +13.6
     - +26.8 / +14.1

Every ``--record`` run passed every check that applies, DRC and LVS among them, and the changed tops pass frozen,
equivalence with the resynthesized patched RTL, bench, gatesim, coverage (100% of lines and branches) and mutants (30
of 30, 20 of 20). The ``--release`` runs of the partitions and of ``ukiah_ls`` started as soon as their ``--record``
runs ended, beside the rest of ``make signoff``, so its 146 minutes (exit 0) include their load. Sign-off's lines of
the changed tops:

.. code-block:: text

   SIGNOFF PASS ukiah_ls_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS ukiah_ls_final_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS ukiah_ls_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ukiah_ls_final_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The last two lines are the ``--release`` runs.

The hand-off SDC files read alone give sign-off's worst slack within 0.9 ps (``make check-handoff-sdc``), and
``make check-pins-release check-pins-eco1`` finds 0 pins moved, changed, added or removed at every level, against
release 1.1 and between the revisions.

Where the area went
-------------------

The scheduler's strip is fixed by the outline (core 5,916.91 um2), so one point of utilization is 59.2 um2. The table
is ``make area-table`` on the routed base scheduler of run 015 and of this run, with the final scheduler beside it.
Each cell falls in one class by its name and its place in the netlist after the scan swap. Synthesized cells count at
their size after the swap, and what repair did to their size counts apart as resizing. The placed columns are after
placement and its repair (stage 6), the routed ones after routing. Areas are in um2, with points of the core in
brackets.

.. list-table::
   :header-rows: 1

   * - class
     - base 1.3 placed
     - base 1.3 routed
     - base 1.4 placed
     - base 1.4 routed
     - final placed
     - final routed
   * - registers and clock gates
     - 1,544.50 (26.10)
     - 1,544.50 (26.10)
     - 1,544.50 (26.10)
     - 1,544.50 (26.10)
     - 1,567.06 (26.48)
     - 1,567.06 (26.48)
   * - synthesized logic
     - 1,036.90 (17.52)
     - 1,007.41 (17.03)
     - 1,036.90 (17.52)
     - 1,031.51 (17.43)
     - 1,370.53 (23.16)
     - 1,353.67 (22.88)
   * - resizing against the synthesized size
     - 9.32 (0.16)
     - 16.97 (0.29)
     - 9.32 (0.16)
     - 9.20 (0.16)
     - 13.21 (0.22)
     - 21.53 (0.36)
   * - setup repair's buffers and rebuilt logic
     - 77.16 (1.30)
     - 119.99 (2.03)
     - 77.16 (1.30)
     - 75.77 (1.28)
     - 106.97 (1.81)
     - 126.19 (2.13)
   * - design repair: port buffers
     - 106.38 (1.80)
     - 107.03 (1.81)
     - 106.38 (1.80)
     - 105.82 (1.79)
     - 104.82 (1.77)
     - 105.14 (1.78)
   * - design repair: slew and load buffers
     - 0.51 (0.01)
     - 9.07 (0.15)
     - 0.51 (0.01)
     - 7.77 (0.13)
     - 4.27 (0.07)
     - 13.50 (0.23)
   * - design repair: scan-enable tree
     - 21.68 (0.37)
     - 20.79 (0.35)
     - 21.68 (0.37)
     - 20.94 (0.35)
     - 20.86 (0.35)
     - 20.24 (0.34)
   * - clock tree
     - 0
     - 61.44 (1.04)
     - 0
     - 47.71 (0.81)
     - 0
     - 55.68 (0.94)
   * - hold cells
     - 1.17 (0.02)
     - 5.54 (0.09)
     - 1.17 (0.02)
     - 8.79 (0.15)
     - 3.62 (0.06)
     - 28.71 (0.49)
   * - spares
     - 21.42 (0.36)
     - 21.42 (0.36)
     - 21.42 (0.36)
     - 21.42 (0.36)
     - 21.42 (0.36)
     - 21.42 (0.36)
   * - taps
     - 63.45 (1.07)
     - 63.45 (1.07)
     - 63.45 (1.07)
     - 63.45 (1.07)
     - 63.45 (1.07)
     - 63.45 (1.07)
   * - total, utilization
     - 2,882.48, 48.72%
     - 2,977.62, 50.32%
     - 2,882.48, 48.72%
     - 2,936.88, 49.64%
     - 3,276.21, 55.37%
     - 3,376.58, 57.07%

In release 1.3 the base placed at 48.72% and gained 95.1 um2 (1.6 points) after it. The tree took 61.4 um2. Setup
repair after the tree added 42.8 um2 of buffers and rebuilt logic, took 29.5 um2 of synthesized cells out, and grew
the rest by 7.7 um2, 21 um2 net. Slew repair after the tree added 8.6 um2 and hold repair 4.4 um2. Setup repair at
placement already gives area back (2.4% of the cell area in the base, 2.1% in the final scheduler), and the placed
strip had 0.72 points of room under its 50% bound, so the recovery had to come out of the tree and the repairs after
it. Release 1.4 routes the base at 49.64%: the tree is 13.7 um2 smaller, and setup repair after the tree now takes
as much area out as it puts in (75.8 um2 of its own cells against 77.2 at placement, resizing 9.2 um2 against 9.3).
The final scheduler's columns are those of release 1.3, and its layout did not change.

Why the recovery of run 011 was taken back
------------------------------------------

Run 011 tried area recovery on the routed base scheduler, on extracted wires (``repair_timing -recover_power`` at 30%
and 100% of the paths). Each time the resizer found 1.0% to 1.2% less cell area and took it back, because the smaller
cells left setup below the margin that the call gave it. With a setup margin of 20 ps the worst slack fell to
+18.9 ps (TNS -1.1 ps under that margin), and with a margin of 0 to -1.2 ps. The routed scheduler then had +51.9 ps in
the flow, but recovery on fixed wires has only sizing to work with, and the cells that it shrank lay on the paths near
the margin. The recovery of this release runs inside setup repair after the tree and at global route, before the
wires are fixed: the repair gives back only slack beyond its margin and its own allowance for the wires to come, and
the repairs after it can still size and buffer.

Trials
------

Each idea was judged from run 015's placed base scheduler, or from its stitched one for the three trials that change
placement, through global route, in scratch folders. Figures are the flow's own (global-route estimate, setup SS
with ``scan_en`` low, hold FF).

.. list-table::
   :header-rows: 1

   * - trial
     - placed
     - global route
     - setup SS (ps)
     - hold FF (ps)
     - tree (um2)
   * - release 1.3 flow
     - 48.72%
     - 50.31%
     - +21.9
     - +20.0
     - 61.4
   * - tree slew aim at the libraries' pace (ratio 1.0)
     - 48.72%
     - 50.14%
     - +29.6
     - +19.2
     - 47.7
   * - threshold voltage first in setup repair after the tree
     - 48.72%
     - 50.43%
     - +22.7
     - +19.1
     - 61.4
   * - both
     - 48.72%
     - 50.06%
     - +28.9
     - +16.4
     - 47.7
   * - tree, and area recovery in setup repair at placement
     - 48.86%
     - 50.13%
     - +23.9
     - +17.3
     - 43.3
   * - both, and area recovery in setup repair at placement
     - 48.86%
     - 50.22%
     - +24.4
     - +13.6
     - 43.3
   * - tree, and area recovery at placement and after the tree
     - 48.86%
     - 49.98%
     - +28.6
     - +15.9
     - 43.3
   * - tree, and area recovery after the tree
     - 48.72%
     - 49.72%
     - +18.3
     - +17.5
     - 47.7
   * - tree, threshold voltage first and area recovery after the tree (landed)
     - 48.72%
     - 49.60%
     - +25.8
     - +16.8
     - 47.7
   * - as landed, ``repair_timing -recover_power 100`` after setup repair for the recovery
     - 48.72%
     - 49.62%
     - +18.7
     - +16.4
     - 47.7
   * - as landed, ``set_max_transition -clock_path`` of 62.5 ps for the slew aim
     - 48.72%
     - 49.71%
     - +24.1
     - +13.7
     - 50.6

Recovery at placement raised the placed area (48.86%), because the repair spent the slack on power, and it was not
kept. A tree aimed at 1.5 times the libraries' pace arrived at 298 ps against the scheduler's 250 ps target and
stopped the stage. The threshold voltage pass alone grew the area, since the repair after it still sized the cells
that the pass had not mended, but with recovery it took another 0.12 points out. The landed flow routed at 49.64%,
the recovery by ``-recover_power`` at 49.65% with setup 15 ps worse. Area-oriented mapping in synthesis was not tried,
because the figures above met the aim without a new netlist and its proof.

The final scheduler keeps release 1.3's tree and repair. With the base's tree it routed at 56.96%, under its floor,
and missed setup by 75.8 ps (run 012). The settings depend on the revision, and its layout, views and GDS in this run
are byte for byte those of run 015.

Utilization
-----------

The own utilization check of both revisions in this run (``make own-checks``, ``own-checks-final``):

.. code-block:: text

   | level | core (um2) | cells (um2) | taps (um2) | macros (um2) | utilization | target |
   | ls_sched | 5916.9 | 2873.4 | 63.5 | 0.0 | 49.64% | 49% +- 1 |
   utilization: PASS
   | level | core (um2) | cells (um2) | taps (um2) | macros (um2) | utilization | target |
   | ls_sched | 5916.9 | 3313.1 | 63.5 | 0.0 | 57.07% | 58% +- 1 |
   utilization: PASS

The first is the base (49.64%, 0.36 points under the bound and 0.14 over the aim of 49.5%), the second the final
scheduler. The placed base is 48.72%, as in release 1.3, since no setting before the tree changed. The changed tops'
own checks give the same lines. ``check-utilization`` is taken out of ``signoff/pending``, its last row, and the file is removed.

The rebuilt tops
----------------

The base top reads the scheduler's views, so its placement, tree and repair changed, and the final top, which is the
base top's layout with the final scheduler, changed with it. The generated names of the write error change's edits
(the flag's scan enable and clock leaf, the compare's hold buffer, the inverted read data and 20 rerouted neighbours)
belong to release 1.3's top, and on the rebuilt top four of them named other objects. The edits now find them by
query: the loads of a net, the scan input after a register, the net on a pin, and the ``clk_axi`` leaf nearest the
spare flip-flop. On release 1.3's top the queries give release 1.3's objects, but for the scan enable, now that of the
flag's predecessor.

On the rebuilt top, s_axil_rdata[7]'s scan output net reaches M5, which the change holds, so the flag follows the
first register after it along chain 60 whose scan output lies on M1 to M4 (``s_axil_rdata[0]``, four registers on).
A first attempt took s_axil_rdata[7] and rerouted that net and two neighbours wired to M6, and a scratch sign-off run
before this run failed the frozen check on their vias (``layer/V4: 3 changes``); the change now holds every net wired above M4 and stops if one
must lose a pin. The neighbours to reroute are no longer listed by hand. Make routes the change, checks the whole
layout and reroutes the nets that a check names, and a branch in a violation starts from the next nearest old pin,
round by round, up to eight rounds. Both tops routed clean in the fourth round:

.. code-block:: text

   eco1 round 1, neighbours rerouted: 0
   eco_neighbours: 1 violations, 0 nets added: ; branches moved to the next old pin: _01048_
   eco1 round 2, neighbours rerouted: 0
   eco_neighbours: 4 violations, 0 nets added: ; branches moved to the next old pin: _01048_
   eco1 round 3, neighbours rerouted: 0
   eco_neighbours: 3 violations, 4 nets added: _01053_ _03427_ _06033_ net5563
   eco1 round 4, neighbours rerouted: 4

Sign-off's frozen check passes on both changed tops: base layers, pins, outline and V4 to M9 unchanged, with
``cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=35``. The one added cell is
``spare_g09_tiehi0`` gaining its first connection, as in run 015. The masks that differ from the unchanged top's GDS,
the same on both tops (``make eco1-masks``), are M1 37 shapes, V1 260, M2 1,030, V2 355, M3 599, V3 52 and M4 74. The
flag is a ``clk_axi`` sink at 448.0 ps at SS, chain 60 holds 56 flip-flops with parity 0, and the shift simulation
passes through all 64 chains of both changed tops (chain 60: walking one after 56 cycles, 0 wrong of 1,576). The spare
check on the changed tops passes with the 12 used spares found connected and the rest as planned (largest distance
82.6 um of 90). The table of new paths is ``runs/016-new-paths.rst``, generated by ``make new-paths``: in mission
mode setup at least +724.1 ps at SS and hold at least +33.1 ps at FF over 23 pairs, and the final top's table is
identical. The flag's own holds are +41.8 ps (scan input from ``s_axil_rdata[0]``), +58.4 ps (its output into
``s_axil_rdata[28]``'s scan input), +82.6 ps (its own output) and +98.0 ps (reset synchronizer).

The final top, the base top's layout with the final scheduler in place, adds 349 cells by its ECO (327 in release 1.3)
and moves or resizes none, and routes 584 nets again (549).

Against release 1.3
-------------------

Every figure of the README's table, release 1.3 (run 015) against this run. Figures of the quadrant and the final
scheduler are unchanged and left out, but where a top reads them.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, base / final
     - release 1.4, base / final
   * - sign-off setup SS, scheduler (ps)
     - +56.3 / +59.4
     - +70.4 / +59.4
   * - sign-off hold FF, scheduler (ps)
     - +20.3 / +13.6
     - +16.1 / +13.6
   * - sign-off setup SS / hold FF, shipped top (ps)
     - +23.1 / +14.1, +26.8 / +14.1
     - +28.1 / +13.6, +28.1 / +13.6
   * - flat setup SS / hold FF, func (ps)
     - +31.0 / +11.5, +31.2 / +13.6
     - +25.6 / +13.6, +22.5 / +13.6
   * - flat setup SS, shift, changed tops (ps)
     - +300.4, +300.4
     - +303.7, +303.7
   * - new paths, setup SS / hold FF (ps)
     - +527.9 / +31.0
     - +724.1 / +33.1
   * - insertion SS, ``clk`` (ps, 595)
     - 478.8 / 495.7
     - 456.6 / 471.5
   * - insertion SS, ``clk_axi`` (ps, 714)
     - 464.5 / 464.5
     - 448.0 / 448.0
   * - skew SS, ``clk`` (ps, 100)
     - 81.5 / 98.4
     - 71.6 / 86.5
   * - skew SS, ``clk_axi`` (ps)
     - 4.8 / 4.8
     - 3.7 / 3.7
   * - idle ratio (15%)
     - 12.64% / 12.85%
     - 12.27% / 12.83%
   * - SLVT share, top / scheduler (32%)
     - 12.06% / 0.40%, 11.78% / 0.57%
     - 10.12% / 2.58%, 9.88% / 0.57%
   * - drop, worst level / summed
     - 0.53% / 1.00%
     - 0.53% / 1.00%
   * - scheduler utilization, placed / routed
     - 48.72% / 50.32%, 55.37% / 57.07%
     - 48.72% / 49.64%, 55.37% / 57.07%
   * - scan chain 60, flops and parity
     - 56, 0
     - 56, 0
   * - spares, largest distance: scheduler / top (um)
     - 26.1 / 82.9, 25.6 / 82.9
     - 25.9 / 82.6, 25.6 / 82.6
   * - spare check on the changed tops
     - not run
     - PASS, 12 used
   * - frozen change: cells added / nets rerouted
     - 1 / 52
     - 1 / 35
   * - masks changed
     - M1 to M4, V1 to V3
     - M1 to M4, V1 to V3
   * - pins against release 1.1, between revisions
     - 0, 0
     - 0, 0
   * - final top ECO: cells added, moved or resized
     - 327, 0
     - 349, 0
   * - hand-off SDC read alone against sign-off
     - within 1.6 ps
     - within 0.9 ps
   * - mutants caught, shipped tops
     - 30 and 20, 30 and 20
     - 30 and 20, 30 and 20
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - workload accesses a cycle, read latency
     - 2.958 / 2.955, 8
     - 2.958 / 2.955, 8

The base scheduler's setup rose by 14.1 ps and its hold fell by 4.2 ps; both tops' insertion fell by about 22 ps with
the scheduler's tree, and the final revision's skew fell from 98.4 ps to 86.5 ps. No target that release 1.3 met is
missed.

Left open
---------

* The base scheduler routes 0.36 points under its bound. A later change of the base has that room, about 21 um2.
* The flag follows ``s_axil_rdata[0]`` in chain 60 on these layouts. The choice follows the routed wires, so a later
  rebuild of the top may move it along the chain; the chain list and the path table show where it stands.
* The change leaves two gates (``_08262_``, ``_08717_``) with loadless outputs and two with reduced fanout (R4-5),
  and one tie loop on group 8 (R4-3), as in release 1.3.
* The trials ran from run 015's placements in scratch folders and were not kept. Their figures are the flow's own.
* The settings of the base and final scheduler differ after the tree. The final scheduler was not tried with the
  base's repair, since its layout met its own tolerance and did not need to change.

Measured after the run
----------------------

After the sign-off runs had ended, ``make hold-budget`` (base, ``build/checks``) and the same target on the final
revision's layouts (``CHECKS=build/checks-final CHECK_BLOCK_DIR=build/pnr-final`` with the final scheduler and top
named) were run on the same checkout of f6c0e35 and its build folder, as was ``make check-pins``. Neither target is
part of ``make signoff``; they refresh figures in the integration notes and the plan. Excerpt of the hold budget
(earliest arrival at FF from the partition's mean clock arrival, ps, base / final):

.. list-table::
   :header-rows: 1

   * - group
     - base
     - final
   * - ``ls_quad`` earliest group, ``rd1_row`` (budget 30)
     - +32.0
     - +32.0
   * - ``ls_sched`` earliest request, ``rd0_req_acc`` / ``rd1_req_addr``
     - -9.2
     - -15.3
   * - ``ls_sched`` merge data, ``ret_rd1_data``
     - +29.8
     - +21.1
   * - ``ls_sched`` write data, ``wr_req_data``
     - -7.2
     - +17.3
   * - flat against block hold inside the partitions
     - flat worse by 0.0
     - flat worse by 0.0

``make check-pins``: 827, 1,671 and 1,073 pins (quadrant, scheduler, top), 0 moved, changed, removed or added, PASS
(``runs/pins-base-final.txt``). The quadrants' earliest input is 9.8 ps nearer its budget than on run 013's layouts;
it remains above it, and the flat hold check covers the boundary.
