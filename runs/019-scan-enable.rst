Run 019: sign-off times scan_en in shift mode
=============================================

Finding
-------

Every level's shift constraints held ``scan_en`` at 1 by case analysis, and every mission constraint held it at 0.
In both sign-off modes ``scan_en`` was therefore a constant, and no path from it was timed at any level of either
revision or grade, nor in the flat timing or the hand-off SDCs, which read the same files. Nothing bounded its
switch between shift and capture at the scan flops' ``SE`` pins and the clock gates' test enables. The plan, the
head of each layout constraint file and the placement script said that sign-off timed it in shift mode; the
integration notes said that its switching was covered only in layout. At the top the layout constraints on
``scan_en`` into the quadrants are missed by about 570 ps at 900 MHz, and the placement script holds the scan
enable tree out of setup repair, so no step bounded it at all.

Changes
-------

* Shift constraints (12d6bd9). ``constraints/*/shift.sdc`` no longer hold ``scan_en``. It is an input with the
  shift mode's port budget on the 10 ns clock: 2,000 / 0 ps at the top, 3,000 / 0 ps at the scheduler and
  3,000 / 30 ps at the quadrant, within the limits' shift port entries. Shift mode so also times capture at the
  shift clock, with the AXI4-Lite registers on ``clk`` alone (every edge with ``scan_en`` high, every other edge
  in capture, so ``clk`` alone gives the shorter setup window and the same hold edge). The layouts read none of the
  changed lines; the comments of the layout constraints, the placement script, the top's settings and the hand-off
  Liberty rule were mended in the same commit, and the plan and integration notes in 70cbb50.
* Flat timing report (4a36ff5). ``scripts/flat_timing.tcl`` writes the worst setup and hold path from ``scan_en``
  into each mode and corner's report. The check's results and limits are unchanged.
* Reset crossings of the tops (01dbc59). With ``scan_en`` free, sign-off's crossing search takes it as 0 in shift
  as well, and so finds ``rst_n`` and ``s_axil_aresetn`` reaching their synchronizers' first stages in shift too.
  The top configurations listed that crossing for mission mode only, so the first four top runs of this run failed
  ``crossings`` (below). The entry now holds in every mode; the 900 MHz configurations were written again by
  ``scripts/grade_configs.py``.

Run 019
-------

A clean clone of 12d6bd9 on a machine that held nothing of run 018's build, with an empty build folder. ``make
signoff`` was not run as one command: its steps, record runs, own checks and release runs were started by hand,
as below. The layout steps of ``make signoff``
(``SIGNOFF_STEPS``, each as ``make -j3 STEP``) ran from 22:27 to 23:05. The checkout was moved forward to 4a36ff5
at 23:12 and to 01dbc59 at 23:47; those commits change documents, the flat timing report and the top
configurations' crossing entry, no layout input.

Every routed level equals run 018's: the GDS, LEF, Liberty views and netlists of the four revisions' hand-off
packages have the hashes of run 018's manifests. The hand-off SPEF files differ in hash but not in size (each carries
the date of its extraction in its header; their bodies were not compared), and the shift SDCs differ, since they now carry
``scan_en``'s port delays. The figures of the own checks that read no shift constraint (power, drop, clocks,
threshold voltage shares, utilization, spares, scan chains, four-state and pins) are therefore run 018's, and were
not run again.

Record runs
~~~~~~~~~~~

The six partition runs (``make -k -j3 signoff-run-...``, four cores each) started at 22:39, beside the change's
layout steps, and all passed by 23:21. The tops followed. Their first runs, on 12d6bd9 (``ukiah_ls``,
``ukiah_ls_eco1`` from 23:00, ``ukiah_ls_final_eco1`` and ``ukiah_ls_eco1_900`` from 23:21), failed ``crossings``
and no other check that had ended when they were stopped at 23:46 (``ukiah_ls``: 25 checks passed, mutants among
them; the others 26 or 27)::

    FAIL  crossings    4 of 5 items passed, 187 s
            fail unlisted/shift: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to
            u_reset.u_core_sync.stage1 (clk), s_axil_aresetn (asynchronous) to u_reset.u_axi_sync.stage1 (clk).

With the entry fixed (01dbc59), ``signoff run signoff/ukiah_ls.toml --only crossings`` passed (5 of 5 items), and
the six tops ran again from 23:48, four jobs of four cores (``make -k -j4 signoff-run-...`` with the partition runs
taken as made).

Setup at SS and hold at FF in ps, from each run's report; "shift" is the mode's worst setup at SS. The four 800 MHz
tops' verdicts and figures are those of their runs again on cec24cb (see "The partitions' power in the tops'
runs"), which equal those of their runs on 01dbc59 but for power. In the
partitions the shift mode's worst setup path starts at ``scan_en``; at the top it starts at ``s_axil_aresetn``,
whose bound of one ``clk_axi`` period is unchanged, and ``scan_en``'s own paths are given by the flat timing below.
No hold path from ``scan_en`` is among any level's five worst in shift mode.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``--record``
     - setup / hold
     - shift
   * - ``ls_quad``
     - SIGNOFF PASS
     - +191.3 / +14.5
     - +5,976.3
   * - ``ls_quad_900``
     - SIGNOFF PASS
     - +56.4 / +14.5
     - +5,976.3
   * - ``ls_sched``
     - SIGNOFF PASS
     - +184.0 / +12.9
     - +6,055.0
   * - ``ls_sched_900``
     - SIGNOFF PASS
     - +49.1 / +12.9
     - +6,055.0
   * - ``ls_sched_final``
     - SIGNOFF PASS
     - +183.0 / +21.6
     - +5,980.5
   * - ``ls_sched_final_900``
     - SIGNOFF PASS
     - +48.1 / +21.6
     - +5,980.5
   * - ``ukiah_ls``
     - SIGNOFF PASS
     - +163.7 / +12.5
     - +307.9
   * - ``ukiah_ls_final``
     - SIGNOFF PASS
     - +164.1 / +12.5
     - +307.9
   * - ``ukiah_ls_eco1``
     - SIGNOFF PASS
     - +163.7 / +12.5
     - +307.1
   * - ``ukiah_ls_final_eco1``
     - SIGNOFF PASS
     - +164.1 / +12.5
     - +301.1
   * - ``ukiah_ls_eco1_900``
     - SIGNOFF PASS
     - +28.8 / +12.5
     - +307.1
   * - ``ukiah_ls_final_eco1_900``
     - SIGNOFF PASS
     - +29.2 / +12.5
     - +301.1

Against run 018 every figure that the runs record in ``runs/signoff.csv`` is the same but two, and the 800 MHz
tops' power: each configuration counts one exception
fewer (the case analysis on ``scan_en`` in shift), and more timed endpoints, because shift mode now reaches the
scan flops' data and scan enable pins and the clock gates' test enables (quadrant 24,096 to 28,811, scheduler
18,614 to 22,854, final scheduler 18,862 to 23,164, unchanged tops 9,604 to 10,689, changed tops 9,608 to 10,694). The schedulers' and quadrant's
mission figures, power, mutants and coverage are unchanged to the digit.

The partitions' power in the tops' runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A top counts each partition with the power of the partition's own sign-off run, found by its layout and RTL among
the runs beside the top's own folder unless the top's ``[[macro]]`` entry names a report. The 800 MHz and 900 MHz
runs of a partition share its layout, and the configurations named no report, so a top took whichever run it
found. All six record runs of the tops took the 900 MHz partition runs (their power notes: "each ls_quad counts
with the 25.7 mW of its own run", "each ls_sched counts with the 8.4 mW", 8.926 mW for the final scheduler), so the
800 MHz tops recorded 118.0 mW (base) and 118.6 mW (final), as in run 018. Their release runs, whose folders lay
beside the 800 MHz partitions' release runs only, took 22.97 and 7.475 mW and found 106.2 and 107.7 mW, which
failed the ``record`` check (below); the 900 MHz tops' release runs came within the tolerance (117.9 against 118.8
mW base). Run 016's 106.5 mW, from before the 900 MHz configurations existed, came from the 800 MHz runs.

Commit cec24cb names the report of the partition run of the top's own grade in each ``[[macro]]`` entry
(``build/signoff/ls_quad/report.json`` and so on), and ``scripts/grade_configs.py`` points the 900 MHz
configurations at the ``_900`` runs. The four 800 MHz tops ran their record runs again on cec24cb from
02:34, four jobs of four cores: all four passed again (``ukiah_ls`` 29 checks, the others 30), each counting
the 800 MHz partition runs (22.97 mW a quadrant, 7.475 mW the base scheduler, 7.944 mW the final one), with power
106.19 mW (base) and 106.75 mW (final), and every other figure in ``runs/signoff.csv`` as on 01dbc59. On the same commit, ``signoff run CONFIG --only power,levels`` of the
two 900 MHz shipped tops, each into a folder of its own, took the 900 MHz partition runs by name and gave 118.84
and 119.47 mW, their recorded figures, with ``levels`` passing. Their whole record runs were not repeated on
cec24cb, and no release run of an 800 MHz top was run again after the fix.

Release runs
~~~~~~~~~~~~

Each ran with the release rule's own command (``make signoff-release-CONFIG``), on four cores. The partitions ran
two at once from 00:44; the runs of ``ls_sched_final`` and ``ls_quad_900`` were stopped at 01:04 when the script that
queued them was replaced, and ran again from 01:04. The four shipped tops ran from 01:04 (800 MHz) and 01:25
(900 MHz). The release runs of ``ukiah_ls`` and ``ukiah_ls_final``, the tops without the change, which no release
ships, started at 01:47 and were stopped at 02:18 to give the shipped tops' runs the cores, so run 019 has no
release verdict for them (run 018's passed, on the shift constraints of then).

.. list-table:: release runs on 01dbc59
   :header-rows: 1

   * - configuration
     - ``--release``
   * - ``ls_quad``
     - SIGNOFF PASS
   * - ``ls_quad_900``
     - SIGNOFF PASS
   * - ``ls_sched``
     - SIGNOFF PASS
   * - ``ls_sched_900``
     - SIGNOFF PASS
   * - ``ls_sched_final``
     - SIGNOFF PASS
   * - ``ls_sched_final_900``
     - SIGNOFF PASS
   * - ``ukiah_ls``
     - stopped at 02:18, no verdict
   * - ``ukiah_ls_final``
     - stopped at 02:18, no verdict
   * - ``ukiah_ls_eco1``
     - SIGNOFF FAIL: record, power_mw 106.19 against the recorded 118 (within 2.36); 30 checks passed
   * - ``ukiah_ls_final_eco1``
     - SIGNOFF FAIL: record, power_mw 107.73 against the recorded 118.62 (within 2.37); 30 checks passed
   * - ``ukiah_ls_eco1_900``
     - SIGNOFF PASS
   * - ``ukiah_ls_final_eco1_900``
     - SIGNOFF PASS

The two failures are the partition power above, and no other check failed in them: the release runs of the 800 MHz
shipped tops read the slack, crossings and every other check as their record runs did.

Own checks
~~~~~~~~~~

Flat timing of every revision at both grades (``make own-checks OWN_CHECKS=check-timing``, the ``-final`` set with
the same, the ``-900`` sets with ``OWN_CHECKS_GRADE=check-timing``, and the ``-eco1`` sets with
``OWN_CHECKS_ECO1="check-timing new-paths"``), all passed. Worst slack in ps; the ``scan_en`` columns are the worst
setup at SS and hold at FF of the paths from ``scan_en`` in shift mode, from the reports that 4a36ff5 adds. The
base set at 800 MHz and the 900 MHz base set ran again on 4a36ff5 for those reports, with the same slack.

.. list-table::
   :header-rows: 1

   * - revision
     - func setup SS, 800 / 900 MHz
     - hold FF, both modes
     - shift setup SS
     - ``scan_en`` setup SS / hold FF
   * - base
     - +147.6 / +12.7
     - +12.5
     - +307.9
     - +6,315.6 / +22.2
   * - final
     - +147.0 / +12.1
     - +12.5
     - +307.9
     - +6,306.4 / +23.6
   * - base with the change (shipped)
     - +147.6 / +12.7
     - +12.5
     - +307.1
     - +6,317.2 / +23.4
   * - final with the change (shipped)
     - +147.0 / +12.1
     - +12.5
     - +301.1
     - +6,306.4 / +23.4

The worst setup from ``scan_en`` ends at ``u_quad1/g_bank[0].u_bank.read_data[33]``, the far quadrant's scan
enable, with the enable arriving 3,773 ps after the clock's mean arrival at SS, of which 2,000 ps is the port
budget: the tree across the die takes about 1.3 ns, against the 10 ns shift period. The worst hold from it is
+22.2 to +23.6 ps at FF (at ``u_spine.ret_rd1_data[25]`` on the changed base top). In mission mode no path starts at ``scan_en``. The flat figures of the
changed base top at 900 MHz equal those of run 018's excerpt (shift setup +307.1 ps and hold +24.6 ps at SS, +12.5
ps at FF): the mode's worst paths lie elsewhere.

The change's new paths (``make new-paths`` in the ``-eco1`` sets, ``runs/019-new-paths.rst``): mission mode as in
run 018, 23 pairs, setup at least +640.2 ps at 800 MHz and +509.5 ps at 900 MHz, hold at least +20.0 ps. Shift
mode has 25 pairs, the two new ones from ``scan_en`` into the scan enables of the flag and of ``STATUS`` bit 2's
register: setup +7,300.2 and +7,337.4 ps, hold +75.3 and +64.2 ps (base top; the final top +7,290.0 and +7,327.3,
+80.3 and +69.1).

Hand-off SDCs
~~~~~~~~~~~~~

``make handoff-base handoff-final handoff-eco1 handoff-final-eco1`` wrote the shift files with ``scan_en``'s port
delays (1,648, 3,336 and 2,136 port delays at the quadrant, scheduler and top, two more each than before), and the
manifests under ``runs/`` are run 019's. ``make check-handoff-sdc``, run again at 01:25 once every record run had
ended, passed: every compared level of the four revisions reads sign-off's worst setup and hold at both grades, and
each ``shift`` file reads its level's ``shift`` figures at SS and FF as the level's run gives them (for example
the changed base top +307.1 ps setup and +24.5 ps hold at SS). ``make check-handoff-sdc-bad`` failed each broken
copy with its message.

``make hold-budget``, which reads mission mode, gave run 018's table again: the quadrants' ``wr_data`` inputs arrive
as early as 16.1 ps (``u_quad0/wr_data[67]``) against their 30 ps budget, which stays a miss, and ``scan_en`` has
no arrival there, being constant in mission mode. Its arrival at the partitions in shift mode is held by the flat
hold above.

Not run again in run 019: the own checks that read no shift constraint (power and drop, clock trees, threshold
voltage shares, utilization, spares, scan chain shift, four-state, pins). Their inputs are run 018's layouts byte
for byte, so run 018's figures stand. ``make signoff`` was not run as one command: its steps and runs were started as above, by hand.

Excerpts of the run's logs and reports are in ``runs/019-signoff-excerpts.txt`` (written by
``runs/019-signoff-excerpts.sh``), and the change's path table in ``runs/019-new-paths.rst``.
