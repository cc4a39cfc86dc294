Releases
========

A release is the commit whose ``make signoff``, from a clean checkout with an empty build folder, gave the figures in
its entry, and the ``signoff run --release`` of each configuration on that checkout. Each entry is written in the commit
after the run, because a commit cannot name its own hash. The commit's files rebuild every result of the release.

Release 1.4
-----------

Commit f6c0e35, run 016 (``runs/016-release-1.4.rst``). Its layouts are laid out at 800 MHz. Later commits lay every
level out at 900 MHz (run 018), so release 1.4's layouts are rebuilt by ``make signoff`` on a checkout of commit
f6c0e35. The base scheduler routes at 49.64% of its core, within the
plan's 49% +- 1 (50.32% in release 1.3), with the same RTL, outline, pins, spares and taps. Its clock tree aims its
slew at the libraries' pace with smaller buffers, and its setup repair after the tree tries faster threshold voltages
in each cell's footprint before it sizes and gives slack beyond its margin back as area. Every level of both revisions
was rebuilt on it, and the write error change was applied again by make to the rebuilt tops, with edits that find
their objects by query. The quadrant and the final scheduler are byte for byte release 1.3's. Both revisions are
signed off: every configuration passes, and every own check of the four revisions passes.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``signoff run --release``
     - setup SS / hold FF (ps)
   * - ``ls_quad`` (every revision)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +184.9 / +18.0
   * - ``ls_sched``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +70.4 / +16.1
   * - ``ls_sched_final``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +59.4 / +13.6
   * - ``ukiah_ls`` (base top without the change)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +28.1 / +13.6
   * - ``ukiah_ls_final`` (final top without the change)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +28.1 / +13.6
   * - ``ukiah_ls_eco1`` (base top, shipped)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +28.1 / +13.6
   * - ``ukiah_ls_final_eco1`` (final top, shipped)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +28.1 / +13.6

Closed: the base scheduler's utilization, the last pending item; the spare check on the changed tops, with the 12
spares that the change used.

Open, though no check fails: the final revision's skew across the hierarchy is 86.5 ps at SS against 100 ps (98.4 ps
in release 1.3). The flag now follows ``s_axil_rdata[0]`` in chain 60, the first register from ``s_axil_rdata[7]`` on whose scan output
lies on M1 to M4, so a later rebuild can move it along the chain.

Release 1.3
-----------

Commit 4597464, run 015 (``runs/015-release-1.3.rst``). A write to a read-only register (``ID``, ``STATUS`` and the five
counters) is answered with SLVERR, and ``STATUS`` bit 2, ``WRITE_ERROR``, keeps the error until a write of 1 to
``CLEAR`` bit 0 or the AXI4-Lite reset, as the interface document's "AXI4-Lite registers" and "Resets" sections give
it; releases 1.0 to 1.2 accept such writes with OKAY. Both revisions carry the change. It is made on release 1.2's
routed top of each revision in metal alone, from 12 spare cells of groups 8 and 9, and the tops ship on release 1.2's
partitions unchanged.

The masks that change against release 1.2, the same for both tops, are M1, V1, M2, V2, M3, V3 and M4. M2 to M4 and
V1 to V3 carry the new and rerouted wires, and M1 changes only in the 18 x 22 nm pads of the vias on the cells' pins.
Every cell, every pin and the outline, and every layer from V4 up, are release 1.2's. Scan chain 60 holds 56
flip-flops with inversion parity 0, against 55 and 1 before.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``signoff run --release``
     - setup SS / hold FF (ps)
   * - ``ls_quad`` (every revision)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +184.9 / +18.0
   * - ``ls_sched``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +56.3 / +20.3
   * - ``ls_sched_final``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +59.4 / +13.6
   * - ``ukiah_ls`` (release 1.2 base top)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +23.1 / +14.1
   * - ``ukiah_ls_final`` (release 1.2 final top)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +26.8 / +14.1
   * - ``ukiah_ls_eco1`` (release 1.3 base top)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +23.1 / +14.1
   * - ``ukiah_ls_final_eco1`` (release 1.3 final top)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +26.8 / +14.1

Closed: the sign-off command at all seven configurations; the own checks of the changed tops (scan shift through
every chain, four-state on RTL and routed netlists, flat timing, clocks with the flag as a ``clk_axi`` sink, idle
ratio, drop, pins against release 1.1 and between the revisions) and every path into and out of the flag; the
hand-off views of the changed tops with their chain and mask lists.

Open: the base scheduler's routed utilization, 50.32% against 49% +- 1, as in release 1.2, so ``make signoff`` exits 2
on the base revisions' own checks. The final revision's skew across the hierarchy stays at 98.4 ps at SS against 100
ps. The spare check is not run on the changed tops, whose used spares no longer meet its tie rules.

Release 1.2
-----------

Commit 1b3eadc, run 013 (``runs/013-spare-cells-release.rst``). Run 013 is ``make signoff`` and the release runs on a
clean checkout of b0fa2ce. Commit 1b3eadc adds three fixes found by that run and by CI (the spares' supplies connected at
insertion, and the hand-off and port-arrival scripts counting the spare flip-flops' tied clocks apart), and a rebuild of
it gives the same routed layouts, GDS and hand-off views byte for byte (the SPEF files but for their date). Every level of both revisions carries spare-cell
groups in its base layers, about 1% of its cells, for a functional fix in metal alone, and a trial on each base level
wires one group in metal alone and passes the frozen check on the base layers, pins and outline. The partitions' timing
views come from sign-off's extraction, the scheduler's clock tree is brought to one insertion delay in both revisions,
and the top's setup is closed again on the new views. No pin of any level moved against release 1.1.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``signoff run --release``
     - setup SS / hold FF (ps)
   * - ``ls_quad`` (both revisions)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +184.9 / +18.0
   * - ``ls_sched``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +56.3 / +20.3
   * - ``ukiah_ls``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +23.1 / +14.1
   * - ``ls_sched_final``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +59.4 / +13.6
   * - ``ukiah_ls_final``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +26.8 / +14.1

Closed: the sign-off command at every level of both revisions; the spare cells of every level against the plan
(``make check-spares``); every own check of the final revision; the hand-off SDC files, read alone within 1.6 ps
of the sign-off figures with the check of 1b3eadc (in run 013 the check took the spare flip-flops' tied clocks as gaps); every pin of every level against release 1.1 (``make check-pins-release``).

Open: the base scheduler's routed utilization, 50.32% against 49% +- 1 with its spares in, listed in
``signoff/pending``, so ``make signoff`` exits 2 on the base's own checks. The final revision's skew across the
hierarchy is 98.4 ps at SS against 100 ps, inside the limit with little room.

Release 1.1
-----------

Commit 993eb7b, run 012 (``runs/012-skew-handoff-release.rst``). The quadrant's SRAM clock lead is set inside the skew
limit, with delay cells at the SRAM inputs, and the base top and the final top's ECO are built again on the new
quadrant. The hand-off SDC files read alone, and the hand-off SPEF files are the sign-off extraction.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``signoff run --release``
     - setup SS / hold FF (ps)
   * - ``ls_quad`` (both revisions)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +170.1 / +18.4
   * - ``ls_sched``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +75.3 / +18.6
   * - ``ukiah_ls``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +2.5 / +13.8
   * - ``ls_sched_final``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +65.8 / +13.1
   * - ``ukiah_ls_final``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +2.5 / +13.8

Closed: the sign-off command at every level of both revisions; skew across the hierarchy with the SRAM clock pins
(79.6 ps at SS against 100 ps, both revisions); every own check of the final revision; the hand-off SDC files, read
alone within 0.6 ps of the sign-off figures (``make check-handoff-sdc``); a drop check that recomputes every level
(0.65% at the worst level, 1.11% summed).

Open: the base scheduler's routed utilization, 50.17% against 49% +- 1, listed in ``signoff/pending``, so ``make
signoff`` exits 2 on the base's own checks.

Release 1.0
-----------

Commit d35529a, run 011 (``runs/011-both-revisions-release.rst``). Both revisions, every level to GDS and hand-off
views, with the final top as an ECO on the base top.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``signoff run --release``
     - setup SS / hold FF (ps)
   * - ``ls_quad`` (both revisions)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +170.7 / +14.1
   * - ``ls_sched``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +75.3 / +18.6
   * - ``ukiah_ls``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +1.8 / +13.8
   * - ``ls_sched_final``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +65.8 / +13.1
   * - ``ukiah_ls_final``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +5.9 / +13.8

Closed: the sign-off command at every level of both revisions, and every own check of the final revision but one.

Open: skew across the hierarchy with the SRAM clock pins (129.8 ps base, 130.8 ps final, against 100 ps), the base
scheduler's routed utilization (50.17% against 49% +- 1), and hand-off constraints that call the sign-off command's SDC
procedures. The base's static drop of this release is 0.90% at the worst level and 1.36% summed. Run 009's record gave
0.55% and 0.91%, which were the run 008 layouts' figures left in the check's folder (found with release 1.1).
