# Ukiah-LS

Ukiah-LS is the local store of one compute core of a wafer-scale dataflow processor. It holds 2,048 vectors of
256 bits in 32 single-port SRAM banks and serves two vector reads and one vector write in every cycle of an 800 MHz
core clock, in ASAP7, and of a 900 MHz speed grade on the same layouts. A scheduler partition on the west edge queues
and orders the requests, four quadrant partitions of eight banks each hold the data, and the top carries the spine
between them, the return merge, the AXI4-Lite configuration registers, the conflict counters and the clock-gate
control.

![routed top level](doc/layout/ukiah_ls_routed.png)

The picture is the routed top level of the base, with the scheduler on the west edge, the four quadrants as blocks, the
spine between them and the top's spare-cell groups framed in magenta (`make pictures`, drawn from a build whose routed
layouts equal run 018's byte for byte). The final top is the same layout with 564 cells added (`make
final-pictures`, [doc/layout/ukiah_ls_final_routed.png](doc/layout/ukiah_ls_final_routed.png)). Routed pictures of
the partitions, with their spare groups framed, are in [doc/layout/](doc/layout/).

Release 1.3 added a specification change to the AXI4-Lite register file: a write to a read-only register is answered
with SLVERR, and `STATUS` bit 2 keeps a sticky write error. It is made in the RTL as a second patch in `eco/`, and on
the routed top of each revision in metal alone, from 12 spare cells, with every other wire held. The changed tops are
what a release ships, on the partitions of their revision. Release 1.4 brought the base scheduler within its
utilization. The layouts of the current commit are laid out at 900 MHz, so that one set of layouts signs off at both
speed grades, and the write error change is applied again by make to the rebuilt tops. The picture below is the
register file's corner of the changed base top, with the nets that the change routed in yellow and the spare cells
that it took framed in magenta (`make doc/layout/ukiah_ls_eco1_change.png`, same build).

![write error change](doc/layout/ukiah_ls_eco1_change.png)

## Targets and results

Each figure names the run that made it. Runs are recorded in [runs/](runs/). The RTL is frozen at commit 3588e8b, the
final revision is the patch in `eco/` on it, and the write error change is the second patch there. Shift mode times
`scan_en` as an input since commit 12d6bd9. Run 019 rebuilt every layout from an empty build folder on a clean clone
of that commit, byte for byte run 018's, and signed off every configuration on the checkout of commit 01dbc59 (the
four 800 MHz tops again on cec24cb, which names their partitions' runs), with the flat timing, the change's new
paths and the hand-off SDCs ([runs/019-scan-enable.rst](runs/019-scan-enable.rst));
the rows marked 019 come from it. The other rows come from run 018 on commit 1513bd0, whose `make signoff` laid every
level out at 900 MHz from an empty build folder, with its sign-off phase started again twice and its release runs by
a script ([runs/018-release-1.5.rst](runs/018-release-1.5.rst)); none of their checks reads the shift constraints. The 800 MHz grade has `clk` at 1.25 ns and `clk_axi`
at 2.5 ns, the 900 MHz grade 1.111 and 2.222 ns, setup uncertainty 3% of each period, and hold, shift and every port
budget are the same at both. The columns give the changed tops that a release ships, on the partitions of their
revision. The run record compares every figure with release 1.4's.

| target | limit | base | final | run |
|---|---|---|---|---|
| setup at SS, 1.25 ns (800 MHz), 5% OCV, extracted | slack at least 0 | +191.3 ps quadrant, +184.0 ps scheduler, +163.7 ps top | +183.0 ps scheduler, +164.1 ps top | 019 |
| setup at SS, 1.111 ns (900 MHz), the same | slack at least 0 | +56.4 ps quadrant, +49.1 ps scheduler, +28.8 ps top | +48.1 ps scheduler, +29.2 ps top | 019 |
| hold at SS and FF, both grades and modes | slack at least 0 | +14.5 ps quadrant, +12.9 ps scheduler, +12.5 ps top | +21.6 ps scheduler, +12.5 ps top | 019 |
| shift mode at 10 ns with `scan_en` timed as an input, every level, both grades | slack at least 0 | setup SS +5,976.3 ps quadrant and +6,055.0 ps scheduler (both from `scan_en`), +307.1 ps top (from `s_axil_aresetn`); hold as the row above | setup +5,980.5 ps scheduler, +301.1 ps top | 019 |
| `scan_en` switching between shift and capture, flat across the levels, shift mode | slack at least 0 | setup +6,317.2 ps (SS), hold +23.4 ps (FF), both grades | setup +6,306.4 ps, hold +23.4 ps | 019 |
| flat timing across the levels, func and shift, 800 MHz | slack at least 0 | setup +147.6 ps (SS), hold +12.5 ps (FF) | setup +147.0 ps, hold +12.5 ps | 019 |
| flat timing, 900 MHz | slack at least 0 | setup +12.7 ps (SS), hold +12.5 ps (FF) | setup +12.1 ps, hold +12.5 ps | 019 |
| paths into and out of the write error flag and into `STATUS` bit 2, both modes | slack at least 0 | setup at least +640.2 ps at 800 MHz and +509.5 ps at 900 MHz (SS), hold at least +20.0 ps (FF); 23 pairs in func, 25 in shift with `scan_en` into the flag's and the bit's scan enables | the same | 019 |
| sustained accesses a cycle, uniform addresses | at least 2.7 | 2.958 | 2.955 | 018 |
| unblocked read latency | at most 9 cycles | 8 | 8 | 018 |
| insertion delay across the hierarchy, SS | 595 ps (clk), 714 ps (clk_axi) | 508.7 ps, 492.1 ps | 524.3 ps, 492.1 ps | 018 |
| skew across the hierarchy, SS, every register and SRAM clock pin | 100 ps | 64.8 ps (clk), 2.4 ps (clk_axi, 56 sinks with the flag) | 80.4 ps, 2.4 ps | 018 |
| idle standard-cell power ratio, 800 / 900 MHz | at most 15% | 11.93% / 11.90% | 12.57% / 12.55% | 018 |
| SLVT share of cells | at most 32% | 14.66% top, 10.71% scheduler, 1.57% quadrant | 14.13% top, 7.29% scheduler | 018 |
| static drop, stated SRAM mix, 800 / 900 MHz | 1.5% a level, 3% summed | 0.95% worst level, 1.42% summed / 1.07%, 1.59% | the same | 018 |
| utilization, placed | quadrant 52%, scheduler 49% base and 58% final | 52.03%, 48.91% | scheduler 55.25% | 018 |
| utilization, routed | as above, within 1 point | 52.78%, 49.75% | scheduler 57.02% | 018 |
| scan chains | at most 400 flops | 64 chains, longest 392; chain 60 at 56 with parity 0, shift through every chain passes | the same | 018 |
| spare cells, about 1% of each level's cells | the plan's mix and count, inputs tied, outputs open, none moved; largest distance 50, 30, 90 um | quadrant 154 (41.1 um), scheduler 182 (26.3 um), top 140 with 12 used by the change (81.4 um) | scheduler 182 (25.8 um), top as the base | 018 |
| metal-only change on the tops | spare cells only; base layers, pins, outline and V4 to M9 frozen | 12 spares used; 0 cells removed, resized or moved; 40 nets routed; masks M1 to M4 and V1 to V3 changed | the same, 46 nets routed | 018 |
| pins against release 1.1 | none moved, changed, added or removed | 0 at every level | 0 at every level | 018 |
| pins moved between revisions | none | | 0 of 827, 1,671 and 1,073 (quadrant, scheduler, top) | 018 |
| top cells moved by the final ECO | none | | 0 moved or resized, 564 added | 018 |
| outline | 1.3 : 1 | 447.660 x 344.790 um, 1.298 | the same | 007 |
| plain top channels | at most 12 um | 11.98 um, both channels | the same | 018 |
| top routing layer | partitions M6, top M7 | met at every level | met at every level | 018 |
| DRC, LVS, router markers | none | none at any level | none at any level | 018 |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 018 |
| mutants caught | 26 of 30, 14 of 20 control | quadrant 28 and 16 (own bench), scheduler 29 and 19, top 30 and 20 (register file and top logic) | scheduler 29 and 20, top 30 and 20 | 018 |
| quadrants' input hold budget, earliest flat arrival at FF | the plan's 30 ps | **as early as 16.1 ps: 13 `wr_data` pins of `u_quad0` and `u_quad2` under 30 ps (misses); hold is met flat** | not measured | 018 |
| hand-off SDC read alone, worst slack against sign-off | within 2 ps | equal at both grades (one file a corner), `shift` files with `scan_en` timed | equal at both grades | 019 |
| cells, synthesized and routed | 19,000, 21,500, 9,000 (estimates) | quadrant 9,630 and 15,374; scheduler 14,978 and 18,234; top 3,764 and 14,459 | scheduler 17,947 and 22,090; top 15,023 | 018 |

| configuration | `--record` (run 019) | `--release` (run 019) | setup SS / hold FF (ps) | shift setup SS (ps) |
|---|---|---|---|---|
| `ls_quad` (every revision) | SIGNOFF PASS | SIGNOFF PASS | +191.3 / +14.5 | +5,976.3 |
| `ls_quad_900` | SIGNOFF PASS | SIGNOFF PASS | +56.4 / +14.5 | +5,976.3 |
| `ls_sched` | SIGNOFF PASS | SIGNOFF PASS | +184.0 / +12.9 | +6,055.0 |
| `ls_sched_900` | SIGNOFF PASS | SIGNOFF PASS | +49.1 / +12.9 | +6,055.0 |
| `ls_sched_final` | SIGNOFF PASS | SIGNOFF PASS | +183.0 / +21.6 | +5,980.5 |
| `ls_sched_final_900` | SIGNOFF PASS | SIGNOFF PASS | +48.1 / +21.6 | +5,980.5 |
| `ukiah_ls` (base top without the change) | SIGNOFF PASS | stopped, no verdict | +163.7 / +12.5 | +307.9 |
| `ukiah_ls_final` (final top without the change) | SIGNOFF PASS | stopped, no verdict | +164.1 / +12.5 | +307.9 |
| `ukiah_ls_eco1` (base top, shipped) | SIGNOFF PASS | **SIGNOFF FAIL** (record: partition power, on 01dbc59), not run again | +163.7 / +12.5 | +307.1 |
| `ukiah_ls_final_eco1` (final top, shipped) | SIGNOFF PASS | **SIGNOFF FAIL** (record: partition power, on 01dbc59), not run again | +164.1 / +12.5 | +301.1 |
| `ukiah_ls_eco1_900` (base top, shipped) | SIGNOFF PASS | SIGNOFF PASS | +28.8 / +12.5 | +307.1 |
| `ukiah_ls_final_eco1_900` (final top, shipped) | SIGNOFF PASS | SIGNOFF PASS | +29.2 / +12.5 | +301.1 |

## Closed and open

Closed: the specification ([doc/interface.rst](doc/interface.rst), [doc/plan.rst](doc/plan.rst),
[doc/integration.rst](doc/integration.rst)) and its reviews ([doc/design_review.rst](doc/design_review.rst)); the
ordering models ([doc/ordering_model.rst](doc/ordering_model.rst), `make model`); the RTL of every level at full size,
frozen, the final revision's patch and the write error change's patch; the reference model, the top's testbench and the
quadrant's own testbench, with every surviving mutant answered by a test or a reason; synthesis, placement with scan and
clock gates, clock trees, routing and GDS of every level of both revisions, laid out at 900 MHz; the base scheduler's
utilization, with its area by class (`make area-table`); spare-cell groups in every level's base layers (`make
check-spares`), in the quadrant also along the ways from its ports to their first loads, reached in metal alone by a
trial on each base level (`make trial`, `make trial-signoff`), and held to the plan on the changed tops with the 12
that the change used (`make check-spares-eco1`); skew across the hierarchy with the SRAM clock pins; the final
scheduler in the base outline and the final top as an ECO on the base top; the write error change on both tops in
metal alone, with edits that find their objects by query, the nets that it cuts held on its layers in the frozen top
by the same queries, and the neighbours to reroute found round by round (`make eco1-layout eco1-gds eco1-masks
eco1-chains eco1-views`), with its chain lists, own checks (`make own-checks-eco1 own-checks-final-eco1
check-pins-eco1`) and path table (`make new-paths`); the pin comparisons between the revisions and against release
1.1; the hand-off views of all four revisions, with the partitions' timing views written from sign-off's extraction
one corner a session, the SDCs one file a corner with sign-off's reference registers of that corner, and their
manifests (`make handoff`, [runs/handoff-base.txt](runs/handoff-base.txt),
[runs/handoff-final.txt](runs/handoff-final.txt), [runs/handoff-eco1.txt](runs/handoff-eco1.txt),
[runs/handoff-final-eco1.txt](runs/handoff-final-eco1.txt)), whose SDC files read alone (`make check-handoff-sdc`);
both speed grades on one set of layouts, with constraints that read each grade's period (`CLK_PERIOD`), the grade's
five configurations with the specification's limits and the gap table by path class (`scripts/gap_table.py`); the
record and release runs of all twelve configurations and every own check of the four revisions at both grades,
with the quadrants' hold budget (run 018); `scan_en` timed as an input in shift mode at every level, in the flat
timing and in the hand-off SDCs, so that its switches between shift and capture are bounded, with the twelve
configurations signed off again on the same layouts (run 019).

Nothing is pending in `signoff/pending`.

Open:

- Release 1.5 is not made. Every configuration passes its record run in run 019, and every partition and both
  900 MHz shipped tops pass `--release`, but the quadrants' hold budget below is not kept, `make signoff` has not
  run end to end as committed, and the 800 MHz shipped tops' release runs, which failed on the partitions' power
  alone, have not run again since its fix. Release 1.4 (commit f6c0e35) is the latest release.
- The 800 MHz tops had recorded the power of the partitions' 900 MHz runs (118.0 mW base, 118.6 mW final, as in run
  018), because their configurations named no partition run and the two grades' runs of a partition share its
  layout. The release runs of `ukiah_ls_eco1` and `ukiah_ls_final_eco1` then took the 800 MHz runs, found 106.2 and
  107.7 mW and failed `record` (every other check passed). Since cec24cb every top names its grade's partition runs.
  The 800 MHz tops' record runs, run again on it, pass with 106.2 mW (base) and 106.8 mW (final). The
  900 MHz tops' power and levels checks on it give their recorded 118.8 and 119.5 mW, but their whole record runs
  were not repeated on it.
- `make signoff` as committed has not run end to end: run 018's sign-off phase was started again twice on the same
  layouts as the Makefile's sign-off steps were reordered, and its release runs came from a script with the rule's
  own command after the release rule's prerequisites were found to restart the record runs (fixed in 4531441). Run
  019 ran the same steps and runs by hand, on the same layouts, with the top runs started again once their crossing
  entry was fixed.
- The quadrants' input hold budget: flat, 13 `wr_data` pins of `u_quad0` and `u_quad2` arrive as early as 16.1 ps
  after the quadrant's mean clock arrival at FF, under the 30 ps that the quadrant's constraints promise (earliest
  32.0 ps on release 1.4's layouts). Hold is met across the boundary (flat +12.5 ps, and the quadrants' endpoints
  read no worse flat than alone), so no sign-off check or own check fails on it, but the budget is not kept
  (`make hold-budget`, runs 018 and 019).

Open, though no check fails on them:

- Flat timing at 900 MHz leaves +12.7 ps (base) and +12.1 ps (final), against +37.9 and +32.8 ps in run 017; the
  changed tops' own sign-off reads +28.8 and +29.2 ps on the partitions' views.
- The top's setup repair now closes the ends within reach, and the top's SLVT share rose from 11.31% to 14.66%
  (limit 32%).
- The write error change on the rebuilt base top was clean in the seventh of its eight rounds (17 neighbours
  rerouted), the final top's in the fourth.
- A scheduler laid out with its ports' ways covered by spares came out of the tree builder 49 ps early, and its root
  buffers, which step by 8 to 24 ps, stopped at 258.3 ps, just outside the 8 ps tolerance of its 250 ps target, so the scheduler
  keeps its groups as before (26.3 um of 30).
- The scheduler's minimum input budgets (60 ps on requests and merge data) are not those of the measured flat arrival
  (as early as -9.7 ps on requests and +30.6 ps on merge data, `make hold-budget` on the layouts of run 018). Hold is
  met across every boundary in the flat check, and the final top's ECO carries the delay cells that the final
  scheduler's write inputs need.
- The top's spare groups leave its farthest logic cells 81.4 um from a full group, in the long channels and the spine.
- The change's `[frozen]` configuration holds V4 to M9 and not M1, because the via pads on the cells' M1 pins change
  M1. The router's check lists one wire loop on group 8's low tie, which it does not count. The frozen check counts
  one added cell, `spare_g09_tiehi0`, which gains its first connection; no instance is added.
- The change leaves two gates driving nets without loads, and two more with reduced fanout.
- The flag follows the first register from `s_axil_rdata[7]` on along chain 60 whose scan output lies on M1 to M4,
  because a net wired above the change's layers is held. On the tops of run 018 that is `s_axil_rdata[21]`; a later
  rebuild may pick another register of the chain, which the chain list and the path table then show.


## Building

The test command is

    make ci

It runs the reference model's tests, the sign-off command's lock, design, bench, coverage and mutant checks (also
of the two configurations of the write error change),
synthesis and placement of every level with the placement checks, the early sign-off on each placed layout (and on
the partitions' at the 900 MHz grade), the check that the grade's configurations follow the 800 MHz ones, and the
equivalence check of the placed quadrant, and checks that the final revision's RTL and the write error change's
sources are their patches applied to the frozen files.

`make signoff` builds every level of both revisions to GDS and their hand-off views (`make handoff-base
handoff-final`), applies the write error change to both tops and writes their chain lists, views and mask lists (`make
eco1-synth eco1-layout eco1-gds eco1-chains eco1-views eco1-masks`) and their hand-off views (`make handoff-eco1
handoff-final-eco1`), each step a make of its own. Every level is laid out at 900 MHz, and the netlists are
synthesized at 800 MHz, so one set of layouts serves both grades. It then runs the whole sign-off of the twelve
configurations with `--record`, each top after its partitions: the seven 800 MHz configurations `ls_quad`,
`ls_sched`, `ls_sched_final`, `ukiah_ls`, `ukiah_ls_final`, `ukiah_ls_eco1` and `ukiah_ls_final_eco1`, and the five
of the 900 MHz grade, `ls_quad_900`, `ls_sched_900`, `ls_sched_final_900`, `ukiah_ls_eco1_900` and
`ukiah_ls_final_eco1_900`. Beside them run the own checks of the four revisions at both grades (`make own-checks`,
`own-checks-final`, `own-checks-eco1`, `own-checks-final-eco1` and the same names with `-900`) and the quadrants'
hold budget (`make hold-budget`). Once those have ended, it reads every hand-off SDC alone against the recorded
figures (`make check-handoff-sdc`) and every pin against release 1.1 and between the revisions (`make
check-pins-release check-pins-eco1`), beside the `--release` run of each configuration. Four jobs run at once, each
sign-off run on four cores (`SIGNOFF_JOBS`, `SIGNOFF_CORES`), which keeps the machine under 40 GiB. The grade's configurations are written from the 800 MHz ones
by `make grade-configs` (`scripts/grade_configs.py`), and CI checks that they follow. Every constraint file reads the
core clock's period from `CLK_PERIOD`. Release 1.4's layouts, laid out at 800 MHz, are rebuilt by `make signoff` on
a checkout of commit f6c0e35.
`scripts/gap_table.py` gives a sign-off run's setup slack by path class, with the split of each class's worst path. `make check-pins` compares every pin between the revisions, and `make check-pins-release` holds both
revisions to the pins of release 1.1 listed in [runs/pins-release-1.1.txt](runs/pins-release-1.1.txt) (written by
`make pins-listing`). `make check-spares` holds every level's spare cells to the plan, `make trial` and
`make trial-signoff` wire one spare group of each base level in metal alone and check the result frozen, and
`make worst-paths` tabulates a level's worst setup paths from the hand-off files, and leaves out paths from the ports in `WORST_PATHS_EXCLUDE`. `make hold-cells`,
`make hold-budget` and `make arbiter-loop` give the hold-cell classes, the flat hold measurements and the grant loop's
slack. `make model` runs the ordering models and `make bench-16` the package at 16 banks, both outside CI.

The project needs the sign-off command `signoff`, the team's synthesis, layout, simulation and equivalence tools
(see [tools/README.rst](tools/README.rst)), OpenROAD, OpenSTA, Verilator, Yosys, KLayout, ImageMagick, rumur for `make model`,
pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every result and is not
committed.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of every level, one module a file, frozen |
| `eco/`, `final/rtl/`, `eco1/` | the final revision's patch and the scheduler files it makes, and the write error change's patches, edits and the register file and bench files that they make |
| `sim/` | behavioural models of the SRAM and the clock-gate cell |
| `tb/`, `model/`, `tests/` | testbench, Python reference model, ordering models, test inputs |
| `constraints/` | SDC of every level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and views, settings by stage |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and design files |
| `scripts/` | the project's own checks and the hand-off |
| `doc/` | specification, plan, integration notes, design review, ordering model, release notes |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
