Write error change on release 1.2's tops
========================================

Run 014 makes the register file's write error change (writes to read-only registers answered with SLVERR, and the
sticky ``STATUS.WRITE_ERROR`` bit, as the interface document's "AXI4-Lite registers" section gives them) in the RTL and
as a metal-only change on the routed tops of release 1.2 of both revisions. The layouts of release 1.2 were rebuilt from
commit 86021c1 (``make -j3 handoff``, 4 min 24 s). The changed tops route clean with every other wire held and pass
sign-off's frozen, equivalence, RTL, bench, coverage and mutant checks. Their whole sign-off runs, own checks, hand-off
views and the release run have not been made, so release 1.3 does not exist yet.

RTL, bench and synthesis
------------------------

The change is a patch on a copy of the register file, shared by both revisions, since the final revision's forwarding
patch leaves the register file alone. The write address compare that is registered with the address handshake becomes
"neither ``CTRL`` nor ``CLEAR``", a new register holds the sticky bit, and ``STATUS`` reads it in bit 2. The top
resynthesized from the patched sources has 3,764 cells and 1,067 flip-flops, against 3,753 and 1,066 (``make
eco1-synth``).

The reference model and the testbench change were written from the specification. With ``+release=1.3`` the bench
judges every write response and every ``STATUS`` bit 2 against its own copy of the bit, and three tests run inside the
``registers`` run (the configuration already has the bench's limit of 12 runs in the final revision). ``make
bench-eco1``, both configurations:

.. list-table::
   :header-rows: 1

   * - configuration
     - bench
     - coverage, lines and branches
     - mutants, drawn and control
   * - ``ukiah_ls_eco1``
     - PASS, 14 runs
     - 100%, 100%
     - 30 of 30, 20 of 20
   * - ``ukiah_ls_final_eco1``
     - PASS, 15 runs
     - 100%, 100%
     - 30 of 30, 20 of 20

The first gate-level runs (sign-off's gatesim, from three random starts) failed ``reset_min_core`` at the first
``clk_axi`` edge, where the register file had not yet been reset and showed a random write response, which the new
response check judged. That check now starts with the bench's other AXI4-Lite checks, after the first AXI4-Lite reset,
and gatesim passes on both configurations (22 of 22 and 24 of 24 runs).

The draw is limited to the register file and the top's own logic; every other module is kept, as its mutants are drawn
in the release 1.2 configurations. One mutant survived the first draw: ``awready`` forced high while ``bvalid`` waits.
The bench now checks that ``awready`` and ``wready`` stay low while a response waits, which catches it.

Edits
-----

The change needs 12 spare cells of two groups of the top, and no other cell. Group 9 lies 20 um south of the register
file's control registers, group 8 beside the read data registers.

.. list-table::
   :header-rows: 1

   * - function
     - cells
     - group
   * - write error compare, held between handshakes, into the old compare's hold buffers
     - NAND2, AOI22, TIEHI
     - 9
   * - sticky bit: set term, kept term, and the register
     - NOR2, AO22, SDFHx1
     - 9
   * - bit out of reset
     - NOR2
     - 9
   * - ``STATUS`` select (read index 2, no read error) and the or into read data bit 2
     - 2 NOR2, 2 NAND2, AOI22
     - 8

Every term comes from a net of the routed top. The two compares for ``CTRL`` and ``CLEAR`` already contain "no address
handshake", so their and is the new compare, and the register's own output holds it between handshakes. The set term
(no reset, a write performed, write error) and the next value of the ``CLEAR`` flag exist as nets, so the sticky bit is
one AO22 and one NOR2. Read data bit 2 takes the old next value, inverted, through an AOI22 that ors in the ``STATUS``
term. The edits are the same on both tops, since the final top's register file, its nets and the spares are the base
top's.

The spare flip-flop's clock moves to the register file's ``clk_axi`` leaf (the only ungated leaf of that clock, 23
sinks, the nearest 16.8 um away) and its ``SE`` to the scan enable net of the ``clear`` register. It goes into chain
60, the top's ``clk_axi`` chain, between ``s_axil_rdata[7]`` and ``clear``. That place is 13.5 um of extra wire against
8.4 um for the shortest, but there the chain runs from the gated read data clock into the ungated leaf, the safe
direction for hold in shift mode. Chain 60 grows from 55 to 56 flip-flops, within 400.

Route with the other wires held
-------------------------------

A touched net that only gains pins and has wires above M4, or carries a clock, keeps its wires and gets a branch to
its new pins, routed from its old pin nearest to them. Five nets do so: two read index bits and a write address compare
(wires up to M5), the scan enable net (up to M7) and the ``clk_axi`` leaf. Every other touched net is routed whole on
M2 to M4. A scratch session on the edited DEF holds the other 16,343 nets as special wiring (265,194 shapes), routes,
and the routes are spliced into the edited DEF (``make eco1-layout``).

The scratch router checks corner and end-of-line spacing between the nets that it routes, but not against the held
special wiring. The first spliced layout therefore had 14 violations in the whole layout's check, all between a net
routed whole in the dense control corner of the register file and a held neighbour:

.. code-block:: text

   route_violations 14
       6 violation type: Corner Spacing
       6 violation type: Lef58SpacingEndOfLine
       2 violation type: Lef58EolKeepOut

Each held neighbour in a violation, when its wires lay on M2 to M4, was then routed again with the change, round by
round. The counts went 14, 3, 4, 3, 3, 4, 1 and 0 in eight rounds, with one neighbour kept held because it uses M5. The
19 neighbours stand in the edits file as ``reroute`` lines, so the change routes clean in one pass. Two earlier tries,
branching every net that gained pins, left 10 and 13 violations.

.. list-table::
   :header-rows: 1

   * - figure
     - base top
     - final top
   * - nets touched, of them new, routed whole, branched
     - 52, 12, 47, 5
     - the same
   * - scratch route violations
     - 0
     - 0
   * - whole layout's check, violations and wiring faults
     - 0, 0
     - 0, 0
   * - flow timing, SS setup with ``scan_en`` low, FF hold
     - +39.27 ps, +14.29 ps (release 1.2: +39.28, +14.29)
     - +40.78 ps, +14.29 ps (release 1.2: +40.78, +14.29)

The check lists one wire loop on group 8's low tie, which the scratch route leaves where four pins left that tie; a loop
between two points of one constant is not a fault, and the router's own check does not count loops as violations. It
is listed in the finish log and does not stop the stage.

Masks and frozen figures
------------------------

The layers that differ between the release 1.2 and changed GDS of each top (``make eco1-masks``, merged shapes of the
whole hierarchy, the same on both tops):

.. list-table::
   :header-rows: 1

   * - layer
     - shapes differing
     - area (um2)
   * - M1
     - 58
     - 0.010
   * - V1
     - 564
     - 0.073
   * - M2
     - 993
     - 4.352
   * - V2
     - 449
     - 0.145
   * - M3
     - 1,154
     - 15.420
   * - V3
     - 117
     - 0.051
   * - M4
     - 165
     - 2.878

Every other layer is unchanged. M1 changes because each pin of the kit's cells lies on M1, and a V1 via that reaches a
new pin, or leaves a pin that moved to another net, has an M1 pad of 18 x 22 nm, which stands beyond a horizontal pin
of 18 nm. The first frozen check, with M1 held, failed on it:

.. code-block:: text

   FAIL  frozen       13 of 14 items passed
           fail layer/M1: 50 changes: _00847_ (VIA12 new at 21.501 341.325), _01038_ (VIA12 new at 28.557 339.615), ...

So ``[frozen] layers`` holds V4 to M9, which agrees with the mask list. ``signoff run --only
lock,design,bench,coverage,mutants,frozen,equiv,rtl`` on each configuration:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       13 of 13 items passed
   SIGNOFF PARTIAL ukiah_ls_eco1 (not signed off): 8 passed

.. list-table::
   :header-rows: 1

   * - figure
     - ``ukiah_ls_eco1``
     - ``ukiah_ls_final_eco1``
   * - cells added, removed, resized, moved
     - 1, 0, 0, 0
     - 1, 0, 0, 0
   * - nets rerouted
     - 52
     - 52
   * - base layers, pins, outline, V4 to M9
     - 0 changes each
     - 0 changes each

The changed DEF has the same 120,587 instances at the same places as release 1.2's, and the base layers item finds no
change. The one added cell that the frozen figures count is not in the instance lists; which cell the figure means was
not found.

Whole sign-off run
------------------

``signoff run signoff/ukiah_ls_eco1.toml`` (without ``--record``, in the working build folder, on the layout of commit
fff906f and the bench before its gate-level fix) passed 28 checks, DRC on 315 of 1,575 windows and LVS among them:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  gatesim      20 of 22 items passed
   FAIL  levels       0 of 2 items passed
           fail ls_sched: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ukiah_ls_eco1: run once with --record, and commit it
   figures: ... setup_slack_ns=0.023092 hold_slack_ns=0.014078 timed_endpoints=9608 ...

Setup at SS is +23.1 ps and hold at FF +14.1 ps, as on release 1.2's top (+23.1 and +14.1 ps, run 013), over 9,608
timed endpoints (9,604 before). gatesim is the bench fault above, fixed after this run. levels and record need the
partitions' own runs and a ``--record`` run in one build folder, which ``make signoff`` gives and this run did not.
The same run on ``ukiah_ls_final_eco1``, on commit e04296f with the fixed bench, passed 29 checks, gatesim (24 of 24),
DRC and LVS among them, with setup +26.8 ps at SS and hold +14.1 ps at FF (release 1.2: +26.8 and +14.1), and failed
only levels and record, for the same reason.

One CI run of ``make ci`` on e04296f, made while that sign-off run was drawing most of the cores, stopped in
``bench-eco1`` with an error of the sign-off command's mutant runner (``prlimit: failed to execute ... .sh: Text file
busy``), before any mutant was judged. ``make bench-eco1`` again on the same checkout passed both configurations. The
error is listed as a weakness of the command under load; it was not seen on an idle machine.

Left open
---------

* ``make signoff`` with the two new configurations recorded, and the release run of all seven. Timing of the new
  paths path by path (into the spare flip-flop and read data bit 2) is not tabulated.
* The own checks on the changed tops: scan shift through chain 60 at 56 flip-flops, the four-state check on the changed
  netlists, flat timing, skew and insertion with the new sink, idle ratio and drop, and pins against release 1.1 and
  between the revisions. They are not yet wired to the changed tops.
* The hand-off views of the changed tops and their manifests, the top's worst paths in mission mode, a review of the
  change by a reviewer given only the specification change and the plan, and release 1.3 itself.
