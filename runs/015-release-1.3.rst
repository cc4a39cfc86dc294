Release 1.3: the write error change signed off
===============================================

Run 015 is ``make -j2 signoff`` on a clean checkout of commit 4597464 with an empty build folder, then ``signoff run
--release`` on each of the seven configurations on that checkout. The checkout rebuilt both revisions of release 1.2
through GDS and hand-off views, applied the write error change to both tops in metal alone (run 014), wrote the changed
tops' chain lists, views and mask lists, and ran the seven configurations and the own checks of the four revisions.
The changed tops are what release 1.3 ships, on release 1.2's partitions.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff`` (``--record``)
     - ``signoff run --release``
     - setup SS / hold FF (ps)
     - release 1.2 (run 013)
   * - ``ls_quad`` (every revision)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +184.9 / +18.0
     - +184.9 / +18.0
   * - ``ls_sched``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +56.3 / +20.3
     - +56.3 / +20.3
   * - ``ls_sched_final``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +59.4 / +13.6
     - +59.4 / +13.6
   * - ``ukiah_ls`` (release 1.2 base top)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +23.1 / +14.1
     - +23.1 / +14.1
   * - ``ukiah_ls_final`` (release 1.2 final top)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +26.8 / +14.1
     - +26.8 / +14.1
   * - ``ukiah_ls_eco1`` (release 1.3 base top)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +23.1 / +14.1
     - none
   * - ``ukiah_ls_final_eco1`` (release 1.3 final top)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +26.8 / +14.1
     - none

Each run passed every check that applies, DRC and LVS among them (on the changed tops 31 checks with ``--release``).
The changed tops' sign-off figures equal release 1.2's tops' (9,608 timed endpoints against 9,604).
``runs/signoff.csv`` gains the rows of the two new configurations, and no row of release 1.2 changed. The
changed tops pass frozen (base layers, pins, outline and V4 to M9 unchanged; 0 cells removed, resized or moved; 52
nets rerouted; 1 cell added, explained below), equivalence with the resynthesized patched RTL, bench (14 and 15 runs),
gatesim (22 and 24 runs), coverage (100% of lines and branches) and mutants (30 of 30, 20 of 20). ``make signoff``
exited 2 because the own checks of both base revisions fail on the open utilization item; every other step passed.

The run took 112 minutes (``time make -j2 signoff``: real 112 min 6 s). Sign-off's lines of the changed tops:

.. code-block:: text

   SIGNOFF PASS ukiah_ls_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ukiah_ls_final_eco1: 31 passed; not applicable: antenna, rebuilt, faults

What changed before the run
---------------------------

The own checks were pointed at the changed tops (``make own-checks-eco1``, ``make own-checks-final-eco1``,
``make check-pins-eco1``). Doing so found three faults in the checks themselves, each fixed in 4597464:

* With the scan enable held high, as in shift mode, the kit's clock gates pass no rising edge in the timer, so the own
  flat timing of shift mode had left every register behind a clock gate untimed, in every release so far. The flat
  sessions now read the clock-gate Liberty copies that the hand-off already used. Shift mode hold at FF of the changed
  base top went from +13.5 to +12.2 ps with them, and release 1.2's base top now reads +11.5 ps in shift mode, as in
  mission mode. Sign-off, which always timed those registers, gives +14.1 ps over both modes.
* The change leaves two old gates driving nets without loads (R4-5). Their outputs carry no parasitics, and the flat
  timing check counted them as unannotated drivers. An output whose net has no load now counts with the outputs on no
  net.
* The clock check set every spare flip-flop apart by its name, so the used spare flip-flop was no ``clk_axi`` sink. A
  spare now counts apart only while its clock pin is unclocked.

The scan chain list may now give a chain's inversion parity, which the trace compares. The four-state bench runs on
the routed netlists as well as on the RTL (``make check-xcheck-netlist``, in every revision's own checks), and ``make
check-xcheck-netlist-bad`` sees the write error bench fail on release 1.2's netlists:

.. code-block:: text

   XCHECK FAIL cycle 103: write of 000: bvalid 1 bresp 00, expected 10
   XCHECK FAIL cycle 109: STATUS bit 2 reads 0 after a refused write, expected 1
   XCHECK FAIL cycle 125: STATUS bit 2 reads 0 after a refused write and the core reset alone, expected 1

Scan
----

The changed tops' chain lists are release 1.2's with chain 60 changed (``eco/eco1/scan_chains.edits``, ``make
eco1-chains``):

.. code-block:: text

   scan_in[60] scan_out[60] 56 u_axil_regs.s_axil_rdata\[9\]$_DFF_P_ u_axil_regs.bresp_error$_DFFE_PP_ parity 0

The trace of each changed netlist agrees with it, and the shift simulation passes through all 64 chains of both
changed tops. Chain 60, before and after:

.. list-table::
   :header-rows: 1

   * - top
     - chain 60
     - inversion parity
     - shift result
   * - release 1.2, both revisions
     - 55
     - 1
     - walking one after 55 cycles, 0 wrong of 1,577
   * - release 1.3, both revisions
     - 56
     - 0
     - walking one after 56 cycles, 0 wrong of 1,576

Every other chain keeps its length (the longest 392, in the partitions). The four-state check passes on the changed RTL
and on the changed netlists of both revisions, with ``STATUS`` bit 2 read as 0 after the core reset alone, as 1 after a
refused write and the core reset alone, and as 0 after the AXI4-Lite reset alone.

The new paths
-------------

``make new-paths`` (part of the changed tops' own checks) lists every start and end pair into and out of the write
error flag (``spare_g09_sdfh0``) and into the register of ``s_axil_rdata[2]``, from the timer on sign-off's extraction,
with each pair's worst slack. The full table of the base top is ``runs/015-new-paths.rst``; the final top's holds are
the same pair for pair, and its setup figures too. Mission mode:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - setup SS (ps)
     - hold FF (ps)
   * - ``u_axil_regs.s_axil_rdata[7]$_DFF_P_/QN``
     - ``spare_g09_sdfh0/SI``
     - +2256.5
     - +31.0
   * - ``u_axil_regs.s_axil_rdata[25]$_DFF_P_/QN``
     - ``u_axil_regs.s_axil_rdata[2]$_DFF_P_/SI``
     - +2260.0
     - +35.8
   * - ``spare_g09_sdfh0/QN``
     - ``u_axil_regs.clear$_DFF_P_/SI``
     - +2264.3
     - +37.5
   * - ``spare_g09_sdfh0/QN``
     - ``spare_g09_sdfh0/D``
     - +2202.6
     - +63.7
   * - ``u_axil_regs.w_held$_DFF_P_/QN``
     - ``spare_g09_sdfh0/D``
     - +2047.6
     - +78.7
   * - ``u_axil_regs.aw_held$_DFF_P_/QN``
     - ``spare_g09_sdfh0/D``
     - +2047.4
     - +79.9
   * - ``u_axil_regs.write_error$_DFFE_PP_/QN``
     - ``spare_g09_sdfh0/D``
     - +2103.9
     - +87.3
   * - ``u_axil_regs.write_bits[0]$_DFFE_PP_/QN``
     - ``spare_g09_sdfh0/D``
     - +2104.4
     - +91.7
   * - ``u_axil_regs.write_strobe$_DFFE_PP_/QN``
     - ``spare_g09_sdfh0/D``
     - +2100.3
     - +93.2
   * - ``u_axil_regs.write_clear$_DFFE_PP_/QN``
     - ``spare_g09_sdfh0/D``
     - +2098.7
     - +94.8
   * - ``u_axil_regs.read_index[1]$_DFFE_PP_/QN``
     - ``u_axil_regs.s_axil_rdata[2]$_DFF_P_/D``
     - +1128.7
     - +95.4
   * - ``spare_g09_sdfh0/QN``
     - ``u_axil_regs.s_axil_rdata[2]$_DFF_P_/D``
     - +2086.7
     - +97.0
   * - ``u_reset.u_axi_sync.stage2$_DFF_P_/QN``
     - ``spare_g09_sdfh0/D``
     - +2010.3
     - +100.2
   * - ``u_axil_regs.read_index[0]$_DFFE_PP_/QN``
     - ``u_axil_regs.s_axil_rdata[2]$_DFF_P_/D``
     - +1050.0
     - +103.1
   * - ``u_axil_regs.read_index[2]$_DFFE_PP_/QN``
     - ``u_axil_regs.s_axil_rdata[2]$_DFF_P_/D``
     - +1236.9
     - +104.3
   * - ``u_axil_regs.read_error$_DFFE_PP_/QN``
     - ``u_axil_regs.s_axil_rdata[2]$_DFF_P_/D``
     - +1212.1
     - +104.7
   * - ``u_counters.g_counter[1].value[2]$_SDFF_PP0_/QN``
     - ``u_axil_regs.s_axil_rdata[2]$_DFF_P_/D``
     - +722.3
     - +108.1
   * - ``u_axil_regs.read_index[3]$_DFFE_PP_/QN``
     - ``u_axil_regs.s_axil_rdata[2]$_DFF_P_/D``
     - +1243.1
     - +109.4
   * - ``u_counters.g_counter[0].value[2]$_SDFF_PP0_/QN``
     - ``u_axil_regs.s_axil_rdata[2]$_DFF_P_/D``
     - +717.1
     - +110.9
   * - ``u_reset.u_axi_sync.stage2$_DFF_P_/QN``
     - ``u_axil_regs.s_axil_rdata[2]$_DFF_P_/D``
     - +1173.8
     - +114.4
   * - ``u_counters.g_counter[3].value[2]$_SDFF_PP0_/QN``
     - ``u_axil_regs.s_axil_rdata[2]$_DFF_P_/D``
     - +541.6
     - +182.5
   * - ``u_counters.g_counter[4].value[2]$_SDFF_PP0_/QN``
     - ``u_axil_regs.s_axil_rdata[2]$_DFF_P_/D``
     - +527.9
     - +183.7
   * - ``u_counters.g_counter[2].value[2]$_SDFF_PP0_/QN``
     - ``u_axil_regs.s_axil_rdata[2]$_DFF_P_/D``
     - +541.5
     - +186.5

In shift mode (10 ns) the same 23 pairs have the same hold figures and at least +8,325 ps of setup. The flag's clock
branch, about 20 um from the register file's ``clk_axi`` leaf, puts it last among that clock's sinks (464.5 ps at SS,
against 462.9 ps for the latest sink of release 1.2). Its hold paths are the scan path from ``s_axil_rdata[7]`` (+31.0
ps, the least of all new paths), its own output (+63.7 ps) and the reset synchronizer (+100.2 ps). Its output into
``clear``'s scan input holds +37.5 ps.

Own checks
----------

The own checks of each revision, on the layouts of this run (``make own-checks``, ``own-checks-final``,
``own-checks-eco1``, ``own-checks-final-eco1``):

.. list-table::
   :header-rows: 1

   * - check
     - 1.2 base
     - 1.2 final
     - 1.3 base
     - 1.3 final
   * - scan shift, every chain
     - PASS
     - PASS
     - PASS
     - PASS
   * - four-state, RTL and routed netlists
     - PASS
     - PASS
     - PASS
     - PASS
   * - idle ratio (at most 15%)
     - 12.64%
     - 12.85%
     - 12.64%
     - 12.85%
   * - flat setup SS, func / shift (ps)
     - +31.0 / +298.6
     - +31.2 / +298.6
     - +31.0 / +300.4
     - +31.2 / +300.4
   * - flat hold FF, func / shift (ps)
     - +11.5 / +11.5
     - +13.6 / +13.6
     - +11.5 / +12.2
     - +13.6 / +13.6
   * - insertion SS, clk / clk_axi (ps, 595 / 714)
     - 478.8 / 462.9
     - 495.7 / 462.9
     - 478.8 / 464.5
     - 495.7 / 464.5
   * - skew SS, clk / clk_axi (ps, 100)
     - 81.5 / 3.2
     - 98.4 / 3.2
     - 81.5 / 4.8
     - 98.4 / 4.8
   * - clk_axi sinks
     - 55
     - 55
     - 56
     - 56
   * - SLVT share, top (32%)
     - 12.06%
     - 11.78%
     - 12.06%
     - 11.78%
   * - drop, worst level / summed (1.5% / 3%)
     - 0.53% / 1.00%
     - 0.53% / 1.00%
     - 0.53% / 1.00%
     - 0.53% / 1.00%
   * - scheduler routed utilization
     - 50.32% (49% +- 1, open)
     - 57.07% (58% +- 1)
     - 50.32% (open)
     - 57.07%
   * - spare cells
     - PASS
     - PASS
     - not run (12 spares used)
     - not run (12 spares used)

Every figure of the changed tops equals release 1.2's but for the ``clk_axi`` sink that the flag adds, the shift
mode of the flat timing, and the four-state and scan figures of chain 60. The final revision's skew stays at 98.4 ps
against 100 ps in both releases, set by the final scheduler's registers, not by the change. The spare check is left
out on the changed tops, because it holds every spare to its tie cells; the frozen check holds the rest of them in
place. The base revisions' own checks fail only on the scheduler's utilization, the open item of release 1.2.

Pins of both changed tops against release 1.1's listing and between the revisions (``make check-pins-eco1``):

.. code-block:: text

   ukiah_ls (DEF): 1073 pins in listing, 1073 in views, 0 moved, 0 changed, 0 removed, 0 added, die area kept, 5 of 5 blocks kept
   ukiah_ls_final (DEF): 1073 pins in listing, 1073 in views, 0 moved, 0 changed, 0 removed, 0 added, die area kept, 5 of 5 blocks kept
   ukiah_ls (DEF): 1073 pins in base, 1073 in final, 0 moved, 0 changed, 0 removed, 0 added, die area kept, 5 of 5 blocks kept
   PASS

The hand-off views of the changed tops (``build/handoff/eco1``, ``build/handoff/final-eco1``, manifests in
``runs/handoff-eco1.txt`` and ``runs/handoff-final-eco1.txt``) carry the chain list and the mask list beside the
top's GDS, LEF, Liberty, netlist, SPEF and SDC, and the partitions' files of release 1.2. Every hand-off SDC of the
four revisions read alone gives sign-off's worst slack within 1.6 ps (``make check-handoff-sdc``):

.. code-block:: text

   | eco1 | ukiah_ls | ukiah_ls_eco1 | +24.7 | +23.1 | +14.1 | +14.1 | pass |
   | final-eco1 | ukiah_ls | ukiah_ls_final_eco1 | +28.4 | +26.8 | +14.1 | +14.1 | pass |

The mask list of both tops, from a per-layer comparison of the release 1.2 and 1.3 GDS (``make eco1-masks``, the same
on both and as in run 014): M1 58 shapes, V1 564, M2 993, V2 449, M3 1,154, V3 117, M4 165, every other layer 0. The
layouts of the changed tops are byte for byte those of run 014.

The frozen figure
-----------------

Both frozen checks count one added cell, while the instance lists of release 1.2 and the changed DEF are identical
(120,587 at the same places). The check's own files (``frozen/start.txt``, ``frozen/final.txt``) list every instance
with its master and place, and are identical. The figure counts ``spare_g09_tiehi0``: in release 1.2 it was the one
used spare with no connection at all (its output was left open and it has no input), so the check's start netlist
holds no connection of it, and the change connects its output to ``spare_high``. With that one pin taken off its net in
a copy of the changed DEF, the same check gives:

.. code-block:: text

   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=52

So nothing was added: the figure counts a cell that gained its first connection. The check passes, and no pending row
is needed.

Worst setup paths of the top
----------------------------

``make worst-paths`` on the hand-off files of the changed tops (mission mode, SS, the hand-off session, which reads
the top 1.6 ps better than sign-off), the five worst endpoints of all paths beside the five worst that start at no
scan port (``WORST_PATHS_EXCLUDE="scan_in* scan_en"``):

.. list-table::
   :header-rows: 1

   * - base top, all paths
     - slack (ps)
     - no scan port at the start
     - slack (ps)
   * - ``scan_in[19]`` to ``u_quad1/scan_in[7]``
     - +24.7
     - ``u_quad3`` to ``scan_out[46]``
     - +75.3
   * - ``scan_in[37]`` to ``u_quad3/scan_in[1]``
     - +26.1
     - ``u_quad1`` to ``scan_out[12]``
     - +92.1
   * - ``scan_in[41]`` to ``u_quad3/scan_in[5]``
     - +29.9
     - ``u_quad3`` to ``scan_out[45]``
     - +96.4
   * - ``scan_in[16]`` to ``u_quad1/scan_in[4]``
     - +32.6
     - ``rd0_req_valid`` to ``u_sched/rd0_req_valid``
     - +99.3
   * - ``scan_in[40]`` to ``u_quad3/scan_in[4]``
     - +33.2
     - ``u_spine.wr_data[200]$_DFF_P_`` to ``u_quad3/wr_data[200]``
     - +99.5

.. list-table::
   :header-rows: 1

   * - final top, all paths
     - slack (ps)
     - no scan port at the start
     - slack (ps)
   * - ``scan_in[19]`` to ``u_quad1/scan_in[7]``
     - +28.4
     - ``rd0_req_valid`` to ``u_sched/rd0_req_valid``
     - +73.4
   * - ``scan_in[37]`` to ``u_quad3/scan_in[1]``
     - +29.8
     - ``u_quad3`` to ``scan_out[46]``
     - +75.3
   * - ``scan_in[41]`` to ``u_quad3/scan_in[5]``
     - +29.9
     - ``u_quad1`` to ``scan_out[12]``
     - +92.1
   * - ``scan_in[16]`` to ``u_quad1/scan_in[4]``
     - +32.6
     - ``u_quad3`` to ``scan_out[45]``
     - +96.4
   * - ``scan_in[40]`` to ``u_quad3/scan_in[4]``
     - +33.2
     - ``rd1_req_valid`` to ``u_sched/rd1_req_valid``
     - +99.2

The five worst of all start at ``scan_in`` ports, whose mission-mode budget the top's constraints set from the
registers' mean arrival, and end at the quadrants' scan inputs; with ``scan_en`` held low they carry no data. Without
them, the worst paths leave a quadrant for a ``scan_out`` port or enter the scheduler's request inputs, at +73.4 ps and
more. None passes the change, and each list equals that of release 1.2's top of the same revision line for line
(``make worst-paths`` on the base and final hand-off of this run).

Left open
---------

* The base scheduler's routed utilization, 50.32% against 49% +- 1 (pending since release 1.1), fails the own checks
  of both base revisions. Release 1.3 ships the same scheduler.
* The spare check is not run on the changed tops, whose 12 used spares no longer meet its tie rules. The frozen check
  keeps every cell in place, and the spare groups left are as in release 1.2.
* The own flat timing read every register behind a clock gate as unclocked in shift mode up to this run. Sign-off
  timed them throughout, and its shift-mode figures of every release stand.
* The change leaves two gates (``_08262_``, ``_08717_``) with loadless outputs and two with reduced fanout (R4-5),
  and one tie loop on group 8 (R4-3).
* ``make -j2 signoff`` ran the four revisions' own checks first and the top runs after them, since make gave the four
  job slots to the own checks once the partitions' runs ended. At most three top runs ran at once, and memory stayed
  at or below 27 GB of 47 in the samples taken.
