Ukiah-LS integration notes
==========================

Ukiah-LS is delivered as one hardened block, ``ukiah_ls``, 447.660 by 344.790 um, which contains the scheduler partition
``ls_sched`` once, the quadrant partition ``ls_quad`` four times and 32 SRAM macros. It connects to the core's operand
engine on the west edge, to a configuration agent on the north edge near the west corner, and to the scan controller on
the south edge. Everything that is seen at the ports and registers is specified in the Ukiah-LS interface. These notes
give what the chip has to provide around the block in either revision.

Revisions
---------

The base revision ships without write-to-read forwarding, and the final revision adds it. The final revision changes
only the scheduler, which was synthesized from the final RTL and placed and routed again inside its base outline with
no pin moved. The top keeps the base top's ports, pins, outline and every base cell in its place. Because the final
scheduler's inputs need more hold and one more setup margin at its pins, an ECO adds 349 buffers and delay cells to the
top's free rows on the scheduler's input nets and routes only the nets that they touch. The quadrant's one layout serves
both tops. The chip's floorplan, pin connections, power hookup and scan hookup are therefore the same for both revisions.
The ports behave alike except where the Ukiah-LS interface says otherwise under "Final revision: write-to-read
forwarding".

``make check-pins`` compares every partition pin (LEF) and every top pin (DEF) of the two revisions, and its record is
``runs/pins-base-final.txt`` (run 016).

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - moved, changed, removed or added
     - boundary
   * - ``ls_quad``
     - 827
     - 0
     - outline kept
   * - ``ls_sched``
     - 1,671
     - 0
     - outline kept
   * - ``ukiah_ls``
     - 1,073
     - 0
     - die area and all 5 blocks kept

Hand-off views
--------------

``make handoff`` builds the views of both revisions from their routed databases into ``build/handoff/base/LEVEL`` and
``build/handoff/final/LEVEL``, with a manifest of each revision's files. The chip takes the top's views of the revision
that it is built with. The partitions' views are delivered with them, because the top was built from them. From
release 1.3 the tops carry the write error change, made in metal alone on the routed top of each revision, and ship on
that revision's partitions unchanged. Their views go into ``build/handoff/eco1/LEVEL`` (base revision) and
``build/handoff/final-eco1/LEVEL`` (final revision), with the partitions' files copied from the same layouts.
Each top's folder also holds its scan chain list (``ukiah_ls_scan_chains.txt``, see "Scan chains"), and each changed
top's folder its mask list (``ukiah_ls_masks.csv``), the layers whose shapes differ from the unchanged top's GDS, with the
count and area of the differing shapes.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - view
     - contents
   * - GDS
     - the layout with the kit's standard cells, and at the top with both partitions' layouts merged in. The SRAM
       macros stay empty cells at every level, because the kit holds no layout of ``fakeram7_64x256``.
   * - LEF
     - outline, pins and obstructions, to M7 at the top and to M6 in the partitions
   * - Liberty
     - timing at SS, TT and FF, one file a corner, written without the ports' driving cells. Every port is timed from
       the ``clk`` pin, so the block's clock insertion delay lies inside the arcs.
   * - netlist
     - Verilog of the routed layout, with the partitions as instances at the top
   * - SPEF
     - parasitics of the routed level, one file for each of SS, TT and FF. The kit has one extraction model, so the
       three files carry the same parasitics.
   * - SDC
     - constraints of the modes ``func`` and ``shift``, written for each level from ``constraints/LEVEL/func.sdc`` and
       ``shift.sdc`` on its own layout, with every port budget resolved to a reference register of one corner (see
       "Hand-off constraints"), one file for each of SS, TT and FF. ``func`` comes once for each speed grade:
       ``LEVEL_func_CORNER.sdc`` at 800 MHz and ``LEVEL_func_900_CORNER.sdc`` at 900 MHz. ``shift``
       (``LEVEL_shift_CORNER.sdc``) serves both grades, since every level is laid out at 900 MHz.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - level
     - base
     - final
   * - ``ukiah_ls``
     - routed top of run 018, laid out at 900 MHz
     - the base top's layout with the final scheduler's views and 564 cells added by the ECO (run 018)
   * - ``ls_sched``
     - routed scheduler of run 018, laid out at 900 MHz
     - final scheduler, placed afresh in the base floorplan and routed at 900 MHz (run 018)
   * - ``ls_quad``
     - routed quadrant of run 018, laid out at 900 MHz
     - the same layout and views as the base

The top's LEF carries the same outline and pins in both revisions. The GDS, netlist, Liberty and SPEF must be taken
again for the final revision, because the scheduler inside them has changed. The changed tops keep release 1.2's
outline and pins and every layer from V4 up, and change M1 to M4 and V1 to V3. Their GDS, netlist, Liberty, SPEF and
chain list must be taken again, and a chip that already holds release 1.2's top needs new masks for those seven
layers only.

The SRAM's Liberty is a typical view only, so each timing figure of a path through an SRAM rests on it and is an
estimate.

Hand-off constraints
--------------------

Each hand-off SDC is written by ``make handoff`` from the level's own constraint file. A timing session reads the
copied netlist, SPEF and Liberty views of the level at one corner, applies the constraint file on the built clock tree
and writes the constraints back out as the timer holds them. The files therefore read in any SDC reader with the
hand-off views and the kit's libraries. The first line of each file names the script and the constraint file that it
was written from, the second names its corner, and the comments of the constraint file give the reasons for the
exceptions. A chip flow reads the file of the corner that it times, with the Liberty and SPEF views of that corner.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - contents
     - values
   * - units
     - ``set_units -time ps -capacitance fF``, so that a reader whose libraries use other units stops at the mismatch
   * - clocks
     - ``clk`` of 1,250 ps in ``func`` (1,111 ps in ``func_900``) and 10,000 ps in ``shift``, propagated. At the top
       in ``func``, ``clk_axi`` is generated at the output of the divider's clock gate from edges 1, 2 and 5 of
       ``clk``, which makes it 2,500 ps (2,222 ps).
   * - uncertainty
     - setup 37.5 ps on ``clk`` and 75 ps on ``clk_axi`` in ``func`` (33.4 ps and 66.7 ps in ``func_900``, 3% of
       each period rounded up to 0.1 ps) and 300 ps in ``shift``, hold 8 ps
   * - derates
     - 0.95 early and 1.05 late on cell and net delays. In the quadrant the SRAM cell also takes 0.90 and 1.10 on its
       delays and 1.10 on its checks.
   * - case analysis
     - ``scan_en`` held at 0 in ``func``. In ``shift`` it is an input with its port delays, like ``scan_in``.
   * - drivers and loads
     - as under "Port timing" and "Partition port budgets", one command for each port
   * - port delays
     - the budgets of the same tables, one command for each port and edge, each with ``-reference_pin`` on the clock
       pin of one register
   * - exceptions
     - at the top, ``set_max_delay -ignore_clock_latency`` of one ``clk`` period from ``rst_n`` and one ``clk_axi``
       period from ``s_axil_aresetn`` (1,250 and 2,500 ps; 1,111 and 2,222 ps in ``func_900``), and no hold check
       from either

Port budgets count from the mean clock arrival at the level's registers, with the SRAMs, the partitions, the clock
gates and the divider left out. A register's arrival is taken midway between its early and late arrival. The writing
session picks, for each clock, the register whose arrival lies nearest that mean at the file's corner and names its
clock pin as the reference, which is the register that the sign-off command picks at that corner. The comment lines
at the head of each file name those registers with their arrival, early and late arrival, and the mean. The
references are written afresh from each layout, so a new clock tree brings new reference registers.

A setup check takes the reference register's late arrival and a hold check its early one, and two registers equally
near the mean can differ there by a few ps. The files are therefore written for each corner. On the quadrant of
run 017, the register nearest the mean at all three corners (``g_bank[6].u_bank.read_data[12]``) lies within 0.2 ps
of the mean at each, but its late arrival at SS is 291.2 ps against 294.4 ps at the register that sign-off picks at SS
(``g_bank[3].u_bank.read_data[56]``). The single file of each mode that was written up to run 017 therefore read the
quadrant's setup 3.2 ps worse than sign-off.

Every clock gate of the kit (``ICGx*``) has a timing arc from ``CLK`` to ``GCLK`` for the falling edge alone, with a
condition on ``ENA`` and ``SE``. When case analysis holds ``SE`` at 1, OpenSTA takes that arc and drops the
unconditional one, so no rising edge passes the gate and the registers behind it are left unclocked. No hand-off SDC
holds ``scan_en`` at 1, but a chip's test constraints may. The sessions of ``make handoff`` and ``make
check-handoff-sdc`` read the kit's sequential Liberty files with that condition removed, as the sign-off command's
timing reads them, and a chip flow that holds the scan enable high must do the same.

``make check-handoff-sdc`` reads every hand-off SDC of both revisions into a fresh OpenSTA session with only the
level's hand-off netlist and SPEF, the kit's Liberty, and either the SRAM's Liberty (partitions) or the partitions'
hand-off Liberty views (top). It reads the SS and FF files of each mode, each in a session of its own corner. The TT
files are held by the manifest's checks only. The check fails on an error, on any warning while the SDC is read, on an
object that is not found, on an unconstrained endpoint or any other finding of ``check_setup``, and when the worst
setup or hold of a level lies more than 2 ps from the figure that the sign-off command recorded for that level in
``runs/signoff.csv``: ``func`` and ``shift`` against the 800 MHz configurations, ``func_900`` and ``shift`` against
the grade's (``ls_quad_900``, ``ls_sched_900``, ``ls_sched_final_900``, ``ukiah_ls_eco1_900``,
``ukiah_ls_final_eco1_900``). The grade is signed off on
the changed tops, which the release ships, so the unchanged tops' ``func_900`` files are read and checked but have no
recorded figure to meet. An endpoint that only a ``set_max_delay`` reaches, such as the first stage of a reset
synchronizer, counts as constrained. ``make check-handoff-sdc-bad`` shows the check failing on copies that source a
missing file, name a missing port or leave an output without a delay, and on a recorded figure moved beyond the
tolerance, and on a ``func_900`` file that carries the 800 MHz period.

The hand-off SPEF files are extracted again from each routed level by OpenROAD's extractor with the platform's rules
and its layer and via resistances, which is how the sign-off command extracts a layout: on the quadrant the two files
are the same, byte for byte, but for the date. The partitions' Liberty views are written from the same extraction,
so a view and the level's hand-off SPEF agree. Up to release 1.1 the views came from the router's own extraction,
which carried 5.7% more wire capacitance in the quadrant and 8.8% more in the scheduler.

The tolerance of 2 ps was set while one file of each mode served all three corners with a reference register that
sign-off does not pick. With a file for each corner the references are the ones that sign-off names, and on the
layouts of run 017 every level of the four revisions then reads sign-off's worst setup and hold at both grades to
0.1 ps, and on those of run 018 every compared level reads them exactly, to the 0.1 ps printed. In run 019, with
``scan_en`` timed in ``shift``, the same holds on the same layouts, and each ``shift`` file reads its level's
``shift`` figures as sign-off gives them (the final scheduler, for example, +5,980.5 ps setup and +40.6 ps hold at
SS). The manifest fails a file whose second line names another corner than its file name. The figures of the
current release are in the release notes.


Port timing
-----------

Port delays count from the mean clock arrival at the block's port registers. The chip's clock tree must therefore clock
the operand engine's and the configuration agent's registers at that arrival, within the skew that the chip's budget
allows. Setup uncertainty is 37.5 ps on ``clk`` and 75 ps on ``clk_axi`` in ``func`` at 800 MHz, 33.4 ps and 66.7 ps
at 900 MHz, and 300 ps in ``shift``. Hold is checked with 8 ps at SS and FF. The budgets below hold for both
revisions and both speed grades, since they are given in ps.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 18 22

   * - ports
     - clock
     - ``func``, max and min
     - ``shift``, max and min
     - driver or load
   * - ``rdN_req_*`` and ``wr_req_*`` inputs, ``axil_phase``
     - ``clk``
     - 500 ps, 0
     - 2,000 ps, 0
     - ``BUFx4_ASAP7_75t_R``
   * - ``rdN_req_ready``, ``wr_req_ready``, ``rdN_rsp_*``
     - ``clk``
     - 500 ps, 0
     - 2,000 ps, 0
     - 4 fF
   * - ``s_axil_*`` inputs
     - ``clk_axi`` (``clk`` in shift)
     - 1,250 ps, 0
     - 2,000 ps, 0
     - ``BUFx4_ASAP7_75t_R``
   * - ``s_axil_*`` outputs
     - ``clk_axi`` (``clk`` in shift)
     - 1,250 ps, 0
     - 2,000 ps, 0
     - 8 fF
   * - ``scan_in``
     - ``clk``
     - 500 ps, 0
     - 2,000 ps, 0
     - ``BUFx4_ASAP7_75t_R``
   * - ``scan_out``
     - ``clk``
     - 500 ps, 0
     - 2,000 ps, 0
     - 4 fF
   * - ``scan_en``
     - ``clk``
     - held at 0
     - 2,000 ps, 0
     - ``BUFx4_ASAP7_75t_R``
   * - ``rst_n``
     - none
     - 1,250 ps from the pin, no hold check
     - as in ``func``
     - ``BUFx4_ASAP7_75t_R``
   * - ``s_axil_aresetn``
     - none
     - 2,500 ps from the pin, no hold check
     - as in ``func``
     - ``BUFx4_ASAP7_75t_R``
   * - ``clk``
     -
     - period 1.25 ns
     - period 10 ns
     - ``BUFx8_ASAP7_75t_R``

Every core output and every AXI4-Lite output is a register output. The AXI4-Lite ready and valid outputs are also forced
low by ``s_axil_aresetn`` through one gate, so they may change while that reset pin changes.

``scan_en`` is held at 0 in ``func``. ``shift`` times it as an input at its port budget on the 10 ns clock, so both of
its switches between shift and capture are timed into the scan flops' ``SE`` pins and the clock gates' test enables,
at every level and in the hand-off SDCs. ``shift`` covers capture at the shift clock as well.

Partition port budgets
----------------------

Each partition was built and signed off to the port budgets below, counted from the mean clock arrival at its port
registers. Each boundary path is one register-to-register budget split between the partition and the top, as derived
under "Timing budgets" in the Ukiah-LS plan. The final scheduler was built and checked with the same constraint files
and the same port entries in its sign-off configuration as the base.

.. list-table:: ``ls_sched``
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - ``func``, max and min
     - ``shift``, max and min
     - driver or load
   * - ``rdN_req_*`` and ``wr_req_*`` inputs
     - 550 ps, 60 ps
     - 3,000 ps, 60 ps
     - ``BUFx4_ASAP7_75t_R``
   * - ``rdN_req_ready``, ``wr_req_ready``, ``rdN_rsp_*``
     - 550 ps, 0
     - 3,000 ps, 0
     - 4 fF
   * - ``iss_*``, ``evt_*``, ``busy``, ``scan_out``
     - 800 ps, 0
     - 3,000 ps, 0
     - 5 fF
   * - ``ret_rd0_data``, ``ret_rd1_data``, ``rst_in``
     - 450 ps, 60 ps
     - 3,000 ps, 60 ps
     - ``BUFx4_ASAP7_75t_R``
   * - ``scan_in``
     - 450 ps, 0
     - 3,000 ps, 0
     - ``BUFx4_ASAP7_75t_R``
   * - ``scan_en``
     - held at 0
     - 3,000 ps, 0
     - ``BUFx4_ASAP7_75t_R``

.. list-table:: ``ls_quad``
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - ``func``, max and min
     - ``shift``, max and min
     - driver or load
   * - ``rdN_valid``, ``rdN_bank``, ``rdN_row``, ``wr_*``, ``rst_in``, ``scan_in``
     - 450 ps, 30 ps
     - 3,000 ps, 30 ps
     - ``BUFx4_ASAP7_75t_R``
   * - ``rd0_data``, ``rd1_data``, ``scan_out``
     - 800 ps, 0
     - 3,000 ps, 0
     - 5 fF
   * - ``scan_en``
     - held at 0
     - 3,000 ps, 30 ps
     - ``BUFx4_ASAP7_75t_R``

Both partitions take ``clk`` from a ``BUFx8_ASAP7_75t_R`` with the top's uncertainties.

Each minimum input budget is held against the earliest arrival at its input group, flat across all levels at FF in
``func`` and counted from the mean clock arrival at the partition's registers. Every input is measured at the cells
that it drives inside the partition. ``make hold-budget`` measures the layouts at hand and prints one line for each
group, from which the table below is refreshed. Its figures are from the layouts of run 016, the earliest of the four
quadrants where a group has four instances. ``scan_en`` is held at 0 in ``func`` and has no arrival there. Its arrival at the partitions in ``shift`` is held by
flat hold in ``shift`` (``make check-timing``), not by this table.

.. list-table:: earliest arrival at FF in ps, from the partition's mean clock arrival
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - partition
     - input group
     - minimum budget, both modes
     - arrival, base
     - arrival, final
   * - ``ls_quad``
     - ``rd0_valid``
     - 30
     - +37.7
     - +37.7
   * - ``ls_quad``
     - ``rd0_bank``
     - 30
     - +33.5
     - +33.5
   * - ``ls_quad``
     - ``rd0_row``
     - 30
     - +37.9
     - +37.9
   * - ``ls_quad``
     - ``rd1_valid``
     - 30
     - +36.8
     - +36.8
   * - ``ls_quad``
     - ``rd1_bank``
     - 30
     - +35.8
     - +35.8
   * - ``ls_quad``
     - ``rd1_row``
     - 30
     - +32.0
     - +32.0
   * - ``ls_quad``
     - ``wr_valid``
     - 30
     - +44.4
     - +44.4
   * - ``ls_quad``
     - ``wr_bank``
     - 30
     - +38.0
     - +38.0
   * - ``ls_quad``
     - ``wr_row``
     - 30
     - +34.9
     - +34.9
   * - ``ls_quad``
     - ``wr_data``
     - 30
     - +35.5
     - +35.5
   * - ``ls_quad``
     - ``rst_in``
     - 30
     - +106.0
     - +106.0
   * - ``ls_quad``
     - ``scan_in``
     - 30
     - +68.7
     - +72.5
   * - ``ls_sched``
     - ``rd0_req_valid``
     - 60
     - +29.4
     - +25.5
   * - ``ls_sched``
     - ``rd0_req_acc``
     - 60
     - -9.2
     - -9.8
   * - ``ls_sched``
     - ``rd0_req_addr``
     - 60
     - -7.4
     - -11.7
   * - ``ls_sched``
     - ``rd0_req_tag``
     - 60
     - -7.5
     - -0.2
   * - ``ls_sched``
     - ``rd1_req_valid``
     - 60
     - +2.8
     - +4.2
   * - ``ls_sched``
     - ``rd1_req_acc``
     - 60
     - +4.5
     - +0.9
   * - ``ls_sched``
     - ``rd1_req_addr``
     - 60
     - -6.8
     - -15.3
   * - ``ls_sched``
     - ``rd1_req_tag``
     - 60
     - +4.9
     - -0.9
   * - ``ls_sched``
     - ``wr_req_valid``
     - 60
     - -7.3
     - -13.4
   * - ``ls_sched``
     - ``wr_req_acc``
     - 60
     - +5.0
     - +0.2
   * - ``ls_sched``
     - ``wr_req_addr``
     - 60
     - -8.5
     - -13.5
   * - ``ls_sched``
     - ``wr_req_data``
     - 60
     - -7.2
     - +17.3
   * - ``ls_sched``
     - ``ret_rd0_data``
     - 60
     - +30.4
     - +21.4
   * - ``ls_sched``
     - ``ret_rd1_data``
     - 60
     - +29.8
     - +21.1
   * - ``ls_sched``
     - ``rst_in``
     - 60
     - +82.1
     - +73.2
   * - ``ls_sched``
     - ``scan_in``
     - 0
     - -6.7
     - -12.1

Every quadrant input arrives at least 2.0 ps later than its 30 ps budget (``rd1_row``; 11.8 ps on the layouts of run
013). The scheduler's 60 ps minimum was meant to be delivered by the top's own delay
cells and is not derived from the arrival. Its requests and scan inputs arrive up to 9.2 ps (base) and 15.3 ps (final)
before its mean clock arrival, and its merge data from 29.8 ps and 21.1 ps after it. Below the budget, hold across the
boundary is covered by the flat timing. The worst hold, flat across the levels at FF, is +13.6 ps on both revisions,
and sign-off of the top gives +13.6 ps on both. On the final top, the delay cells that its ECO adds on the scheduler's
input nets bring the write data's earliest arrival from -7.2 ps to +17.3 ps.

The flat timing of all levels together, with extracted parasitics in ``func`` and ``shift``, gives setup +25.6 ps at SS
and hold +13.6 ps at FF on the base, and setup +22.5 ps at SS and hold +13.6 ps at FF on the final revision, with and
without the write error change (run 016).

Clocks and ``axil_phase``
-------------------------

``clk`` is the core clock, 800 MHz in mission mode (900 MHz in the faster grade, on the same layouts) and 100 MHz
for scan shift. The block makes ``clk_axi`` from ``clk``
and ``axil_phase``. The chip drives ``axil_phase`` from a register on ``clk`` and clocks the configuration agent with
``clk`` gated by the same phase. The agent's clock then shares the edges of ``clk_axi``, as the Ukiah-LS interface
describes under "AXI4-Lite clock", together with what a stopped or held phase does. While ``scan_en`` is high
``axil_phase`` is ignored, because ``scan_en`` opens the divider's gate along with the other clock gates.

.. list-table::
   :header-rows: 1

   * - figure at SS, across the levels
     - limit
     - base (run 016)
     - final (run 016)
   * - insertion delay, ``clk``
     - 595 ps
     - 456.6 ps
     - 471.5 ps
   * - insertion delay, ``clk_axi`` (56 sinks with the write error flag)
     - 714 ps
     - 448.0 ps
     - 448.0 ps
   * - skew of the registers
     - 100 ps
     - 32.8 ps
     - 47.7 ps
   * - skew with the SRAM clock pins
     - 100 ps
     - 71.6 ps
     - 86.5 ps

The SRAM clock pins lead their bank registers by about 43 ps at SS and 25 ps at FF, inside the skew limit, and a delay
cell at each SRAM input covers the rest of the inputs' hold at FF.

Resets
------

``rst_n`` resets the core logic and ``s_axil_aresetn`` the AXI4-Lite register file. Both are asynchronous at the pins
and synchronized inside, so the chip may drive them from any source. ``s_axil_aresetn`` should be the configuration
agent's reset, because the block forces its AXI4-Lite ready and valid outputs low from the pin. Minimum lengths,
what each reset clears, and when the ports fall silent and accept again are specified under "Resets" in the Ukiah-LS
interface. In the final revision a core reset also frees the write-queue entries that forwarded reads hold, as given
under "Resets during forwarding".

The operand engine must treat its outstanding tags as lost once it has asserted ``rst_n``. No reset clears the SRAM
contents.

Operand engine obligations
--------------------------

The block gives no back-pressure on responses and trusts the engine for the rules of the Ukiah-LS interface on which its
freedom from deadlock rests:

* payload held while valid is high and ready low ("Ports"),
* no tag reused on a port before its response, and every response taken in its cycle ("Reads and writes"),
* a write-back sent only after its accumulation read's response, and the limit on outstanding accumulation reads
  ("Accumulation reads"),
* the limit on reads outstanding on each port to reserved addresses ("Flow control"),
* ``scan_en`` low in mission mode ("Scan").

An engine that breaks the rules on accumulation reads can stop the block. The final revision adds no rule. Its
``wr_req_ready`` can be low while fewer than 7 writes are queued ("Write-queue entries and flow control"), so an engine
that counts write credits instead of watching ready must not assume 7 in that revision.

Scan hookup
-----------

The block has 64 chains, numbered as under "Scan" in the Ukiah-LS interface. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, and the scan ports are on the south edge. The scheduler keeps its 12 chains in the final revision and
adds no scan port, so the hookup is the same for both revisions and only the scheduler's chain lengths change.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - scan flip-flops
     - length
     - layout
   * - ``ls_quad``, each of four
     - 0 to 47, 12 each
     - 4,697
     - 391 to 392
     - run 016, both revisions
   * - ``ls_sched``, base
     - 48 to 59
     - 4,230
     - 352 to 353
     - run 016
   * - ``ls_sched``, final
     - 48 to 59
     - 4,292
     - 357 to 358
     - run 016
   * - ``ukiah_ls``
     - 60 to 63
     - 1,066
     - 55 (chain 60, the ``clk_axi`` registers; 56 in the changed tops of releases 1.3 and 1.4), 337 (chains 61 to 63)
     - run 016, both revisions

The spare flip-flops (see "Spare cells") are on no chain and are not counted above. The lengths are traced in the
routed netlists of those runs, and the clock-tree stage records each level's chains
beside its layout (``scan_chains.txt``). The longest chain has 392 flip-flops in both revisions, against the limit of
400. The shift simulation through every chain passes on both revisions (run 016).

The write error change puts group 9's spare flip-flop into chain 60 of both tops. The change finds its place by query:
the flag follows the first register from ``s_axil_rdata[7]`` along the chain whose scan output is wired on M1 to M4,
since the change holds every layer from V4 up. In release 1.3 that was ``s_axil_rdata[7]`` itself, ahead of
``clear``; in the layouts of run 016 (release 1.4) it was ``s_axil_rdata[0]``, four registers along, and in those of
run 018 it is ``s_axil_rdata[21]``, one register along, ahead of ``s_axil_rdata[27]``. The place follows the routed wires, so a later rebuild may move it within the chain. Every flip-flop of the kit drives its scan output from QN, so the flag turns the
chain's inversion parity as well as lengthening it. The changed tops' chain list gives the chain's parity, and is
delivered with the top's views (``ukiah_ls_scan_chains.txt``).

.. list-table::
   :header-rows: 1

   * - release
     - chain 60
     - inversion parity (``scan_out[60]`` against ``scan_in[60]``)
   * - 1.0 to 1.2
     - 55
     - 1
   * - 1.3
     - 56
     - 0
   * - 1.4
     - 56
     - 0

The shift simulation through every chain of both changed tops passes (run 016).

Spare cells
-----------

Every level holds groups of spare cells in its base layers for a functional fix by a change of metal and via layers
alone. A group is one ``SDFHx1``, one each of ``AO22x1``, ``AOI22x1``, ``XNOR2x1``, ``XOR2x1`` and ``BUFx4``, two each
of ``NAND2x1``, ``NOR2x1`` and ``INVx2``, and a ``TIELOx1`` and a ``TIEHIx1``. Its cells are named
``spare_gNN_KIND<k>`` (for example ``spare_g03_nand21``), every input is on the group's ``spare_gNN_low`` net from the
low tie, the flip-flop's clock pin too, and every output is open. The cells are locked and held from resizing,
buffering and removal.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
   * - ``ls_quad``, each of four
     - 11
     - 154
   * - ``ls_sched``, both revisions
     - 13
     - 182
   * - ``ukiah_ls``, both revisions
     - 10
     - 140

A fix is an edit file read by the metal-only stage (``flow/metal_eco.tcl``), which connects and disconnects pins of
existing cells, routes the touched nets again and checks the route, with a sign-off configuration that holds the base
layers, pins and outline frozen (``eco/trial`` holds one trial for each level). A fix that uses a spare flip-flop must
also move its clock pin to a leaf of the clock it needs and stitch it into a chain, as the Ukiah-LS plan says under
"Spare cells". The spare cells change no port, pin or outline of any level.

Power hookup
------------

The block has one supply, ``VDD``, and one ground, ``VSS``, shared by its cells and SRAMs, at 0.63 V at SS, 0.7 V at TT
and 0.77 V at FF. Its supply pins are M8 straps across the block, and the chip's grid must deliver the supply at those
pins. The static drop limit of 3% per rail is shared out as 1.5% in each partition, from the partition's supply pins,
and 1.5% at the top, from its M8 pins to the partition pins, because the drops of the levels add.

The project's drop check takes the SRAM power that the requirements state, 2.5 mW for each accessed SRAM and 0.2 mW for
each idle one, in place of the SRAM's figure from its Liberty view. A quadrant is run with each set of three adjacent
SRAMs accessed, and the top with three accessed SRAMs in each quadrant in turn, as described under "Power grid and IR
drop" in the Ukiah-LS plan. The sign-off command's drop check passes at each level of both revisions as well (run 016).

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - base (run 016)
     - final (run 016)
   * - worst level
     - 1.5%
     - 0.53%
     - 0.53%
   * - summed across the levels
     - 3%
     - 1.00%
     - 1.00%

In the sustained workload of run 016 the block draws about 106.5 mW at TT in the base revision, 37.6 mW in standard
cells and 68.9 mW in SRAMs, and about 107.2 mW in the final revision, 38.2 mW and 69.0 mW.
The SRAM figure rests on its typical-only view and is an estimate.

Idle power
----------

Idle standard-cell power is measured with the clock running and every port quiet after the testbench's sustained
workload, and is compared with the standard-cell power of that workload, both at TT on the routed netlists. ``CTRL`` is
at its reset value, so the quadrants' root clock gates close while no access is in flight. With ``GATE_EN`` cleared
the quadrant clocks keep running and these figures do not apply.

.. list-table::
   :header-rows: 1

   * - revision
     - idle ratio
     - limit
     - layouts
   * - base
     - 12.27%
     - 15%
     - run 016
   * - final
     - 12.83%
     - 15%
     - run 016, the final scheduler and the final top with the base quadrants

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - base (run 016)
     - final (run 016)
   * - ``ls_quad``
     - SIGNOFF PASS (setup +184.9 ps, hold +18.0 ps)
     - the base layout and its run
   * - ``ls_sched``
     - SIGNOFF PASS (setup +70.4 ps, hold +16.1 ps)
     - SIGNOFF PASS as ``ls_sched_final`` (setup +59.4 ps, hold +13.6 ps)
   * - ``ukiah_ls`` with the write error change
     - SIGNOFF PASS as ``ukiah_ls_eco1`` (setup +28.1 ps, hold +13.6 ps)
     - SIGNOFF PASS as ``ukiah_ls_final_eco1`` (setup +28.1 ps, hold +13.6 ps)
   * - the project's own checks
     - pass (run 016), the scheduler's routed utilization 49.64% against 49% +- 1
     - pass (run 016)

Both revisions are signed off, with and without the write error change (run 016).
