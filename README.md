# Ukiah-LS

Ukiah-LS is the local store of one compute core of a wafer-scale dataflow processor. It holds 2,048 vectors of
256 bits in 32 single-port SRAM banks and serves two vector reads and one vector write in every cycle of an 800 MHz
core clock, in ASAP7. A scheduler partition on the west edge queues and orders the requests, four quadrant partitions
of eight banks each hold the data, and the top carries the spine between them, the return merge, the AXI4-Lite
configuration registers, the conflict counters and the clock-gate control.

![routed top level](doc/layout/ukiah_ls_routed.png)

The picture is the routed top level of the base, with the scheduler on the west edge, the four quadrants as blocks, the
spine between them and the top's spare-cell groups framed in magenta (`make pictures`, run 013). The final top is the
same layout with 327 cells added (`make final-pictures`,
[doc/layout/ukiah_ls_final_routed.png](doc/layout/ukiah_ls_final_routed.png)). Routed pictures of the partitions, with
their spare groups framed, are in [doc/layout/](doc/layout/).

## Targets and results

Each figure names the run that made it. Runs are recorded in [runs/](runs/). The RTL is frozen at commit 3588e8b, and
the final revision is the patch in `eco/` on it. The figures below come from run 013, `make signoff` on a clean checkout
of commit b0fa2ce, which rebuilt both revisions from the committed files, and from the release runs on that checkout.
Release 1.2, the latest in [doc/releases.rst](doc/releases.rst), is commit 1b3eadc, which fixes three own scripts and
the placed database's supply connections and rebuilds the same routed layouts, GDS and views byte for byte.

The write error change for release 1.3 (writes to read-only registers answered with SLVERR, and a sticky
`STATUS.WRITE_ERROR`, in both revisions) is made in the RTL as a second patch in `eco/` and on release 1.2's routed tops
as a metal-only change, on release 1.2's partitions. Its figures come from run 014 on commit fff906f
([runs/014-write-error-metal-change.rst](runs/014-write-error-metal-change.rst)). Release 1.3 is not made yet: the
table below is release 1.2's.

| target | limit | base | final | run |
|---|---|---|---|---|
| setup at SS, 1.25 ns, 5% OCV, extracted | slack at least 0 | +184.9 ps quadrant, +56.3 ps scheduler, +23.1 ps top | +59.4 ps scheduler, +26.8 ps top | 013 |
| hold at SS and FF | slack at least 0 | +18.0 ps quadrant, +20.3 ps scheduler, +14.1 ps top | +13.6 ps scheduler, +14.1 ps top | 013 |
| flat timing across the levels, func and shift | slack at least 0 | setup +31.0 ps (SS), hold +11.5 ps (FF) | setup +31.2 ps, hold +13.6 ps | 013 |
| sustained accesses a cycle, uniform addresses | at least 2.7 | 2.958 | 2.955 | 013 |
| unblocked read latency | at most 9 cycles | 8 | 8 | 013 |
| insertion delay across the hierarchy, SS | 595 ps (clk), 714 ps (clk_axi) | 478.8 ps, 462.9 ps | 495.7 ps, 462.9 ps | 013 |
| skew across the hierarchy, SS, every register and SRAM clock pin | 100 ps | 81.5 ps; registers alone 42.7 ps | 98.4 ps; registers alone 59.6 ps | 013 |
| idle standard-cell power ratio | at most 15% | 12.64% | 12.85% | 013 |
| SLVT share of cells | at most 32% | 12.06% top, 0.40% scheduler, 0.20% quadrant | 11.78% top, 0.57% scheduler | 013 |
| static drop, stated SRAM mix | 1.5% a level, 3% summed | 0.53% worst level, 1.00% summed | 0.53%, 1.00% | 013 |
| utilization, placed | quadrant 52%, scheduler 49% base and 58% final | 52.01%, 48.72% | scheduler 55.37% | 013 |
| utilization, routed | as above, within 1 point | 52.73%, 50.32% (scheduler **open**) | scheduler 57.07% | 013 |
| spare cells, about 1% of each level's cells | the plan's mix and count, inputs tied, outputs open, none moved; largest distance 50, 30, 90 um | quadrant 154 (46.3 um), scheduler 182 (26.1 um), top 140 (82.9 um) | scheduler 182 (25.6 um), top 140 (82.9 um) | 013 |
| spares reached in metal alone (trial, not shipped) | frozen base layers, pins and outline pass | 0 cells added, moved or resized; 19, 19 and 21 nets rerouted (quadrant, scheduler, top) | | 013 |
| scheduler growth | at most 4,000 cells | | +2,969 synthesized (17,947) | 010 |
| pins against release 1.1 | none moved, changed, added or removed | 0 at every level | 0 at every level | 013 |
| pins moved between revisions | none | | 0 of 827, 1,671 and 1,073 (quadrant, scheduler, top) | 013 |
| top cells moved by the final ECO | none | | 0 moved or resized, 327 added | 013 |
| outline | 1.3 : 1 | 447.660 x 344.790 um, 1.298 | the same | 007 |
| plain top channels | at most 12 um | 11.98 um, both channels | the same | 013 |
| top routing layer | partitions M6, top M7 | met at every level | met at every level | 013 |
| DRC, LVS, router markers | none | none at any level | none at any level | 013 |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 013 |
| mutants caught | 26 of 30, 14 of 20 control | quadrant 28 and 16 (own bench), scheduler 29 and 19, top 28 and 19 | scheduler 29 and 20, top 28 and 19 | 013 |
| hand-off SDC read alone, worst slack against sign-off | within 2 ps | within 1.6 ps at the top, exact in the partitions (check of 1b3eadc) | within 1.6 ps | 013 |
| cells, synthesized and placed | 19,000, 21,500, 9,000 (estimates) | quadrant 9,630 and 12,589; scheduler 14,978 and 17,753; top 3,753 and 8,381 | scheduler 17,947 and 22,005 (routed) | 013 |

| configuration | `make signoff` | `signoff run --release` |
|---|---|---|
| `ls_quad` (both revisions) | SIGNOFF PASS | SIGNOFF PASS |
| `ls_sched` | SIGNOFF PASS | SIGNOFF PASS |
| `ukiah_ls` | SIGNOFF PASS | SIGNOFF PASS |
| `ls_sched_final` | SIGNOFF PASS | SIGNOFF PASS |
| `ukiah_ls_final` | SIGNOFF PASS | SIGNOFF PASS |

The sign-off command passes at every level of both revisions, and every own check of the final revision passes. One
own check of the base stays open (below), so the base is not signed off in full.

## Closed and open

Closed: the specification ([doc/interface.rst](doc/interface.rst), [doc/plan.rst](doc/plan.rst),
[doc/integration.rst](doc/integration.rst)) and its reviews ([doc/design_review.rst](doc/design_review.rst)); the
ordering models ([doc/ordering_model.rst](doc/ordering_model.rst), `make model`); the RTL of every level at full size,
frozen, and the final revision's patch; the reference model, the top's testbench and the quadrant's own testbench, with
every surviving mutant answered by a test or a reason; synthesis, placement with scan and clock gates, clock trees,
routing and GDS of every level of both revisions; spare-cell groups in every level's base layers (`make check-spares`),
reached in metal alone by a trial on each base level (`make trial`, `make trial-signoff`); skew across the hierarchy
with the SRAM clock pins; the final scheduler in the base outline and the final top as an ECO on the base top; the pin
comparisons between the revisions and against release 1.1; the hand-off views of both revisions, with the partitions'
timing views written from sign-off's extraction, and their manifests (`make handoff`,
[runs/handoff-base.txt](runs/handoff-base.txt), [runs/handoff-final.txt](runs/handoff-final.txt)), whose SDC files
read alone (`make check-handoff-sdc`); sign-off at every level of both revisions, and every own check of the final
revision.

Open, listed in [signoff/pending](signoff/pending):

- The base scheduler's routed utilization is 50.32% against 49% +- 1, with its 13 spare groups in (0.36 points). Before
  the spares it routed at 50.17%. Its hold cells fell from 2,464 to 33; the rest is the clock tree and setup repair.
  Area recovery on the routed scheduler was taken back by the resizer each time, a tree of smaller buffers reached
  50.06%, and a tree that aims its clock slew at the library's limit reached 49.80% but took the final scheduler, which
  shares the scripts, under its own floor with a setup miss (runs 011 and 012). The outline is fixed by the lock's
  die-area goal.

The write error change (run 014) is open. Done: the specification, the RTL patch, the reference model and the bench
from the specification, the resynthesized top, and both changed tops in 12 spare cells with every other wire held
(`make eco1-layout`, `eco1-gds`, `eco1-masks`). On both, the route check is clean, and `ukiah_ls_eco1` and
`ukiah_ls_final_eco1` pass lock, design, bench, coverage, mutants (30 of 30, 20 of 20), frozen, equiv and rtl. A whole
sign-off run of each configuration outside `make signoff` passed DRC, LVS and timing, with setup +23.1 ps (base) and
+26.8 ps (final) at SS and hold +14.1 ps at FF, as in release 1.2, and failed only on the partitions' runs and the
record that `make signoff` provides (and the base run on a bench fault fixed since). Not yet done: `make signoff` with both configurations, the own checks of the changed
tops, their hand-off views and the release run. M1 changes with the via pads on the cells' pins, so `[frozen]`
holds V4 to M9 rather than M1 as well. The router's check finds one wire loop on a spare group's low tie, which is
listed and not counted.

Also open, though no check fails on them:

- The final revision's skew across the hierarchy is 98.4 ps at SS against 100 ps. The scheduler's trees are brought to
  one mean arrival right after the tree is built, but the routed final scheduler's registers arrive 13 ps later than the
  base's and spread over 29 ps (run 013).
- The scheduler's minimum input budgets (60 ps on requests and merge data) are not those of the measured flat arrival
  (as early as -19.6 ps and +24.2 ps). Hold is met across every boundary in the flat check, and the final top's ECO
  carries the delay cells that the final scheduler's write inputs need.
- The top's spare groups leave its farthest logic cells 82.9 um from a full group, in the long channels and the spine.

## Building

The test command is

    make ci

It runs the reference model's tests, the sign-off command's lock, design, bench, coverage and mutant checks (also
of the two configurations of the write error change),
synthesis and placement of every level with the placement checks, the early sign-off on each placed layout, and the
equivalence check of the placed quadrant, and checks that the final revision's RTL and the write error change's
sources are their patches applied to the frozen files.

`make signoff` builds every level of both revisions to GDS and their hand-off views (`make handoff`, into
`build/handoff/base` and `build/handoff/final` with a manifest each) and both tops with the write error change (`make
eco1-layout eco1-gds`), runs the whole sign-off of `ls_quad`, `ls_sched`, `ukiah_ls`, `ls_sched_final`,
`ukiah_ls_final`, `ukiah_ls_eco1` and `ukiah_ls_final_eco1` with `--record`, the project's own checks of each revision (`make own-
checks`, `make own-checks-final`), and then reads every hand-off SDC alone against the recorded figures (`make check-
handoff-sdc`) and every pin against release 1.1 (`make check-pins-release`). In run 013 it took 94 minutes on 15 cores
and exited 2, because the base's own checks fail on the open utilization item; it has not been run with the two
configurations of the write error change. `make check-pins` compares every pin between the revisions, and `make check-pins-release` holds both
revisions to the pins of release 1.1 listed in [runs/pins-release-1.1.txt](runs/pins-release-1.1.txt) (written by
`make pins-listing`). `make check-spares` holds every level's spare cells to the plan, `make trial` and
`make trial-signoff` wire one spare group of each base level in metal alone and check the result frozen, and
`make worst-paths` tabulates a level's worst setup paths from the hand-off files. `make hold-cells`,
`make hold-budget` and `make arbiter-loop` give the hold-cell classes, the flat hold measurements and the grant loop's
slack. `make model` runs the ordering models and `make bench-16` the package at 16 banks, both outside CI.

The project needs the sign-off command `signoff`, the team's synthesis, layout, simulation and equivalence tools
(see [tools/README.rst](tools/README.rst)), OpenROAD, OpenSTA, Verilator, Yosys, KLayout, rumur for `make model`,
pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every result and is not
committed.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of every level, one module a file, frozen |
| `eco/`, `final/rtl/` | the final revision's patch and the scheduler files it makes |
| `sim/` | behavioural models of the SRAM and the clock-gate cell |
| `tb/`, `model/`, `tests/` | testbench, Python reference model, ordering models, test inputs |
| `constraints/` | SDC of every level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and views, settings by stage |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and design files |
| `scripts/` | the project's own checks and the hand-off |
| `doc/` | specification, plan, integration notes, design review, ordering model, release notes |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
