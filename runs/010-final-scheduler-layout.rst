Final revision: scheduler layout
================================

The final scheduler (``make final-synth-ls_sched``, then the stages of ``flow/eco.mk`` into ``build/pnr-final``) was
synthesized from ``final/rtl`` with the base's script and constraints, and laid out in the base floorplan: the base's
outline, rows, taps, grid, pins and pin order take the final netlist, and the base flow's later stages follow. The base
layout of run 009 stays as it is.

Synthesis gives 17,947 cells against the base's 14,978 (+2,969, under the 4,000 of the requirements), 4,292 flip-flops
(+62) and 2,641.7 um2 of cell area.

Guided placement
----------------

Placement guided by the base database, as the dissertation on incremental FPGA placement describes it (its chapter on
guided and incremental placement), was tried first: cells paired with base cells keep their places, new cells go to the
centre of their connections, then legalization. Only registers and clock gates keep their names between two syntheses,
so 4,240 cells pair by name, 4,269 more by structure and 2,241 by their loads, and 7,197 are new. After legalization
6,282 cells kept their places and 4,410 moved (mean 0.28 um, max 2.59 um). Judged at global route, every guided variant
overflowed:

.. list-table::
   :header-rows: 1

   * - placement
     - placed utilization
     - global-route overflow
     - wire length (um)
   * - base design, for reference
     - 48.75%
     - 2,273
     - 215k
   * - guided: paired cells at base places, new cells at the centre of their connections
     - 54.85%
     - 48,277
     - 315k
   * - guided, then incremental global placement with every cell free
     - n/a
     - 25,493
     - 325k
   * - only the 3,212 pairs with unchanged connections held
     - about 55%
     - about 16,600
     - 285k
   * - fresh placement in the base floorplan (used)
     - 55.92%
     - 52
     - 237k

Forwarding joins the write-queue data to the response registers, which the base placed up to 70 um apart in the 21 um
strip, so held base places leave the 512 new slot selects with long vertical wires. The fresh placement keeps nothing of
the base placement (mean move 44 um), but the outline and every pin. The guided mode stays behind ``ECO_PLACEMENT=guided``.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - utilization
     - setup SS
     - hold SS
     - hold FF
   * - 6_place
     - 55.92%
     - +85.2 ps
     -
     -
   * - 7_cts
     - 57.29%
     - +39.7 ps
     - 30.5 ps
     - 12.95 ps
   * - 10_finish
     - 57.68% (58% +- 1)
     - +51.6 ps
     - 36.6 ps
     - 13.3 ps

No detailed-route marker. Twelve chains of 357 to 358 flip-flops on the base's scan ports. The grant loop has +79.7 ps at
SS on the routed final scheduler (``scripts/arbiter_loop.tcl``), against +66.9 ps on the base of that time. The sign-off
slice ``signoff run signoff/ls_sched_final.toml --only slack,electrical,clocks,placement,routing,frozen`` passes every
check it ran (setup +65.8 ps, hold +13.1 ps), and ``frozen`` (pins, pin order and outline against the base) passes; it
fails on a copy of the base with one pin moved two tracks.

``make check-pins`` compares every partition pin (LEF) and every top pin (DEF) between the revisions: 0 moved, changed,
removed or added (runs/pins-base-final.txt). ``make check-pins-bad`` sees it fail on a copy with one pin moved.

Not run
-------

The final top's timing with the final scheduler's views, the whole sign-off of ``ls_sched_final`` and ``ukiah_ls_final``,
the release runs and the project's own checks on the final revision. The top's ``[frozen]`` table errors because the
final top's layout is the base top's itself ("frozen.start is the final layout itself").
