# Ukiah-LS

Ukiah-LS is the local store of one compute core of a wafer-scale dataflow processor. It holds 2,048 vectors of
256 bits in 32 single-port SRAM banks and serves two vector reads and one vector write in every cycle of an 800 MHz
core clock, in ASAP7. A scheduler partition on the west edge queues and orders the requests, four quadrant partitions
of eight banks each hold the data, and the top carries the spine between them, the return merge, the AXI4-Lite
configuration registers, the conflict counters and the clock-gate control.

![routed top level](doc/layout/ukiah_ls_routed.png)

The picture is the routed top level of the base, with the scheduler on the west edge, the four quadrants as blocks, the
spine between them and the top's spare-cell groups framed in magenta (`make pictures`, run 016). The final top is the
same layout with 349 cells added (`make final-pictures`,
[doc/layout/ukiah_ls_final_routed.png](doc/layout/ukiah_ls_final_routed.png)). Routed pictures of the partitions, with
their spare groups framed, are in [doc/layout/](doc/layout/).

Release 1.3 added a specification change to the AXI4-Lite register file: a write to a read-only register is answered
with SLVERR, and `STATUS` bit 2 keeps a sticky write error. It is made in the RTL as a second patch in `eco/`, and on
the routed top of each revision in metal alone, from 12 spare cells, with every other wire held. The changed tops are
what the release ships, on the partitions of their revision. Release 1.4 brings the base scheduler within its
utilization with a smaller clock tree and area-aware setup repair after it, rebuilds every level of both revisions
on it, and applies the write error change again by make to the rebuilt tops. The picture below is the register file's
corner of the changed base top, with the 35 nets that the change routed in yellow and the spare cells that it
took framed in magenta (`make doc/layout/ukiah_ls_eco1_change.png`, run 016).

![write error change](doc/layout/ukiah_ls_eco1_change.png)

## Targets and results

Each figure names the run that made it. Runs are recorded in [runs/](runs/). The RTL is frozen at commit 3588e8b, the
final revision is the patch in `eco/` on it, and the write error change is the second patch there. The figures below
come from run 016, `make -j2 signoff` on a clean checkout of commit f6c0e35, which rebuilt both revisions and the
changed tops from the committed files, and from the release runs on that checkout
([runs/016-release-1.4.rst](runs/016-release-1.4.rst)); a build of the current commit with the default layout grade
gives the same routed levels and changed tops byte for byte (run record 017). Release 1.4, the latest in
[doc/releases.rst](doc/releases.rst), is commit f6c0e35. The columns give the changed tops that release 1.4 ships,
on the partitions of their revision. The run record compares every figure with release 1.3's.

| target | limit | base | final | run |
|---|---|---|---|---|
| setup at SS, 1.25 ns, 5% OCV, extracted | slack at least 0 | +184.9 ps quadrant, +70.4 ps scheduler, +28.1 ps top | +59.4 ps scheduler, +28.1 ps top | 016 |
| hold at SS and FF | slack at least 0 | +18.0 ps quadrant, +16.1 ps scheduler, +13.6 ps top | +13.6 ps scheduler, +13.6 ps top | 016 |
| flat timing across the levels, func and shift | slack at least 0 | setup +25.6 ps (SS), hold +13.6 ps (FF) | setup +22.5 ps, hold +13.6 ps | 016 |
| paths into and out of the write error flag and into `STATUS` bit 2, both modes | slack at least 0 | setup at least +724.1 ps (SS), hold at least +33.1 ps (FF), 23 pairs | the same | 016 |
| sustained accesses a cycle, uniform addresses | at least 2.7 | 2.958 | 2.955 | 016 |
| unblocked read latency | at most 9 cycles | 8 | 8 | 016 |
| insertion delay across the hierarchy, SS | 595 ps (clk), 714 ps (clk_axi) | 456.6 ps, 448.0 ps | 471.5 ps, 448.0 ps | 016 |
| skew across the hierarchy, SS, every register and SRAM clock pin | 100 ps | 71.6 ps (clk), 3.7 ps (clk_axi, 56 sinks with the flag) | 86.5 ps, 3.7 ps | 016 |
| idle standard-cell power ratio | at most 15% | 12.27% | 12.83% | 016 |
| SLVT share of cells | at most 32% | 10.12% top, 2.58% scheduler, 0.20% quadrant | 9.88% top, 0.57% scheduler | 016 |
| static drop, stated SRAM mix | 1.5% a level, 3% summed | 0.53% worst level, 1.00% summed | 0.53%, 1.00% | 016 |
| utilization, placed | quadrant 52%, scheduler 49% base and 58% final | 52.01%, 48.72% | scheduler 55.37% | 016 |
| utilization, routed | as above, within 1 point | 52.73%, 49.64% | scheduler 57.07% | 016 |
| scan chains | at most 400 flops | 64 chains, longest 392; chain 60 at 56 with parity 0 (55, parity 1, without the change), shift through every chain passes | the same | 016 |
| spare cells, about 1% of each level's cells | the plan's mix and count, inputs tied, outputs open, none moved; largest distance 50, 30, 90 um | quadrant 154 (46.3 um), scheduler 182 (25.9 um), top 140 with 12 used by the change (82.6 um) | scheduler 182 (25.6 um), top as the base | 016 |
| metal-only change on the tops | spare cells only; base layers, pins, outline and V4 to M9 frozen | 12 spares used; 0 cells removed, resized or moved; 35 nets routed; masks M1 to M4 and V1 to V3 changed | the same | 016 |
| pins against release 1.1 | none moved, changed, added or removed | 0 at every level | 0 at every level | 016 |
| pins moved between revisions | none | | 0 of 827, 1,671 and 1,073 (quadrant, scheduler, top) | 016 |
| top cells moved by the final ECO | none | | 0 moved or resized, 349 added | 016 |
| outline | 1.3 : 1 | 447.660 x 344.790 um, 1.298 | the same | 007 |
| plain top channels | at most 12 um | 11.98 um, both channels | the same | 016 |
| top routing layer | partitions M6, top M7 | met at every level | met at every level | 016 |
| DRC, LVS, router markers | none | none at any level | none at any level | 016 |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 016 |
| mutants caught | 26 of 30, 14 of 20 control | quadrant 28 and 16 (own bench), scheduler 29 and 19, top 30 and 20 (register file and top logic) | scheduler 29 and 20, top 30 and 20 | 016 |
| hand-off SDC read alone, worst slack against sign-off | within 2 ps | within 0.9 ps | within 0.9 ps | 016 |
| cells, synthesized and placed | 19,000, 21,500, 9,000 (estimates) | quadrant 9,630 and 12,589; scheduler 14,978 and 17,753; top 3,764 synthesized | scheduler 17,947 and 22,005 (routed) | 016 |

| configuration | `make signoff` | `signoff run --release` |
|---|---|---|
| `ls_quad` (every revision) | SIGNOFF PASS | SIGNOFF PASS |
| `ls_sched` | SIGNOFF PASS | SIGNOFF PASS |
| `ls_sched_final` | SIGNOFF PASS | SIGNOFF PASS |
| `ukiah_ls` (base top without the change) | SIGNOFF PASS | SIGNOFF PASS |
| `ukiah_ls_final` (final top without the change) | SIGNOFF PASS | SIGNOFF PASS |
| `ukiah_ls_eco1` (base top, shipped) | SIGNOFF PASS | SIGNOFF PASS |
| `ukiah_ls_final_eco1` (final top, shipped) | SIGNOFF PASS | SIGNOFF PASS |

The sign-off command passes at every level of both revisions, with and without the change, and every own check of
the four revisions passes, the base scheduler's utilization among them. Both revisions are signed off.

## The 900 MHz grade

A faster grade of the same block is under way: `clk` at 1.111 ns and `clk_axi` at 2.222 ns, setup uncertainty 33.4
and 66.7 ps, hold, shift and the port budgets unchanged, on the same RTL, outlines and pins. Its configurations
(`ls_quad_900`, `ls_sched_900`, `ls_sched_final_900`, `ukiah_ls_eco1_900`, `ukiah_ls_final_eco1_900`) sign off the
same build files as their 800 MHz twins. It is not closed, and there is no release of it: main builds release 1.4's
layouts, and `LAYOUT_GRADE=900` builds the grade's ([runs/017-900-grade.rst](runs/017-900-grade.rst)).

On release 1.4's layouts the grade misses by 64.5 ps in the base scheduler (loop and issue outputs), 75.5 ps in the
final scheduler (compares and loop) and 106.8 ps at the top (scan inputs into the far quadrant), and the quadrant
meets it with 50.0 ps (run 017's gap table). Laid out at the grade (run 017, commit a299ffc and its successors):

| target | limit | base | final | run |
|---|---|---|---|---|
| setup SS / hold FF at 900 MHz | slack at least 0 | quadrant +21.4 / +14.2 ps, scheduler +49.1 / +12.9 ps, top +35.3 / +12.2 ps | scheduler +48.1 / +21.6 ps, top +36.2 / +12.2 ps | 017 |
| setup SS / hold FF at 800 MHz, same layouts | slack at least 0 | quadrant +156.3 / +14.2 ps, scheduler +184.0 / +12.9 ps, top +170.2 / +12.2 ps | scheduler +183.0 / +21.6 ps, top +171.1 / +12.2 ps | 017 |
| flat timing at 900 MHz, func and shift | slack at least 0 | setup +37.9 ps (SS), hold +12.2 ps (FF) | setup +32.8 ps, hold +12.2 ps | 017 |
| insertion and skew, SS | 595 ps, 100 ps | 484.5 ps, 65.2 ps (`clk`); 472.2 ps, 3.3 ps (`clk_axi`) | 501.7 ps, 82.4 ps (`clk`); 472.2 ps, 3.3 ps | 017 |
| idle standard-cell power ratio at 900 MHz | at most 15% | 12.19% | 12.85% | 017 |
| SLVT share | at most 32% | top 11.31%, scheduler 10.71%, quadrant 0.93% | top 10.83%, scheduler 7.29% | 017 |
| static drop at 900 MHz, SRAMs at 2.81 and 0.225 mW | 1.5% a level, 3% summed | 0.73% worst level, 1.26% summed | 0.73%, 1.26% | 017 |
| utilization, routed | quadrant 53%, scheduler 50% base, 57% to 59% final | 52.89%, 49.75% | 57.02% | 017 |
| spare distance | 50, 30, 90 um | **quadrant 52.7 um (fails)**, scheduler 26.3 um, top 83.1 um | scheduler 25.8 um, top 83.1 um; quadrant as the base | 017 |

| configuration, run 017 | record, 800 / 900 MHz | `--release`, 800 / 900 MHz |
|---|---|---|
| `ls_quad` / `ls_quad_900` | PASS / PASS | PASS / PASS |
| `ls_sched` / `ls_sched_900` | PASS / PASS | PASS / PASS |
| `ls_sched_final` / `ls_sched_final_900` | PASS / PASS | PASS / PASS |
| `ukiah_ls` (800 MHz only) | PASS | not finished |
| `ukiah_ls_final` (800 MHz only) | FAIL | not run |
| `ukiah_ls_eco1` / `ukiah_ls_eco1_900` (shipped) | PASS / PASS | PASS / PASS |
| `ukiah_ls_final_eco1` / `ukiah_ls_final_eco1_900` (shipped) | PASS / PASS | PASS / PASS |

`ukiah_ls_final` failed on mutants alone, where the sign-off command's mutant runner could not start a bench ("Text
file busy") under load; it was not run again. "not finished" marks a release run that had not ended when the session
closed.

## Closed and open

Closed: the specification ([doc/interface.rst](doc/interface.rst), [doc/plan.rst](doc/plan.rst),
[doc/integration.rst](doc/integration.rst)) and its reviews ([doc/design_review.rst](doc/design_review.rst)); the
ordering models ([doc/ordering_model.rst](doc/ordering_model.rst), `make model`); the RTL of every level at full size,
frozen, the final revision's patch and the write error change's patch; the reference model, the top's testbench and the
quadrant's own testbench, with every surviving mutant answered by a test or a reason; synthesis, placement with scan and
clock gates, clock trees, routing and GDS of every level of both revisions; the base scheduler's utilization, with its
area by class (`make area-table`); spare-cell groups in every level's base layers (`make check-spares`), reached in
metal alone by a trial on each base level (`make trial`, `make trial-signoff`), and held to the plan on the changed
tops with the 12 that the change used (`make check-spares-eco1`); skew across the hierarchy with the SRAM clock pins;
the final scheduler in the base outline and the final top as an ECO on the base top; the write error change on both
tops in metal alone, with edits that find their objects by query and the neighbours to reroute found round by round
(`make eco1-layout eco1-gds eco1-masks eco1-chains eco1-views`), with its chain lists, own checks (`make
own-checks-eco1 own-checks-final-eco1 check-pins-eco1`) and path table (`make new-paths`); the pin comparisons
between the revisions and against release 1.1; the hand-off views of all four revisions, with the partitions' timing
views written from sign-off's extraction, and their manifests (`make handoff`,
[runs/handoff-base.txt](runs/handoff-base.txt), [runs/handoff-final.txt](runs/handoff-final.txt),
[runs/handoff-eco1.txt](runs/handoff-eco1.txt), [runs/handoff-final-eco1.txt](runs/handoff-final-eco1.txt)), whose
SDC files read alone (`make check-handoff-sdc`); sign-off of all seven configurations, and every own check of the four
revisions. For the 900 MHz grade: constraints that read the period of each grade (`CLK_PERIOD`), the grade's five
configurations with the specification's limits, the gap table by path class (`scripts/gap_table.py`), the grade's
hand-off SDCs and own checks, and its layouts, which meet timing at both grades.

Nothing is pending: the last row of `signoff/pending`, the base scheduler's utilization, was closed in run 016 and the file removed.

Open, for the 900 MHz grade (run record 017):

- The grade's layouts (`make LAYOUT_GRADE=900`) fail one own check at both grades: the quadrant's repair buffer
  `rebuffer690` on `wr_data[5]`, put in by setup repair after the spares, lies 52.7 um from a full spare group
  against 50 um. They are therefore not main's default, and no release of the grade is made.
- On those layouts every record run passes at both grades but `ukiah_ls_final`'s (mutant runner, above); the
  partitions pass `--release` at both grades and both changed tops at 800 MHz; the changed tops' release runs at
  900 MHz pass. The quadrants' input hold budget (`make hold-budget`) was not measured on them.
- The quadrant's hand-off SDCs on those layouts read setup 3.2 ps from sign-off's figure at both grades (+153.1
  against +156.3 ps, +18.2 against +21.4 ps), over the 2 ps tolerance of `make check-handoff-sdc`; the other levels
  pass. Not yet looked into.
- The committed hand-off manifests under [runs/](runs/) are release 1.4's, without the `func_900` files that
  `make handoff` now writes.
- The power check's window script (`tools/sim_window.sh`) keeps a fixed 1,250 ps tolerance at the window's end,
  slightly looser than one period at 900 MHz.

Open, though no check fails on them:

- The base scheduler routes at 49.64%, 0.36 points under its bound. Its tree aims its slew at the libraries' pace
  (57.3 ps at the registers at SS), where release 1.3's aimed at 0.6 of it, and setup repair after the tree gives
  slack beyond its margin back as area. The final scheduler keeps release 1.3's tree and repair, and its layout is
  byte for byte release 1.3's.
- The scheduler's minimum input budgets (60 ps on requests and merge data) are not those of the measured flat arrival
  (as early as -9.2 ps and +29.8 ps in the base, -15.3 ps and +21.1 ps in the final revision, `make hold-budget` on
  the layouts of run 016). Hold is met across every boundary in the flat check, and the final top's ECO carries the
  delay cells that the final scheduler's write inputs need. The quadrants' inputs arrive at least 2.0 ps after their
  30 ps budget (11.8 ps on run 013's layouts).
- The top's spare groups leave its farthest logic cells 82.6 um from a full group, in the long channels and the spine.
- The change's `[frozen]` configuration holds V4 to M9 and not M1, because the via pads on the cells' M1 pins change
  M1. The router's check lists one wire loop on group 8's low tie, which it does not count. The frozen check counts one added cell, `spare_g09_tiehi0`, which gains its first connection; no instance is added (runs 015 and 016).
- The change leaves two gates (`_08262_`, `_08717_`) driving nets without loads, and two more with reduced fanout.
- The flag follows the first register from `s_axil_rdata[7]` on along chain 60 whose scan output lies on M1 to M4,
  because a net wired above the change's layers is held. On the rebuilt tops that is `s_axil_rdata[0]`; a later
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
configurations with `--record`, each top after its partitions, and the `--release` run of each after its record run:
the seven 800 MHz configurations `ls_quad`, `ls_sched`, `ls_sched_final`, `ukiah_ls`, `ukiah_ls_final`,
`ukiah_ls_eco1` and `ukiah_ls_final_eco1`, and the five of the 900 MHz grade, `ls_quad_900`, `ls_sched_900`,
`ls_sched_final_900`, `ukiah_ls_eco1_900` and `ukiah_ls_final_eco1_900`. Beside them run the own checks of the four
revisions at both grades (`make own-checks`, `own-checks-final`, `own-checks-eco1`, `own-checks-final-eco1` and the
same names with `-900`) and the quadrants' hold budget (`make hold-budget`), three jobs at once with each sign-off run
on five cores (`SIGNOFF_JOBS`, `SIGNOFF_CORES`), which keeps the machine under 40 GiB. Last, it reads every hand-off
SDC alone against the recorded figures (`make check-handoff-sdc`) and every pin against release 1.1 and between the
revisions (`make check-pins-release check-pins-eco1`). The grade's configurations are written from the 800 MHz ones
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
