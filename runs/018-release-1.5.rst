Release 1.5: one set of layouts at 900 MHz
==========================================

Run 017 laid every level out at 1.111 ns behind a switch and left three faults: the quadrant's
spare distance, the quadrant's hand-off SDCs, and no whole clean run of the twelve
configurations on one commit. This record holds the fixes, each with its cause and its figures
before and after, and run 018, ``make -j3 signoff`` on a clean checkout of the commit that lays
every level out at 900 MHz and has no switch left.

Quadrant spare distance
-----------------------

Cause. The spare groups stand at the centres of the logic cells, ports and SRAM pins at global
placement, chosen so that the farthest such point is as near as possible to a group. Setup
repair after the groups are placed then buffered the quadrant's write data nets between their
pins on the south edge and their first loads in all eight banks, where no cell stood at global
placement. On run 017's quadrant, ``rebuffer690`` on ``wr_data[5]`` stood 33 um north of its pin
and 52.7 um from group 00, against the plan's 50 um.

Fix. In the quadrant the covered points also lie every 4 um along each port's way to the cells
on its net at global placement: square off the pin's edge, then one turn at the cell's row or
column, none over an SRAM (``flow/spares.tcl``, ``spare_port_ways`` in the quadrant's settings).
The group count stays at 11 (154 cells, 0.97% of the quadrant's routed logic cells). The
scheduler and the top keep their groups as before. A scheduler laid out with the ways covered
came out of the tree builder 49 ps early (201.7 ps against its 250 ps target), and the root
buffers that bring both revisions' trees to one arrival step by 8 to 24 ps, so it stopped at
258.3 ps; its routed spare distance, 26.3 um of 30, and the top's, 83.1 um of 90 (run 017),
leave no cell outside.

Every group of the new quadrant is needed to keep its cells within reach, so the spare
check's bad case, which takes one spare out of group 04, now also leaves one cell beyond 50 um.
``make check-spares-bad`` allows that one distance fault beside the four it names. A case that
removes no spare (``SPARES_BAD_REMOVED=spare_g04_nand99``) fails it.

.. list-table:: the quadrant, run 017 against run 018
   :header-rows: 1

   * - figure
     - run 017
     - run 018
   * - largest distance to a full group (routed)
     - 52.7 um (``rebuffer690``)
     - 41.1 um (``_15130_``, group 00)
   * - largest distance at placement (the groups' own points)
     - 43.5 um
     - 41.8 um
   * - routed utilization (53% at most)
     - 52.89%
     - 52.78%
   * - setup SS / hold FF at 800 MHz
     - +156.3 / +14.2 ps
     - +191.3 / +14.5 ps
   * - setup SS / hold FF at 900 MHz
     - +21.4 / +14.2 ps
     - +56.4 / +14.5 ps

The top and the quadrant's new views
------------------------------------

With the quadrant laid out again, the top, laid out on its new views, read -0.1 ps at
900 MHz (hand-off SDCs at SS, one endpoint): ``scan_in[45]`` into ``u_quad3`` in mission mode,
over 10 buffers and 395 ps of the top's wire, against 282 ps in run 017. The top's layout
constraints time ``scan_en`` into the quadrants within the core clock's period, which its tree
across the die misses by 570 ps and which no sign-off mode times, and setup repair after the
tree works from the worst end. Led by that end, it left the reachable scan input paths short.
The top's repair now also closes the ends within reach when its worst end cannot be mended
(``setup_close_reachable``, a layout hook in ``tools/``). The top then read +29.4 ps at
900 MHz and +164.3 ps at 800 MHz, hold +12.5 ps at FF, and routed at 82.39% of its core
(82.22% in run 017).

Quadrant hand-off SDCs
----------------------

Cause. The writer loaded SS, TT and FF in one session, so ``at_mean_arrival`` picked the one
register nearest the mean clock arrival at all three corners. Sign-off loads one corner a run
and picks the nearest at that corner. "Nearest" compares the midpoint of each register's early
and late arrival, while setup reads the late one. On run 017's quadrant at SS:

.. list-table::
   :header-rows: 1

   * - register
     - early
     - late
     - midpoint
   * - ``g_bank[6].u_bank.read_data[12]`` (hand-off file)
     - 253.1
     - 291.2
     - 272.16
   * - ``g_bank[3].u_bank.read_data[56]`` (sign-off)
     - 249.9
     - 294.4
     - 272.13

Both lie within 0.03 ps of the mean (272.13 ps), but their late arrivals differ by 3.2 ps,
which is exactly the gap on the worst path (``g_bank[3].u_bank.read_data[250]`` to
``scan_out[8]``: arrival 550.6 ps in both, required 703.7 against 706.9 ps). No one register
serves all three corners: sign-off's register at SS lies 4.1 ps from the mean at FF.

Fix. The writer runs once for each corner, with only that corner's views loaded, and writes
``LEVEL_MODE_CORNER.sdc``, whose header names the corner and each reference register with its
early, late and mean arrival. The readers take the file of their own corner, and the manifest
lists the 27 SDC files of each revision and fails a file whose header names another corner.
The 2 ps tolerance stays. Read on run 017's layouts, every level of the four revisions then
equalled sign-off's worst setup and hold at both grades (the quadrant +156.3 and +21.4 ps,
the final scheduler +183.0 and +48.1 ps, which had been 1.7 ps off), and the five broken
copies of ``make check-handoff-sdc-bad`` and the 22 of ``make handoff-bad`` (one new, a file
whose header names another corner) failed with their messages. The ``func_900`` comparison,
which a comma had split when it stood behind the switch, now always runs.

Smaller fixes
-------------

* The top's layout holds to M2-M4 the nets that the write error change takes pins from, found
  by the change's own queries on its edits file (``flow/metal_eco_query.tcl``, moved verbatim
  from ``flow/metal_eco.tcl``). On run 017's top they are ``_05595_`` (the read data register's
  input), ``_06050_`` (whose loads move) and the tie nets of groups 8 and 9, which already lay on
  M1 to M4. The scan input found by walking chain 60 is left out, because that walk reads the
  routed wires. An edits file that names a missing net or instance stops global routing. The
  change's edited DEF, netlist and net list from the moved procedures equal run 017's.
* The power check's window run must end within one period of the bench's clock, read from its
  ``+period_ns`` argument (1.25 ns when none is given), in place of a fixed 1,250 ps. A run that
  stops 1,200 ps early at 1.111 ns now fails.
* The floorplan check sources the top's settings without the flow's setup; the edits file is
  found from the settings file's own folder (the first CI run of this work stopped there).

Memory
------

Measured on run 017's layouts, one job alone in a memory cgroup of its own:

.. list-table::
   :header-rows: 1

   * - job
     - peak
     - at
     - time
   * - top sign-off run (``ukiah_ls_eco1_900``, 15 cores)
     - 13.6 GiB
     - routing, 2 minutes in (drc 9.8 GiB for 20 minutes)
     - 31 min
   * - partition sign-off run (``ls_quad_900``, ``ls_sched_900``)
     - 11.7, 10.8 GiB
     - routing and timing
     - 6.5, 12.0 min
   * - one set of own checks at 900 MHz, one job
     - 7.7 GiB
     - power simulations
     - 52 min
   * - the same set, four jobs
     - 13.4 GiB
     - both power simulations at once
     - 20 min
   * - one flat timing session
     - 2.1 GiB
     -
     - 2 min
   * - ``make hold-budget``
     - 2.0 GiB
     -
     - 4 min

Three tops on 15 cores each could reach 40.7 GiB together. ``make signoff`` therefore runs three
jobs at once and each sign-off run on five cores (``SIGNOFF_JOBS``, ``SIGNOFF_CORES``), and each
configuration's ``--release`` run follows its ``--record`` run in the same jobs, with nothing run
by hand beside it. The own checks add ``make hold-budget``.

Run 018
-------

A clean clone of commit c01b277 with an empty build folder, ``make -j3 signoff`` started at 10:19. Its layout steps
(synthesis, every level of both revisions to GDS and views, the write error change on both tops, their views and
mask lists, and the hand-off of the four revisions) ran on that commit and on 5669f68, to which the checkout was moved
forward at 10:23; the commits up to the last one below change only the Makefile's sign-off phase, the documents and
the pictures, so every layout input is the same. The sign-off phase was then started three times:

#. 11:00, three jobs of five cores: ``ls_quad``, ``ls_sched`` and ``ls_sched_final`` passed, and the run was stopped
   during the grade's partition runs, to put the own checks ahead of the release runs (2ae2f63).
#. 11:18, ``make -j3 signoff SIGNOFF_STEPS="handoff-base handoff-final"`` on 2ae2f63 (the first try of it redid every
   step, since the hand-off copies and the change's rounds always run, and was stopped in its first minute; the two
   hand-off steps then ran again, because that stop cut their SDC writing short). The six partition record runs
   passed. The own checks then took every job as the partitions ended, and three sets, which run their checks one
   after another, held the three jobs at a load of 5 of 15 while the tops waited, so the run was stopped at 12:10.
#. 12:11, the sign-off phase of 1513bd0 (four jobs of four cores, two sets of own checks first, the hand-off and pin
   checks once the record runs and own checks have ended, beside the release runs), with the six partition runs kept:
   ``make -k -j4 -o signoff-run-ls_quad ... own-checks own-checks-900 signoff-runs own-checks-final ...``, then ``make
   -k -j4 -o ... check-handoff-sdc check-pins-release check-pins-eco1 signoff-releases``.

The record runs and own checks ended at 14:25 with status 0. The second step then read the hand-off SDCs and
compared the pins, which passed, but its release runs named the phony record targets as prerequisites, so that make
began ``ukiah_ls``'s record run again, which overwrote that run's log and report folder. It was stopped at 14:33;
``ukiah_ls``'s first record run had passed (its verdict line is in the run's log, and its figures in
``runs/signoff.csv``). ``make check-handoff-sdc`` was run by hand on the finished results, and the release runs were
started by a script with the rule's own command, four at once, the shipped tops first and the first four starts
150 s apart. Commit 4531441 takes the record runs out of the release rule's prerequisites.

The machine's memory in use peaked at 31.7 GB (samples every 30 s) up to the end of the own checks, with two tops and
two sets of own checks at once.

The routed levels equal, byte for byte (placed and routed DEF), those of a build of the same flow that was made
beside it before the run, and the pictures in ``doc/layout`` are drawn from that build.

Record runs, all on the layouts above (setup at SS and hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - configuration
     - ``--record``
     - setup / hold
     - release 1.4 (800 MHz) or run 017 (900 MHz)
   * - ``ls_quad``
     - SIGNOFF PASS
     - +191.3 / +14.5
     - +184.9 / +18.0
   * - ``ls_quad_900``
     - SIGNOFF PASS
     - +56.4 / +14.5
     - +21.4 / +14.2
   * - ``ls_sched``
     - SIGNOFF PASS
     - +184.0 / +12.9
     - +70.4 / +16.1
   * - ``ls_sched_900``
     - SIGNOFF PASS
     - +49.1 / +12.9
     - +49.1 / +12.9
   * - ``ls_sched_final``
     - SIGNOFF PASS
     - +183.0 / +21.6
     - +59.4 / +13.6
   * - ``ls_sched_final_900``
     - SIGNOFF PASS
     - +48.1 / +21.6
     - +48.1 / +21.6
   * - ``ukiah_ls``
     - SIGNOFF PASS
     - +163.7 / +12.5
     - +28.1 / +13.6
   * - ``ukiah_ls_final``
     - SIGNOFF PASS
     - +164.1 / +12.5
     - +28.1 / +13.6
   * - ``ukiah_ls_eco1``
     - SIGNOFF PASS
     - +163.7 / +12.5
     - +28.1 / +13.6
   * - ``ukiah_ls_final_eco1``
     - SIGNOFF PASS
     - +164.1 / +12.5
     - +28.1 / +13.6
   * - ``ukiah_ls_eco1_900``
     - SIGNOFF PASS
     - +28.8 / +12.5
     - +35.3 / +12.2
   * - ``ukiah_ls_final_eco1_900``
     - SIGNOFF PASS
     - +29.2 / +12.5
     - +36.2 / +12.2

Every record run passed every check that applies, DRC, LVS, mutants and coverage among them (mutants: quadrant 28
of 30 and 16 of 20, scheduler 29 and 19, final scheduler 29 and 20, changed tops 30 and 20; coverage 100% of lines
and branches everywhere). The schedulers are byte for byte run 017's, so their figures are run 017's. The changed
tops are clean under ``[frozen]``: one cell counted as added (the tie cell that gains its first connection), none
removed, resized or moved, 40 nets rerouted on the base top and 46 on the final one, V4 to M9, pins and outline
unchanged. The change was clean in the seventh of its eight rounds on the base top (17 neighbours rerouted) and in
the fourth on the final one (9), and it changed M1 (47 and 54 shapes), V1, M2, V2, M3, V3 and M4. The final top's ECO
added 564 cells and moved or resized none.

Own checks, all passed at both grades (``make own-checks`` and the ``-final``, ``-eco1``, ``-final-eco1`` sets and
their ``-900`` twins):

.. list-table:: the changed tops (base / final)
   :header-rows: 1

   * - check
     - 800 MHz
     - 900 MHz
   * - flat timing, setup SS
     - +147.6 / +147.0 ps
     - +12.7 / +12.1 ps
   * - flat timing, hold FF
     - +12.5 / +12.5 ps
     - +12.5 / +12.5 ps
   * - flat timing, shift setup SS
     - +307.1 / +301.1 ps
     - the same
   * - insertion and skew of ``clk`` at SS
     - 508.7 and 64.8 ps / 524.3 and 80.4 ps
     - the same
   * - idle ratio
     - 11.93% / 12.57%
     - 11.90% / 12.55%
   * - drop, worst level and summed
     - 0.95% and 1.42%
     - 1.07% and 1.59%
   * - SLVT share, top / scheduler / quadrant
     - 14.66% / 10.71% / 1.57% (final 14.13%, 7.29%)
     - the same cells
   * - paths through the flag, setup SS and hold FF
     - at least +640.2 and +20.0 ps, 23 pairs a mode
     - at least +509.5 and +20.0 ps

Utilization routed 52.78% (quadrant), 49.75% and 57.02% (schedulers), channels 11.98 and 11.99 um; chain 60 at 56
flops with parity 0, longest chain 392, shift through every chain passes; spares: quadrant 41.1 um, scheduler 26.3
um (final 25.8 um), top 81.4 um, 12 used by the change. Pins against release 1.1 and between the revisions: 0 moved,
changed, added or removed anywhere. The spare check's bad case (``make check-spares-bad``) fails the broken copy
with the removed spare, its two count faults, the floating input and one distance fault (``_11954_`` 53.8 um from
group 02), and passes as a case.

The hand-off SDCs, read alone (``make check-handoff-sdc``), equal sign-off's worst setup and hold at every level,
revision and grade, to the 0.1 ps printed; the unchanged tops' ``func_900`` files read +28.8 and +29.2 ps, which no
configuration records. ``make check-handoff-sdc-bad`` on these files failed each of its five broken copies with
its message (a missing source, a missing port, an output without a delay, a recorded figure moved beyond the
tolerance, and a ``func_900`` file with the 800 MHz period).

Hold budget (``make hold-budget``, base revision): the quadrants' endpoints read the same hold flat as alone (worst
+14.5 ps), and the scheduler's at most 2.2 ps worse (+12.9 ps). The earliest arrivals at the quadrants' inputs, from
the quadrant's mean clock arrival at FF (309.7 ps), against their 30 ps budget:

.. list-table::
   :header-rows: 1

   * - input group
     - earliest (ps)
   * - ``wr_data`` (1,024 pins)
     - **16.1** (``u_quad0/wr_data[67]``); 13 pins of ``u_quad0`` and ``u_quad2`` under 30
   * - ``wr_bank``, ``rd0_row``, ``rd0_bank``
     - 31.4, 33.0, 37.4
   * - ``rd1_bank``, ``rd1_row``, ``wr_row``
     - 39.7, 39.8, 40.7
   * - ``rd0_valid``, ``rd1_valid``, ``wr_valid``, ``scan_in``
     - 44.2, 42.7, 47.6, 48.0
   * - ``rst_in``
     - 96.0

So the quadrants' 30 ps input budget is not kept on 13 write data pins (release 1.4: at least 32.0 ps). Hold itself is
met, because the quadrant's own input paths hold more than the budget, but the top no longer delivers what the
quadrant was laid out against. The cause was not looked into in this run. The top's new setup repair, which also
closes ends within reach, and the new quadrant's tree are the changes that can move these arrivals. A fix at the
top, whose hold repair would have to see the quadrant's input budget, needs another top layout.

Release runs (``signoff run CONFIG -j 4 --release --out build/signoff-releases/CONFIG``, from 14:34). The machine's
memory in use peaked at 29.0 GB with the four shipped tops at once.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``ls_quad``
     - SIGNOFF PASS ls_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``ls_sched``
     - SIGNOFF PASS ls_sched: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``ls_sched_final``
     - SIGNOFF PASS ls_sched_final: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   * - ``ls_quad_900``
     - SIGNOFF PASS ls_quad_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``ls_sched_900``
     - SIGNOFF PASS ls_sched_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``ls_sched_final_900``
     - SIGNOFF PASS ls_sched_final_900: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   * - ``ukiah_ls``
     - SIGNOFF PASS ukiah_ls: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``ukiah_ls_final``
     - SIGNOFF PASS ukiah_ls_final: 31 passed; not applicable: antenna, rebuilt, faults
   * - ``ukiah_ls_eco1``
     - SIGNOFF PASS ukiah_ls_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   * - ``ukiah_ls_final_eco1``
     - SIGNOFF PASS ukiah_ls_final_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   * - ``ukiah_ls_eco1_900``
     - SIGNOFF PASS ukiah_ls_eco1_900: 31 passed; not applicable: antenna, rebuilt, faults
   * - ``ukiah_ls_final_eco1_900``
     - SIGNOFF PASS ukiah_ls_final_eco1_900: 31 passed; not applicable: antenna, rebuilt, faults

Every configuration passed ``--release``. Release 1.5 is not made from this run: the quadrants' input hold budget
is not kept on 13 write data pins, and the sign-off phase did not run end to end as one ``make signoff`` of one
commit. Both call for another run, after a top layout whose hold repair sees the quadrants' 30 ps budget.
