# Ukiah-LS

Ukiah-LS is the local store of one compute core of a wafer-scale dataflow processor. It holds 2,048 vectors of
256 bits in 32 single-port SRAM banks and serves two vector reads and one vector write in every cycle of an 800 MHz
core clock, in ASAP7. A scheduler partition on the west edge queues and orders the requests, four quadrant partitions
of eight banks each hold the data, and the top carries the spine between them, the return merge, the AXI4-Lite
configuration registers, the conflict counters and the clock-gate control.

![routed top level](doc/layout/ukiah_ls_routed.png)

The picture is the routed top level of the base, with the scheduler on the west edge, the four quadrants as blocks and
the spine between them (`make pictures`, run 009). The final top is the same layout with 206 cells added
(`make final-pictures`, [doc/layout/ukiah_ls_final_routed.png](doc/layout/ukiah_ls_final_routed.png)). Routed pictures of the partitions are in [doc/layout/](doc/layout/).

## Targets and results

Each figure names the run that made it. Runs are recorded in [runs/](runs/). The RTL is frozen at commit 3588e8b, and
the final revision is the patch in `eco/` on it. The figures below come from run 011, `make signoff` on a clean checkout
of commit d35529a, which rebuilt both revisions from the committed files and gave the same layouts as runs 009 (base)
and 010 (final scheduler), and from the release runs on that checkout. Release 1.0 is the tag `v1.0` on that commit.

| target | limit | base | final | run |
|---|---|---|---|---|
| setup at SS, 1.25 ns, 5% OCV, extracted | slack at least 0 | +170.7 ps quadrant, +75.3 ps scheduler, +1.8 ps top | +65.8 ps scheduler, +5.9 ps top | 011 |
| hold at SS and FF | slack at least 0 | +14.1 ps quadrant, +18.6 ps scheduler, +13.8 ps top | +13.1 ps scheduler, +13.8 ps top | 011 |
| flat timing across the levels, func and shift | slack at least 0 | setup +5.4 ps (SS), hold +10.2 ps (FF) | setup +14.9 ps, hold +11.6 ps | 011 |
| sustained accesses a cycle, uniform addresses | at least 2.7 | 2.958 | 2.955 | 011 |
| unblocked read latency | at most 9 cycles | 8 | 8 | 011 |
| insertion delay across the hierarchy, SS | 595 ps (clk), 714 ps (clk_axi) | 484.5 ps, 472.1 ps | 485.5 ps, 472.1 ps | 011 |
| skew across the hierarchy, SS | 100 ps | 129.8 ps with the SRAM clock pins, which lead by design; registers 30.1 ps (**open**) | 130.8 ps; registers 31.1 ps (**open**) | 011 |
| idle standard-cell power ratio | at most 15% | 12.62% | 12.85% | 011 |
| SLVT share of cells | at most 32% | 10.10% top, 0.46% scheduler, 0.37% quadrant | 9.99% top, 1.30% scheduler | 011 |
| static drop, stated SRAM mix | 1.5% a level, 3% summed | 0.90% worst level, 1.36% summed | 0.90%, 1.36% | 011 |
| utilization, placed | quadrant 52%, scheduler 49% base and 58% final | 51.91%, 48.75% | scheduler 55.92% | 009, 010 |
| utilization, routed | as above, within 1 point | 52.85%, 50.17% (scheduler **open**) | scheduler 57.68% | 011 |
| scheduler growth | at most 4,000 cells | | +2,969 synthesized (17,947) | 010 |
| pins moved between revisions | none | | 0 of 827, 1,671 and 1,073 (quadrant, scheduler, top) | 011 |
| top cells moved by the final ECO | none | | 0 moved or resized, 206 added | 011 |
| outline | 1.3 : 1 | 447.660 x 344.790 um, 1.298 | the same | 007 |
| plain top channels | at most 12 um | 11.98 um, both channels | the same | 011 |
| top routing layer | partitions M6, top M7 | met at every level | met at every level | 011 |
| DRC, LVS, router markers | none | none at any level | none at any level | 011 |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 011 |
| mutants caught | 26 of 30, 14 of 20 control | quadrant 28 and 16 (own bench), top 28 and 19 | scheduler 28 and 18, top 28 and 19 | 011 |
| cells, synthesized and placed | 19,000, 21,500, 9,000 (estimates) | quadrant 9,630 and 12,220; scheduler 14,978 and 17,923; top 3,753 and 8,199 | scheduler 17,947 and 21,505 (routed) | 009, 011 |

| configuration | `make signoff` | `signoff run --release` |
|---|---|---|
| `ls_quad` (both revisions) | SIGNOFF PASS | SIGNOFF PASS |
| `ls_sched` | SIGNOFF PASS | SIGNOFF PASS |
| `ukiah_ls` | SIGNOFF PASS | SIGNOFF PASS |
| `ls_sched_final` | SIGNOFF PASS | SIGNOFF PASS |
| `ukiah_ls_final` | SIGNOFF PASS | SIGNOFF PASS |

The sign-off command passes at every level of both revisions. Two of the project's own checks stay open (below), so
the design is not signed off in full.

## Closed and open

Closed: the specification ([doc/interface.rst](doc/interface.rst), [doc/plan.rst](doc/plan.rst),
[doc/integration.rst](doc/integration.rst)) and its reviews ([doc/design_review.rst](doc/design_review.rst)); the
ordering models ([doc/ordering_model.rst](doc/ordering_model.rst), `make model`); the RTL of every level at full size,
frozen, and the final revision's patch; the reference model, the top's testbench and the quadrant's own testbench;
synthesis, placement with scan and clock gates, clock trees, routing and GDS of every level of both revisions; the final
scheduler in the base outline and the final top as an ECO on the base top; the pin comparison; the hand-off views of
both revisions with their manifests (`make handoff`, [runs/handoff-base.txt](runs/handoff-base.txt),
[runs/handoff-final.txt](runs/handoff-final.txt)); sign-off at every level of both revisions.

Open, each listed in [signoff/pending](signoff/pending):

- The base scheduler's routed utilization is 50.17% against 49% +- 1. Its hold cells fell from 2,464 to 33; the rest is
  the clock tree (+59.0 um2 from placement to routing) and setup repair. Area recovery on the routed scheduler was
  offered by the resizer and taken back each time, because it cost setup below its margin, and a tree of smaller
  buffers reached 50.06% in a scratch run that was not landed (run 011). The outline is fixed by the lock's die-area
  goal.
- Skew across the hierarchy counts the SRAM clock pins, which lead their banks by about 100 ps at SS so that the SRAM
  inputs need few hold cells at FF (review R2-6). The registers of all levels lie within 31.1 ps.

Also open, though no check fails on them:

- The scheduler's minimum input budgets (60 ps on requests and merge data) are not those of the measured flat arrival
  (as early as -13.2 ps and 28.8 ps). Hold is met across every boundary in the flat check, and the final top's ECO
  carries the delay cells that the final scheduler's write inputs need.
- The quadrant's choice of SRAM clock lead does not yet predict the routed hold of its read registers.
- The base's static drop reads 0.90% and 1.36% in run 011, where run 009's record gives 0.55% and 0.91%; the cause was
  not found.

## Building

The test command is

    make ci

It runs the reference model's tests, the sign-off command's lock, design, bench, coverage and mutant checks,
synthesis and placement of every level with the placement checks, the early sign-off on each placed layout, and the
equivalence check of the placed quadrant, and checks that the final revision's RTL is the patch applied to the frozen
RTL.

`make signoff` builds every level of both revisions to GDS and their hand-off views (`make handoff`, into
`build/handoff/base` and `build/handoff/final` with a manifest each), runs the whole sign-off of `ls_quad`, `ls_sched`,
`ukiah_ls`, `ls_sched_final` and `ukiah_ls_final` with `--record`, and the project's own checks of each revision
(`make own-checks`, `make own-checks-final`). In run 011 it took 50 minutes on 15 cores. `make check-pins` compares every
pin between the revisions. `make hold-cells`, `make hold-budget` and `make arbiter-loop` give the hold-cell classes, the
flat hold measurements and the grant loop's slack. `make model` runs the ordering models and `make bench-16` the package
at 16 banks, both outside CI.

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
| `scripts/` | the project's own checks |
| `doc/` | specification, plan, integration notes, design review, ordering model |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
