Both revisions from a clean checkout: final top ECO, sign-off, own checks, hand-off
===================================================================================

Run 011 is ``make signoff`` on a clean checkout of commit d35529a with an empty build folder. It rebuilt every level of
both revisions to GDS and their hand-off views (``make handoff``), ran the whole sign-off of ``ls_quad``, ``ls_sched``,
``ukiah_ls``, ``ls_sched_final`` and ``ukiah_ls_final`` with ``--record``, and the project's own checks of each revision.
It took 50 minutes. Every layout, view and recorded figure came out identical to the runs made on the working tree
(same DEF hashes, ``runs/signoff.csv`` unchanged), so the layouts of run 009 and run 010 are those signed off here. Then
``signoff run --release`` ran once for each of the five configurations on the same checkout.

Final top
---------

Read with the final scheduler's views, the base top missed timing at the scheduler's write inputs:

.. code-block:: text

   fail setup/func/SS: -0.016031 ns, wr_req_addr[2] to u_sched/wr_req_addr[2]; 1 of 4172 endpoints miss
   fail hold/func/FF: -0.024499 ns, wr_req_data[47] to u_sched/wr_req_data[47]; 33 of 4170 endpoints miss

The final scheduler's forwarding compares the write address against every queued read, so the address pin's setup time
in its timing view rose to 333 ps at SS, while the base top drives that pin through a delay cell (``HB1xp67``, 135 ps)
left there by the base's hold repair. The write data now reaches registers close to the pins, so its hold time at the
pins rose to 117 ps at FF, more than the top's direct wires deliver. Both follow from the scheduler's 60 ps minimum
input budget, which is not the top's real arrival (listed as open since run 009).

``flow/eco_top.tcl`` repairs this on the base top as an ECO: the base DEF is read against the final views, the base
wiring is checked against the final scheduler's pins and obstructions (0 violations), every base cell is held
``dont_touch``, repair adds buffers and delay cells only, unchanged cells are locked through legalization, and only the
touched nets are routed again. Two tries failed before it passed:

.. list-table::
   :header-rows: 1

   * - try
     - result
     - cause and fix
   * - repair free to size cells
     - ``frozen`` placement failed: 4 of 86 resized cells moved by up to 0.5 um
     - base cells held ``dont_touch``, so that no base cell is resized
   * - new cells only
     - ``grid`` failed: 197,356 supply pins on no net
     - a DEF carries no global connection rules, so the new buffers and fill stayed off the rails; the rules are set
       after reading the DEF
   * - used
     - 206 cells added, none resized, moved or removed, 355 nets routed again, 0 router markers
     -

.. list-table::
   :header-rows: 1

   * - final top
     - setup SS, mission mode
     - hold SS
     - hold FF
   * - base top with final views (flow, extracted)
     - -14.9 ps
     - -20.4 ps
     - -25.1 ps
   * - after the ECO (flow, extracted)
     - +20.3 ps
     - +34.6 ps
     - +14.6 ps
   * - after the ECO (sign-off)
     - +5.9 ps
     - +35.8 ps
     - +13.8 ps

The sign-off's worst setup path is the top's own (``scan_in[39]`` to ``u_quad3``, +5.9 ps), as on the base; the worst
hold path is between the spine's valid registers (+13.8 ps). ``make check-pins`` on the ECO top still finds no pin moved,
changed, removed or added in any partition or in the top (same report as ``runs/pins-base-final.txt``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - setup
     - hold
     - ``make signoff`` (``--record``)
     - ``--release``
   * - ``ls_quad``
     - +170.7 ps
     - +14.1 ps
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``ls_sched``
     - +75.3 ps
     - +18.6 ps
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``ukiah_ls``
     - +1.8 ps
     - +13.8 ps
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``ls_sched_final``
     - +65.8 ps
     - +13.1 ps
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``ukiah_ls_final``
     - +5.9 ps
     - +13.8 ps
     - SIGNOFF PASS
     - SIGNOFF PASS

The release runs, one for each configuration on the same checkout:

.. code-block:: text

   SIGNOFF PASS ls_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ls_sched: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ukiah_ls: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ls_sched_final: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ukiah_ls_final: 31 passed; not applicable: antenna, rebuilt, faults

The five release runs were started side by side at first, and together they ran out of memory (47 GB): the system
killed the run of ``ukiah_ls``, which was then run again alone. Four such runs at once fit.

``ls_sched_final`` passes ``frozen`` (outline, pins and pin order of the base scheduler), and ``ukiah_ls_final`` passes
``frozen`` (placement, pins and outline of the base top: cells_added 206, cells_removed 0, cells_resized 0, cells_moved
0) and ``levels`` on the quadrant's one run and the final scheduler's own run. The bench of the final configurations
gives 2.9552 accesses a cycle and 8 cycles of unblocked latency, mutants 93.3% (28 of 30) and control 90% and 95%.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - final
   * - scan shift, every chain
     - PASS
     - PASS (scheduler 12 chains of 357 to 358)
   * - four-state reset
     - PASS
     - PASS (final RTL)
   * - idle ratio (limit 15%)
     - 12.62%
     - 12.85%
   * - flat timing, setup SS and hold FF
     - +5.4 ps, +10.2 ps
     - +14.9 ps, +11.6 ps
   * - insertion, ``clk`` and ``clk_axi`` at SS
     - 484.5 ps, 472.1 ps
     - 485.5 ps, 472.1 ps
   * - skew at SS with the SRAM clock pins (limit 100 ps)
     - 129.8 ps, FAIL
     - 130.8 ps, FAIL
   * - SLVT share, worst level (limit 32%)
     - 10.10%
     - 9.99%
   * - utilization, routed
     - quadrant 52.85%, scheduler 50.17% (49% +- 1), FAIL
     - quadrant 52.85%, scheduler 57.68% (58% +- 1)
   * - static drop, worst level and summed
     - 0.90%, 1.36%
     - 0.90%, 1.36%

The base's drop reads 0.90% worst level and 1.36% summed, where the record of run 009 gives 0.55% and 0.91% for the same
layouts. The cause of that difference was not found; the figures of this run stand, and both are within the limits.
The two failures are listed in ``signoff/pending``.

Scheduler utilization
---------------------

Area recovery was tried on the routed base scheduler in a scratch session (``repair_timing -recover_power`` at 30% and
100% of the paths, with setup margins of 0 and 20 ps, on the extracted wires). Each time the resizer offered 1.0% to
1.2% less cell area, enough for about 49.6%, and took it back because it left setup below its margin (``WNS 18.908, TNS
-1.1`` at 20 ps, ``WNS -1.230`` at 0 ps). Nothing was changed in the flow.

Where the area comes from, read from the placed and routed DEFs of the base scheduler (fill, decap and taps aside):

.. list-table::
   :header-rows: 1

   * - change from placement to routing
     - cells
     - area (um2)
   * - placed
     -
     - 2,821.0
   * - clock tree buffers
     - 
     - +59.0
   * - repair buffers (rebuffering, slew, remapping, hold)
     -
     - +32.8
   * - cells resized
     - 1,368
     - +19.5
   * - cells removed by repair
     - 393
     - -27.4
   * - routed
     -
     - 2,905.0

The tree alone takes about 1.0 point of the strip, and the placed design already stands at 48.75%, so the routed
scheduler can meet 49% +- 1 only with a smaller tree or fewer cells at placement. The outline is frozen with the lock's
die-area goal, so a smaller tree was tried next, in a scratch copy that was not landed: the scheduler's tree limited to
``BUFx4f``, ``BUFx6f`` and ``BUFx8`` with a ``BUFx12f`` root, the rest of the flow unchanged. It routed at 50.06% with
setup +36.1 ps and hold +20.9 ps at FF (flow figures), against 50.17% and +51.9 ps for the base, because the tree builder
had already chosen small leaf buffers and the large ones stand near the root. Three attempts (hold repair at its causes
in run 009, area recovery and the smaller tree here) leave the scheduler at 50.17% as landed, 50.06% at best.

Hand-off
--------

``make handoff`` wrote 33 views of each revision, 584.7 MB for the base and 608.8 MB for the final, with a manifest of
each. ``runs/handoff-base.txt`` and ``runs/handoff-final.txt`` are those manifests as ``scripts/handoff.py`` generated
them in this run, unchanged. ``make handoff-bad`` sees the manifest writer fail on each of 16 broken copies.

Not checked
-----------

The SDC files of the hand-off source the sign-off command's own SDC procedure for ``at_mean_arrival``, so a chip flow needs
that file or a replacement to read them. The release runs rest on the SRAM's typical-only view, so power and drop are
estimates.
