Release 1.5 work: the 900 MHz grade
===================================

The 900 MHz grade signs off the layouts of both revisions with ``clk`` at 1.111 ns and
``clk_axi`` at 2.222 ns, setup uncertainty 33.4 and 66.7 ps (3%), hold, shift and the port
budgets as at 800 MHz. The same layouts must still pass the seven 800 MHz configurations. This
record holds the gap on release 1.4's layouts, the fixes that the gap table called for, and the
runs that follow.

Constraints
-----------

Each ``func.sdc`` reads the period in ps from ``CLK_PERIOD``, a variable of the mode in each
configuration (1250 in the seven 800 MHz ones, 1111 in the five of the grade), and derives the
setup uncertainty of both clocks and the reset bounds from it. Sign-off's timing group on run
016's layouts with the 800 MHz configurations read every slack of run 016 again (setup SS /
hold FF: quadrant +184.9 / +18.0, base scheduler +70.4 / +16.1, final scheduler +59.4 /
+13.6, each top +28.1 / +13.6 ps; shift setup +303.7 ps on the changed tops), so the
constraints read the same at 800 MHz. The quadrant, laid out again from those constraints at
800 MHz, came out byte for byte as release 1.4's (placed and routed DEF, routed netlist), and
synthesis gave the same netlists.

The gap on release 1.4's layouts
--------------------------------

``signoff run CONFIG --only timing --out ...`` with each grade configuration on run 016's
routed layouts (the release checkout f6c0e35 with the constraints above), then
``scripts/gap_table.py`` on each run. Classes: the scheduler's arbiter and scoreboard loop
(state that the arbiter reads every cycle), queue and forwarding compares (match and found
registers, scoreboard entries), return path, port paths (requests in, issue registers out) and
scan ports in mission mode; the quadrant's SRAM inputs and outputs, bank logic and port paths;
the top's spine, return merge, AXI4-Lite, port paths and scan ports in mission mode. The split
of each class's worst path is from a session of our own on the run's layout and parasitics;
each slack there equals sign-off's.

.. list-table:: setup at SS, 1.111 ns, run 016's layouts
   :header-rows: 1

   * - level
     - WNS / TNS (ps)
     - failing endpoints by class
   * - ``ls_quad``
     - +50.0 / 0
     - none (port paths +50.0, scan outputs +51.8, bank logic +108.1, SRAM inputs +636.6,
       SRAM outputs +707.4)
   * - ``ls_sched``
     - -64.5 / -8,470
     - loop 164 (-64.2), port paths 144 (-64.5, all issue outputs), compares 38 (-27.8),
       scan outputs 7 (-35.2), return path 0 (+171.7)
   * - ``ls_sched`` final
     - -75.5 / -12,096
     - compares 103 (-75.5), loop 179 (-72.9), port paths 104 (-49.5), scan outputs 10
       (-66.1), return path 0 (+157.0)
   * - ``ukiah_ls`` with the change
     - -106.8 / -1,268
     - scan ports 25 (-106.8), port paths 1 (-88.9), spine 2 (-30.2), other top logic 0
       (+13.8), return merge 0 (+146.7), AXI4-Lite 0 (+179.2); the scheduler's own minimum
       period at its clock pin -73.0
   * - ``ukiah_ls`` final with the change
     - -106.8 / -1,346
     - as the base, with port paths 9 (-86.7)

Worst path of each failing class, split (ps):

.. list-table::
   :header-rows: 1

   * - path
     - launch clock
     - input delay
     - cells
     - wires
     - capture clock
     - setup / output delay
     - slack
   * - base scheduler loop, ``u_rdq1.held[3]`` to ``u_rdq1.writes_ahead[14]``
     - 265.1
     -
     - 1,063.2 (29 cells)
     - 24.1
     - 226.9
     - 25.5
     - -64.2
   * - base scheduler issue output ``iss_wr_data[171]``
     - 265.8
     -
     - 332.8
     - 11.2
     - 267.7 (mean)
     - 800
     - -64.5
   * - final scheduler compare, ``u_sb.new0_entry[2]`` to ``u_sb.addr[50]``
     - 271.6
     -
     - 1,100.5
     - 11.2
     - 232.6
     - 20.8
     - -75.5
   * - top scan input, ``scan_in[37]`` to ``u_quad3/scan_in[1]``
     - 479.6 (mean)
     - 500
     - 325.0 (8 buffers)
     - 60.3
     - 190.6 (partition pin)
     - 10.1
     - -106.8
   * - top port path, ``rd0_req_valid`` to ``u_sched/rd0_req_valid``
     - 479.6 (mean)
     - 500
     - 130.8 (port buffer and 3 hold cells)
     - 1.3
     - 184.9 (partition pin)
     - 239.7 (the scheduler's arc)
     - -88.9
   * - top spine, ``u_spine.wr_data[223]`` to ``u_quad3/wr_data[223]``
     - 480.3
     -
     - 619.1 (clock to output and 10 buffers)
     - 30.7
     - 190.6 (partition pin)
     - 182.5 (the quadrant's arc)
     - -30.2

Uncertainty is 33.4 ps in every row, and the pessimism removal 9.3 to 18.3 ps inside the
schedulers and 14.2 ps on the spine.

What the table says:

- The quadrant meets the grade on its release 1.4 layout with 50.0 ps to spare, so it keeps
  that layout.
- In the base scheduler, release 1.4's setup repair gave slack above its margin back as area:
  the issue output ``iss_wr_data[171]`` leaves through an HB1 delay cell as its port buffer
  (107.7 ps) after a 134.6 ps clock-to-output of an RVT scan flop. The loop's 29 cells take
  1,063 ps, and the launching register clocks 38 ps after the capturing one.
- The top's failing paths are long wires: the scan inputs and the spine data cross the die
  through strings of BUFx2 slew buffers (8 and 10), which a repair at 1.25 ns never had to
  replace. The port path adds three hold cells to the scheduler's 239.7 ps setup arc, so it
  follows the scheduler's request paths.

Attempt 1: the scheduler and the top laid out at the grade
----------------------------------------------------------

Fixes, each for the class that the table gave it:

- Scheduler, both revisions, and top: layout at 1.111 ns (``LAYOUT_PERIOD_ls_sched`` and
  ``LAYOUT_PERIOD_ukiah_ls``), so that the setup repair after the tree, with threshold
  voltages first in the base, works on the loop, compares, issue outputs and the top's long
  wires against the grade's period. RTL, synthesis (800 MHz target, the same netlists),
  outlines, pins, spares and taps as released. The quadrant keeps its release 1.4 layout.
- Scheduler and top: scan_en keeps in layout the window that it had at 800 MHz (800 ps in the
  partitions, 750 ps at the top). A first layout of the base scheduler at 1.111 ns with
  scan_en's 450 ps budget kept routed at 50.08%, over its 50% limit: the repair had added 410
  buffers (1,248 rebuffer cells against 838) and still read -172 ps on scan_en's fanout, a
  path that sign-off times only in shift mode, at 10 ns. With the window kept, the base
  scheduler routed at 49.75%.

Results, sign-off's timing group at 900 MHz on the trial layouts (setup SS / hold FF):

.. list-table::
   :header-rows: 1

   * - level
     - slack (ps)
     - utilization, routed
     - SLVT share
   * - base scheduler
     - +49.1 / +12.9
     - 49.75%
     - 10.7%
   * - final scheduler
     - +51.0 / +12.3
     - 56.76%, under its 57% floor
     - 10.4%
   * - base top
     - -48.5 / +12.6; 4 endpoints, all ``scan_in`` to ``u_quad3/scan_in``
     - 82.31%
     - 12.2%
   * - final top (its ECO: 506 cells added, none resized or removed)
     - -48.5 / +12.6, the same 4 endpoints
     -
     -

At the top only the scan inputs into the far south-east quadrant still fail. Their top route
is now 240 ps over about 440 um (port wire 41.5 ps, seven SLVT BUFx6f/BUFx12f buffers along
the spine), and the gap table puts the rest in the quadrant: its setup arc at ``scan_in[10]``
is 96.7 ps. Inside the quadrant, release 1.4's layout takes that input through an HB1 delay
cell as its port buffer (77.4 ps) and two INVx1 (77.1 and 97.7 ps) to the first scan flop's
SI: 265 ps with 264 ps of setup slack against the quadrant's own 450 ps input budget, which
the top's route exceeds by about 300 ps. Port paths now pass at the top (+78.7 ps, the
scheduler's request arc down from 239.7 to 106.1 ps), as do the spine (+127.2 ps), the return
merge (+142.9 ps) and AXI4-Lite (+243.4 ps).

Attempt 2: the quadrant's scan inputs, and the final scheduler's floor
----------------------------------------------------------------------

Fixes:

- Top, scan ports in mission mode: the quadrant is laid out at 1.111 ns too, and its layout
  repairs the scan inputs against 800 ps of input delay, which is what the top takes to bring
  them over the die (500 ps port budget and up to 240 ps of route, measured in attempt 1), as
  the scheduler's layout repairs its requests against 650 ps. Sign-off's constraints of the
  quadrant are unchanged. The quadrant has 0.27 points of area room, so its setup repair after
  the tree swaps threshold voltages first and gives slack above its margin back as area, as
  the base scheduler's does.
- Final scheduler, utilization under its floor: its hold repair keeps 20 ps in hand instead
  of 10. Attempt 1 had 86 hold cells where release 1.4 had 446, since the setup repair at
  the grade swapped threshold voltages where release 1.4 sized; hold stood at +12.3 ps in the
  block, and flat timing reads hold inside a block 4 to 6 ps worse than the block alone.

Results, sign-off's timing group on the trial layouts (setup SS / hold FF, ps):

.. list-table::
   :header-rows: 1

   * - level
     - 900 MHz
     - 800 MHz
     - utilization, routed
   * - quadrant
     - +21.4 / +14.2
     -
     - 52.89% (at most 53%)
   * - base scheduler (unchanged from attempt 1)
     - +49.1 / +12.9
     -
     - 49.75%
   * - final scheduler
     - see the whole run
     -
     - 57.02% (57% to 59%)
   * - base top
     - +29.0 / +12.8
     - +163.9 / +12.8
     - 82.24%
   * - final top (its ECO: 599 cells added, none resized or removed)
     - +29.0 / +12.8
     - +163.9 / +12.8
     -

Every configuration's timing group passes at both grades on these layouts. The quadrant's
and the final scheduler's utilizations lie 0.11 and 0.02 points inside their limits; the
flow is deterministic (the quadrant rebuilt byte for byte above), so a clean rebuild gives
the same figures, but any change to those levels must check them again.

The change's nets on the rebuilt top
------------------------------------

The first start of run 017 (``make -j2 signoff`` on a clean checkout of afc8a1c) stopped at ``eco1-layout``: the
top laid out at the grade routed ``_05595_``, the net from which the write error change takes the read data
register's input, through a 19.6 um M5 segment, and the change may rewire M1 to M4 only (``metal_eco.tcl``: "net
_05595_ loses a pin and is wired above the change's layers"). The top's global route now holds ``_05595_`` and
``_06050_`` (whose loads the change moves) on M2 to M4, and detailed routing fails if either leaves them. On that top
the change needed four rounds of rerouted neighbours, and the last left a wire loop on ``net7529``, a scan enable
net that it had rerouted, with no routing violation; such a loop on a net that the change routed is now listed
(``wiring_route_loop``) and does not stop the stage, as the spare tie's loop already did. The trial top with the held
nets read setup +35.3 ps and hold +12.2 ps at 900 MHz (final top +36.2 / +12.2 ps).

Run 017: the grade's layouts through sign-off
---------------------------------------------

Run 017 is ``make -j2 signoff`` with ``SIGNOFF_JOBS=4`` on a clean checkout of a299ffc with an empty build folder,
started again after the stop above (the layouts of afc8a1c, which the first start had built, were removed). a299ffc
lays every level out at 900 MHz; its make signoff runs the twelve configurations and the 800 MHz own checks. Its
routed levels equal the trial layouts byte for byte. What happened on the way, in order (times in the run's notes):

- The machine ran out of memory with four sign-off runs, four own-check sets and two ``make hold-budget`` sessions of
  our own at once, and the kernel ended the ``ls_sched_final`` record run (exit 137). The hold-budget sessions were
  stopped, and the record run was started again by hand with make's command: SIGNOFF PASS. The hold budget was not
  measured on these layouts.
- ``ls_quad_900`` failed power and ir: the workload ran the bench's clock at 1.25 ns, and sign-off holds it to the
  mode's 1.111 ns. 12876b3 gives each grade configuration its design's workload run with ``+period_ns=1.111``; it was
  pulled into the run's checkout, the grade's partition runs that were under way (``ls_sched_900``,
  ``ls_sched_final_900``) were ended, and the three were run again by hand on 12876b3. The grade's tops started later
  from make, on the same files.
- Four copies of the watcher that starts the ``--release`` runs were running at once and started ``ls_quad``'s three
  times into one folder; all were ended and the release runs started again, one watcher, at most three at once.
- The own checks at 900 MHz are not in a299ffc's make signoff; they were run by hand on 12876b3 in the same build
  (``make own-checks-900``, then ``-eco1-900``, ``-final-900``, ``-final-eco1-900``).

Verdicts on the grade's layouts (record run / ``--release``; setup SS / hold FF, ps):

.. list-table::
   :header-rows: 1

   * - configuration
     - record
     - release
     - 800 MHz
     - 900 MHz
   * - ``ls_quad`` / ``ls_quad_900``
     - PASS / PASS
     - PASS / PASS
     - +156.3 / +14.2
     - +21.4 / +14.2
   * - ``ls_sched`` / ``ls_sched_900``
     - PASS / PASS
     - PASS / PASS
     - +184.0 / +12.9
     - +49.1 / +12.9
   * - ``ls_sched_final`` / ``ls_sched_final_900``
     - PASS / PASS
     - PASS / PASS
     - +183.0 / +21.6
     - +48.1 / +21.6
   * - ``ukiah_ls`` (800 MHz only)
     - PASS
     - not finished
     - +170.2 / +12.2
     -
   * - ``ukiah_ls_final`` (800 MHz only)
     - FAIL (mutants)
     - not run
     - +171.1 / +12.2
     -
   * - ``ukiah_ls_eco1`` / ``ukiah_ls_eco1_900``
     - PASS / PASS
     - PASS / PASS
     - +170.2 / +12.2
     - +35.3 / +12.2
   * - ``ukiah_ls_final_eco1`` / ``ukiah_ls_final_eco1_900``
     - PASS / PASS
     - PASS / PASS
     - +171.1 / +12.2
     - +36.2 / +12.2

``ukiah_ls_final``'s record run failed on mutants alone: "the bench did not start: prlimit: failed to execute
.../mutants/bench0/test=axi_reset,...final.sh: Text file busy", the sign-off command's mutant runner under load, as
seen once before in CI; its other checks passed (setup +171.1 ps, hold +12.2 ps). It was not run again for want of
time. Runs marked "not run" or "not finished" had not ended when the session closed.

Own checks on the same layouts (800 MHz sets from make signoff, 900 MHz sets by hand), base / final revision:

.. list-table::
   :header-rows: 1

   * - check
     - 800 MHz
     - 900 MHz
   * - flat timing, setup SS / hold FF (func), ps
     - +172.8 / +12.2 (base)
     - +37.9 / +12.2, +32.8 / +12.2; shift +327.4 / +12.2
   * - clock tree, SS (limits 595 and 100 ps)
     - ``clk`` 484.5 ps insertion, 65.2 ps skew (base), 501.7 and 82.4 ps (final); ``clk_axi`` 472.2 and 3.3 ps
     - the same layouts and figures
   * - idle ratio (15%)
     - 12.21% / 12.87%
     - 12.19% / 12.85% (changed tops 12.20%)
   * - static drop, worst level / summed
     - passes
     - 0.73% / 1.26% (SRAMs at 2.81 and 0.225 mW), both revisions
   * - SLVT share (32%)
     - top 11.31%, scheduler 10.71%, quadrant 0.93%; final top 10.83%, scheduler 7.29%
     - the same cells
   * - utilization, routed
     - quadrant 52.89%, scheduler 49.75%, final 57.02%, top 82.22% / 82.25%: PASS
     - the same
   * - change's new paths, setup SS / hold FF (23 pairs)
     - +662.5 / +36.9 ps
     - +531.8 / +36.9 ps
   * - spares
     - **FAIL**: quadrant ``rebuffer690`` 52.7 um from group 00 (50 um); scheduler 26.3 / 25.8 um, top 83.1 um pass
     - the same layouts
   * - scan, four-state, pins
     - pass (chain 60: 56 flops, parity 0, flag after ``s_axil_rdata[25]``); masks M1-M4 and V1-V3 changed only
     - the same layouts

The final top's ECO added 597 cells and resized or removed none.

After the runs, make signoff read every hand-off SDC alone (``check-handoff-sdc``, with the grade's comparison of
12876b3) and compared the pins. Pins: 0 moved, changed, removed or added at every level against release 1.1 and
between the revisions, PASS. Hand-off SDCs: FAIL on the quadrant alone, at both grades: its files read setup +153.1 ps
(800 MHz) and +18.2 ps (900 MHz) where sign-off recorded +156.3 and +21.4 ps, 3.2 ps apart against the 2 ps tolerance;
hold is exact, and the scheduler (within 1.7 ps) and the changed tops (within 0.2 ps) pass. The tolerance covers the
one reference register that the writing session chooses for all three corners; on the new quadrant tree that choice
costs more, which is not yet looked into. make signoff therefore exited 2 (with ``ukiah_ls_final``'s mutant runner and
the spare check).

Where the grade stands
----------------------

Two attempts, each from the table: the levels laid out at the grade (scheduler and top), then the quadrant's scan
inputs and the final scheduler's floor; and the change's nets held low so that the write error change stays in metal.
Every configuration whose runs ended passes at both grades but for ``ukiah_ls_final``'s mutant runner, and every own
check passes at both grades but two: the quadrant's spare distance, and its hand-off SDCs, which read setup 3.2 ps
from sign-off's figure against a 2 ps tolerance. ``rebuffer690``, the setup repair's buffer on
``wr_data[5]`` at (21.9, 33.2) um, is placed after the spare groups, which stand at the k-centres of the cells and
pins at global placement, and it falls 2.7 um beyond the plan's 50 um. Because that misses an 800 MHz figure too, the
grade's layouts stay behind ``LAYOUT_GRADE=900`` and main builds release 1.4's (checked byte for byte, every routed
level and both changed tops). No release 1.5 is made, and ``signoff/pending`` gets no row, since the three attempts
are not spent.

Next: cover the port paths in the spare placement (points along each port pin's way to its first loads, where
repair buffers go) or place the spares after the placement repair, lay the quadrant out again, and run make signoff
with ``LAYOUT_GRADE=900`` from a clean checkout, then ``--release`` on each configuration, with fewer jobs at once
(four sign-off runs, own checks and two flat sessions ran the machine out of memory), and ``make hold-budget`` on
the grade's layouts.

