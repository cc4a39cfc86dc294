# Ukiah-LS

Ukiah-LS is the local store of one compute core of a wafer-scale dataflow processor. It holds 2,048 vectors of
256 bits in 32 single-port SRAM banks and serves two vector reads and one vector write in every cycle of an 800 MHz
core clock, in ASAP7. A scheduler partition on the west edge queues and orders the requests, four quadrant partitions
of eight banks each hold the data, and the top carries the spine between them, the return merge, the AXI4-Lite
configuration registers, the conflict counters and the clock-gate control.

![routed top level](doc/layout/ukiah_ls_routed.png)

The picture is the routed top level, with the scheduler on the west edge, the four quadrants as blocks and the spine
between them (`make pictures`, run 009). Routed pictures of the partitions are in [doc/layout/](doc/layout/).

## Targets and results

Each figure names the run that made it. Runs are recorded in [runs/](runs/), with the commit of each. The RTL is
frozen at commit 3588e8b. Run 009 is the rebuilt layout of every level after hold repair was fixed at its causes
(layout scripts at commit ed41e4f and the top's setup margin after it), its recorded whole sign-off, the release runs
and the project's own checks.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 1.25 ns, 5% OCV, extracted | slack at least 0 | +170.7 ps quadrant, +75.3 ps scheduler, +1.8 ps top | 009 |
| hold at SS and FF | slack at least 0 | +14.1 ps quadrant, +18.6 ps scheduler, +13.8 ps top | 009 |
| flat timing across the levels, func and shift | slack at least 0 | setup +5.4 ps (SS), hold +10.2 ps (FF) | 009 |
| sustained accesses a cycle, uniform addresses | at least 2.7 | 2.958 | 009 |
| unblocked read latency | at most 9 cycles | 8 | 009 |
| insertion delay across the hierarchy | 595 ps (clk), 714 ps (clk_axi) | 484.5 ps, 472.1 ps (SS) | 009 |
| skew across the hierarchy | 100 ps | 129.8 ps at SS with the SRAM clock pins, which lead by design; registers 30.1 ps (**open**) | 009 |
| idle standard-cell power ratio | at most 15% | 12.62% | 009 |
| SLVT share of cells | at most 32% | 10.10% top, 0.46% scheduler, 0.37% quadrant | 009 |
| static drop, stated SRAM mix | 1.5% a level, 3% summed | 0.55% worst level, 0.91% summed | 009 |
| utilization, placed | quadrant 52%, scheduler 49% (base) | 51.91%, 48.75% | 009 |
| utilization, routed | as above, within 1 point | 52.85%, 50.17% (scheduler **open**) | 009 |
| hold-repair cells | as few as the causes allow | 3,578 quadrant, 33 scheduler, 1,769 top (run 008: 4,501, 2,464, 539) | 009 |
| outline | 1.3 : 1 | 447.660 x 344.790 um, 1.298 | 007 |
| plain top channels | at most 12 um | 11.98 and 11.99 um | 009 |
| top routing layer | partitions M6, top M7 | met at every level | 009 |
| DRC, LVS, router markers | none | none at any level | 009 |
| coverage | 90% of lines and branches | 100% and 100% (top's bench, quadrant's bench) | 009 |
| mutants caught | 26 of 30, 14 of 20 control | quadrant 28 and 16 (own bench), top 28 and 19 | 009 |
| cells, synthesized and placed | 19,000, 21,500, 9,000 (estimates) | quadrant 9,630 and 12,220; scheduler 14,978 and 17,923; top 3,753 and 8,199 | 009 |

The whole sign-off of run 009 gives SIGNOFF PASS at `ls_quad`, `ls_sched` and `ukiah_ls`, and `signoff run --release`
passes at each. Two of the project's own checks stay open (below), so the design is not yet signed off in full.

## Closed and open

Closed: the specification ([doc/interface.rst](doc/interface.rst), [doc/plan.rst](doc/plan.rst),
[doc/integration.rst](doc/integration.rst)) and its reviews ([doc/design_review.rst](doc/design_review.rst)); the
ordering models ([doc/ordering_model.rst](doc/ordering_model.rst), `make model`); the RTL of every level at full size,
frozen; the reference model, the top's testbench and the quadrant's own testbench; synthesis, placement with scan and
clock gates, clock trees, routing, GDS and hand-off views of every level; sign-off at every level.

Open, each listed in [signoff/pending](signoff/pending):

- The scheduler's routed utilization is 50.17% against 49% +- 1. Its hold cells fell from 2,464 to 33; the rest is the
  clock tree and setup repair's upsizing.
- Skew across the hierarchy counts the SRAM clock pins, which lead their banks by about 100 ps at SS so that the SRAM
  inputs need few hold cells at FF (review R2-6). The registers of all levels lie within 30.1 ps.
- The scheduler's minimum input budgets (60 ps on requests and merge data) are not those of the measured flat arrival
  (as early as -13.2 ps and 28.8 ps); hold is met across every boundary in the flat check (+10.2 ps at FF), run 009.
- The final revision: its specification, review, models, testbench and RTL patch are built (`make final-rtl`), and its
  scheduler is synthesized (17,947 cells, +2,969) and routed in the base's outline (57.68% routed, setup +51.6 ps, run
  010). Placement guided by the base database overflowed, so the final scheduler is placed afresh in the base floorplan.
  No pin moved between the revisions (`make check-pins`). The final top's timing, the whole sign-off of both final
  configurations, their own checks, hand-off views of both revisions and release 1.0 are not done.

## Building

The test command is

    make ci

It runs the reference model's tests, the sign-off command's lock, design, bench, coverage and mutant checks,
synthesis and placement of every level with the placement checks, the early sign-off on each placed layout, and
the equivalence check of the placed quadrant, and checks that the final revision's RTL is the patch applied to the frozen
RTL. `make signoff` builds every level to GDS, runs the whole sign-off of
each level with `--record` and then the project's own checks (`make own-checks`); `make hold-cells`, `make hold-budget`
and `make arbiter-loop` give the hold-cell classes, the flat hold measurements and the grant loop's slack. `make model` runs the ordering models and
`make bench-16` the package at 16 banks, both outside CI.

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
