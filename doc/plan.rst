Ukiah-LS plan
=============

Ukiah-LS is the local store of one compute core. It holds 2,048 vectors of 256 bits in 32 single-port SRAM banks and
serves two vector reads and one vector write in every cycle of an 800 MHz core clock. Requests enter a scheduler on the
west edge, which grants each cycle a set of accesses to distinct banks. The granted accesses travel east along a spine to
four quadrants of eight banks, and read data returns along the same spine to the scheduler, which drives the responses.
Every read passes the same pipeline of nine edges, so the store needs no return buffer and responses carry a tag instead
of an order.

What is seen at the ports and registers is specified in the interface document, which this plan does not repeat. Figures
marked as estimates come from the cell library, the macro's views and the floorplan arithmetic below, and are replaced by
measured figures as the runs recorded in ``runs/`` produce them.

Levels and units
----------------

The store is hardened in three levels. The quadrant is hardened once and placed four times.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 36 12 12

   * - level
     - module
     - instances
     - contents
     - cells (estimate)
     - flip-flops (estimate)
   * - top
     - ``ukiah_ls``
     - 1
     - bank-select crossbar, spine registers, return merge, AXI4-Lite register file, conflict counters, clock-gate
       control, reset synchronizers
     - 9,000
     - 1,150
   * - scheduler
     - ``ls_sched``
     - ``u_sched``
     - port interfaces, two 8-entry read queues, 7-entry write queue, arbiter, 32-entry scoreboard, tag delay line,
       response registers
     - 21,500 (final revision synthesized at 17,947 against the base's 14,978)
     - 4,000 (4,230 base and 4,292 final as built)
   * - quadrant
     - ``ls_quad``
     - ``u_quad0`` to ``u_quad3``
     - eight ``fakeram7_64x256`` banks with their input and read-data registers, two-port output select
     - 19,000 and 8 macros
     - 4,700

The four quadrants, the scheduler and the top add up to about 107,000 cells and 32 macros. Every SRAM, clock gate and
synchronizer stands behind its wrapper (``ls_sram``, ``ls_clock_gate``, ``ls_sync``). The sizes are parameters of the
package ``ls_pkg``.

Pipeline and latency
--------------------

Latency is counted in core-clock edges from the request handshake (E0) to the edge that loads the response onto
``rdN_rsp_*``. A read that is granted in the cycle after its handshake returns at E8, one edge inside the bound of 9.

.. list-table::
   :header-rows: 1
   :widths: 8 40 14 38

   * - edge
     - stage
     - level
     - place
   * - E0
     - request written into its queue
     - scheduler
     - queues, near the west-edge ports
   * - E1
     - grant, issue registers ``iss_*``
     - scheduler
     - east edge, at the spine
   * - E2
     - spine registers, decoded quadrant valids
     - top
     - spine, at each bit's pins in the west column
   * - E3
     - bank input registers
     - quadrant
     - logic channels beside the SRAMs
   * - E4
     - SRAM samples address, a write is performed
     - SRAM
     - macro
   * - E5
     - bank read-data registers
     - quadrant
     - logic channels
   * - E6
     - output-select register of each port (``rdN_data``)
     - quadrant
     - spine edge
   * - E7
     - return merge register of each port (``ret_rdN_data``)
     - top
     - spine, at each bit's pins in the west column
   * - E8
     - response register (``rdN_rsp_*``)
     - scheduler
     - near the west-edge ports

Writes use E0 to E4. A read and a write that are granted in different cycles reach their bank in grant order, because
both reach the SRAM at E4.

Every read has one depth, from any quadrant and in the final revision also when forwarded. Responses have no ready, the
return merge passes one response per port in each cycle, and the scheduler finds the response's tag in a delay line of
fixed length. If a far quadrant had an extra stage, a far read granted in one cycle and a near read granted in the next
would load their responses at the same edge, and the merge would combine their data. A stage added for distance is
therefore added on every path, and the spare edge is kept for that.

Scheduler
---------

Each read port has an 8-entry queue and the write port a 7-entry queue. A read takes the lowest free slot of its queue,
and the relative age of every pair of read slots is kept as one registered bit, written when either slot is filled.
The write queue is a ring, so its head is its oldest write. Each read keeps the number of older writes still queued,
which falls at every write grant. A free slot loads the port's fields in every cycle, so the handshake drives only the
valid bits.

Each cycle the arbiter looks at a window of the two oldest reads of each port that are not held, and the write head. A
read in the window is eligible when no older write to its address is still queued. The write head is eligible when no
older, queued read of its address exists that is not held. From the eligible candidates the arbiter grants a set of
accesses to distinct banks, at most one read for each port and one write, taking the candidates oldest first in four
greedy rounds over pairwise blocking bits. The grant and the scoreboard update together steer the next cycle's choice,
so that loop is closed in one cycle. A request's address is compared with the scoreboard and the write queue when it is
accepted, the results are registered, and they are reduced to hold and wait bits in the next cycle. The loop itself then
compares the candidates' banks, ports and ages, and the write head's address with the reads in the window.

The scoreboard has 32 entries. An accumulation read takes an entry when it is accepted and reserves its address when it
is granted. The grant of its write-back retires the reservation and frees the entry. Both read ports drop ready while
fewer than two entries are free, because two accumulation reads can be accepted in one cycle.

The order between requests that meet on one address, and the cases at one bank, queue slot or scoreboard entry, are
specified in the interface document under "Order between requests". The scheduler implements exactly those rules. They
are model-checked with the operand engine's obligations as assumptions (see the ordering model section).

The scheduler also drives a registered event line for each of the five counters (``evt_*``), high for one cycle per
event, and a ``busy`` flag for ``STATUS``.

Quadrant
--------

A quadrant holds eight banks in two rows of four against its edge away from the spine. The columns are placed MY, R0,
MY, R0 from west to east, so that each pair of columns turns its pin edge (all 521 pins on M4) towards one of two vertical
logic channels, about 33.5 um wide, which hold the bank registers. Rows next to an SRAM pin edge keep a clear band for pin
escape.

The quadrant's inputs come from the top's E2 registers: a valid for each port already decoded for this quadrant, the bank
within the quadrant, the row and the write data. Each bank has an input register (row, enables and 256 bits of write
data) and a read-data register. The output select of each port takes the bank that the port's read addressed three
cycles earlier and loads the port's E6 register on the spine edge. Accesses granted in one cycle are always to distinct
banks, so a bank never sees two requests at once.

The quadrant's clock is gated at the top, and its data registers take no reset.

Top
---

The top holds no state of the request flow apart from its pipeline registers. Its parts are the following.

Crossbar and spine
   The E2 registers take the three issued accesses from the scheduler. The bank-select crossbar decodes the quadrant
   (``bank[4:3]``) of each access into one valid for each quadrant and port, and the bank, row and write data are shared
   by all four quadrants. Each E2 bit is placed at the pins that it drives in the west column. North and south
   quadrants are placed R0 and MX, so their pins of one bit line up across the spine.

Return merge
   The E6 registers of the two east quadrants are combined first, bit by bit where their pins meet across the spine, and
   the result runs west to be combined with the two west quadrants and loaded into E7. The merge is an AND-OR qualified
   by valid bits that the top tracks itself (E3 to E6, for each quadrant and port), so a quadrant whose clock is stopped
   cannot pass stale data. E7 is zero in a cycle without a response.

Register file and counters
   The AXI4-Lite register file, the five conflict counters and the phase registers lie in the top's north-west region,
   next to their pins. The counters are in the core clock domain and count the scheduler's events.

Clock-gate control
   Each quadrant has a root clock gate in the spine at its clock pin. Its enable is raised while the core reset is
   asserted, while ``GATE_EN`` is 0, and while any access for that quadrant is in E2 to E5 of the top's valid pipeline.
   The enable thus rises one cycle before the quadrant's first stage and falls after its last stage. The gate sees a
   clock about 300 ps earlier than the registers (the quadrant's own tree), so the enable path has about 770 ps.

Resets
   ``rst_n`` passes an ``ls_sync`` on ``clk`` and one more register at the top, which gives ``rst_in`` to every
   partition and to the top's core logic. Each consumer registers ``rst_in`` again and resets its logic synchronously
   from that register, because the kit has no scan flip-flop with an asynchronous reset. The core ready and valid outputs
   are loaded with 0 whenever ``rst_in`` is 1, so they fall at the edge at which the logic enters reset and change only
   at clock edges. ``s_axil_aresetn`` passes an ``ls_sync`` on ``clk_axi`` to the register file. The AXI4-Lite ready
   and valid outputs are also forced low by the raw pin, because the master shares that reset.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 34 12 14 10 18

   * - clock
     - source
     - period
     - setup uncertainty
     - hold
     - insertion delay (limit)
   * - ``clk``
     - port ``clk``
     - 1.25 ns
     - 37.5 ps
     - 8 ps
     - 595 ps
   * - ``clk_axi``
     - ``clk`` through the divider's clock gate at the top
     - 2.5 ns
     - 75 ps
     - 8 ps
     - 714 ps

.. list-table::
   :header-rows: 1
   :widths: 12 38 10 40

   * - mode
     - clocks
     - ``scan_en``
     - use
   * - ``func``
     - ``clk`` 1.25 ns, ``clk_axi`` 2.5 ns
     - 0
     - mission mode and capture
   * - ``shift``
     - ``clk`` 10 ns, no generated clock
     - input
     - scan shift at 100 MHz, and capture at the shift clock

Capture runs at the shift clock with ``scan_en`` low. ``shift`` leaves ``scan_en`` free, an input at the mode's port
budget, so it times capture at the shift clock and both switches of ``scan_en`` into the scan flops' ``SE`` pins and
the clock gates' test enables. It times the AXI4-Lite registers on ``clk`` alone: with ``scan_en`` high they take
every edge, and in capture the divider passes every other edge, which gives a setup window at least as long and the
same hold edge.

``clk_axi`` is ``clk`` passed by an ``ls_clock_gate`` whose enable is q2 and not q1, where q1 and q2 are ``axil_phase``
registered twice. The generated clock is declared on the gate's output with edges 1, 2 and 5 of ``clk``. The edge rule is set at the
pin. ``clk_axi`` rises at the core edge that ends each cycle in which ``axil_phase`` is high at the pin, which is the
edge that an outside agent passes when it gates its own clock with ``axil_phase``.

Let ``axil_phase`` be high at the pin in cycle n, between edges n and n+1. The outside agent's clock rises at edge n+1,
and under alternation at n+3, n+5 and so on. Inside, q1 is high in cycle n+1 and q2 in cycle n+2. The gate's latch takes
the enable while ``clk`` is low, so an enable of q2 passes edge n+3, which is an edge of the agent's clock. An enable of
q1 would pass edge n+2, one core period away from every edge of the agent, and every AXI4-Lite path at the boundary would
lose 1.25 ns that static timing cannot see. The pin itself is not used as the enable, because the gate sits near the
clock root and sees an early clock, which leaves an input path too little time.

The divider has no reset, so neither reset stops ``clk_axi``, and its registers are known two edges after
``axil_phase`` is. Under alternation q1 is the complement of q2, so the enable equals q2. A phase held high or held low
makes q1 equal to q2, which closes the gate, so ``clk_axi`` never runs faster than half of ``clk``. With ``scan_en`` high the divider's gate opens as well, so the
AXI4-Lite registers shift on ``clk``.

Paths between ``clk`` and ``clk_axi`` are synchronous and are timed as one core period, because every ``clk_axi`` edge is
a ``clk`` edge. The register file's registers are therefore balanced with the core registers, and 714 ps is only the
limit for the divided clock.

Timing budgets
--------------

At SS, 0.63 V and 100 C the period is 1,250 ps. Setup uncertainty takes 37.5 ps (3% of the period) and 5% derates apply
early and late to cells and nets. A path between levels shares little of its clock path, so the derates are taken on the
whole 595 ps of both clock paths, which costs 59.5 ps. The launch and capture registers of one path may differ by up to
30 ps. Port budgets count from the mean clock arrival at the port registers, so the insertion delay cancels there.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - path
     - derivation
     - left
   * - register to register
     - (1,250 - 37.5 - 59.5 - 30) / 1.05
     - about 1,070 ps
   * - register to register, across levels
     - (1,250 - 37.5 - 59.5 - 40) / 1.05, with the 40 ps register band below
     - about 1,060 ps
   * - core input to its first register, last register to a core output
     - 1,250 - 500 - 37.5 = 712.5, less a few ps of clock derate between the reference register and the capture register
     - about 700 ps
   * - AXI4-Lite port
     - 2,500 - 1,250 - 75
     - about 1,175 ps
   * - ``clk`` to ``clk_axi`` and back
     - one core period, as register to register
     - about 1,070 ps

Of the 1,070 ps, a scan flip-flop's clock-to-output (about 90 ps at SS, ``SDFHx1``) and setup (about 30 ps) leave about
950 ps for logic and wire. Buffered wire costs about 60 to 80 ps for each 100 um on M4 and 45 to 60 ps on M6 (estimate
from the kit's layer resistance and capacitance and the buffers' slow-corner tables).

Hold is checked at SS and FF with 8 ps of uncertainty. A path between levels needs a minimum delay of the uncertainty,
the register band and the derates on its unshared clock path, which the flow's hold repair provides.

The SRAM's Liberty is a typical view only, so its arcs are derated by 10%, which makes the access 240 ps and the setup
and hold checks 55 ps (estimates resting on that view). The SRAM clock leads its bank registers, which takes the lead
from E3 to E4 and gives it to E4 to E5, and the lead is spent inside the skew across the hierarchy (see Clock tree). At
the SRAM inputs the hold check needs 63 ps at FF and the flow keeps 10 ps more. The bank register's clock-to-output at FF
(about 35 ps) and a lead of about 26 ps at FF leave each input short by up to about 15 ps, which one delay cell at the
SRAM pin covers (13 to 35 ps at FF for the kit's four delay cells). The read registers behind the read gates capture the
SRAM's data 196 ps (derated) after its clock, so their hold has room at either corner.

Every partition port is driven by a register in one level and captured by a register in the next, so each boundary path
is one register-to-register budget split between the two sides. The partitions' constraints give each port the outside
share below, counted from the mean clock arrival, and flat timing across the hierarchy checks the whole path.

.. list-table::
   :header-rows: 1
   :widths: 24 20 20 18 18

   * - boundary path
     - partition port delay
     - inside share
     - top's wire (estimate)
     - top's share
   * - ``ls_sched`` E1 to E2
     - output 800 ps
     - 412 ps
     - up to 240 um
     - 800 ps
   * - E2 to ``ls_quad`` E3
     - input 450 ps
     - 762 ps
     - up to 230 um
     - 450 ps
   * - ``ls_quad`` E6 to E7
     - output 800 ps
     - 412 ps
     - up to 230 um
     - 800 ps
   * - E7 to ``ls_sched`` E8
     - input 450 ps
     - 762 ps
     - up to 215 um
     - 450 ps
   * - core ports to ``ls_sched``
     - 550 ps (500 and the top's wire)
     - 662 ps
     - a few um
     - 50 ps

The quadrant's inside share on its inputs is large because the bank input registers stand in the logic channels, up to
about 300 um from the pins. Every top share holds its wire with at least 150 ps to spare at the rates above.

The core ports' 50 ps did not hold. The top's port buffers took 97 ps, and the scheduler's registers clock ahead of the
top's mean, so the requests reached the scheduler about 80 ps later than its budget allows (run 013), and the final
scheduler's view asked 321 ps of setup at ``rd0_req_valid``. The scheduler's layout constraints therefore repair the
request paths against 650 ps of input delay, 100 ps more than the sign-off budget, in both revisions. The sign-off
constraints keep the 550 ps.

The 900 MHz grade
~~~~~~~~~~~~~~~~~

A faster grade signs off the same layouts with ``clk`` at 1,111 ps and ``clk_axi`` at 2,222 ps, setup uncertainty
33.4 and 66.7 ps (3%), and hold, shift and every port budget as above, since those are given in ps. Each ``func.sdc``
reads the period from ``CLK_PERIOD``, a variable of the mode in each sign-off configuration, so one file serves both
grades. Register to register, the grade leaves (1,111 - 33.4 - 59.5 - 30) / 1.05, about 941 ps, and a core input
to its first register 1,111 - 500 - 33.4, about 578 ps. The partitions' outside shares stay in ps as well, so the grade
takes its 139 ps from the inside shares and the top's wire.

Every level is laid out at 1,111 ps, and synthesis keeps its 800 MHz target, so the netlists do not change. One set
of layouts serves both grades. The fixes that the gap on release 1.4's layouts called for add little area: threshold
voltages swapped in each cell's own footprint before any sizing (quadrant and base scheduler), slack above the margin
given back as area, and long top wires rebuffered against the grade's period. Two layout-only budgets follow from
measured arrivals: the quadrant's layout repairs its scan inputs against 800 ps, since the top brings them from its
edges over up to 440 um, and the scheduler's layout keeps its 650 ps on the requests. ``scan_en`` keeps in layout the
window it had at 800 MHz, because sign-off times it only in shift mode, on the 10 ns shift clock. That window is out of reach across the top,
so the top's setup repair is told to close the ends within reach as well. The top holds the nets that the write
error change takes pins from on M2 to M4, found with the change's own queries, so that the change stays in metal
alone. The quadrant's spare groups also cover the ways from its ports to their first loads, where setup repair puts
port buffers after the groups are placed (runs 017 and 018).

Floorplan
---------

The data flows west to east, so the scheduler is a strip on the west edge and the spine runs east from it along the
horizontal centerline. The quadrants stand north and south of the spine, two in each column, with plain channels of
12 um between the scheduler and the west column and between the columns.

.. list-table::
   :header-rows: 1
   :widths: 20 44 22 14

   * - region
     - place
     - size
     - utilization
   * - ``u_quad0``, ``u_quad1``
     - north of the spine, west and east, R0
     - 196.344 by 147.960 um (first estimate 200.0 by 151.2 um)
     - 52%
   * - ``u_quad2``, ``u_quad3``
     - south of the spine, west and east, MX
     - 196.344 by 147.960 um
     - 52%
   * - ``u_sched``
     - strip on the west edge, from the south edge to the north-west region
     - 21.222 by 294.840 um (first estimate 22.5 to 24 um wide)
     - 49% base, 58% final
   * - spine
     - centerline, from the scheduler's channel to the east edge
     - 44.55 um tall (first estimate 40 um)
     -
   * - north-west region
     - north of the scheduler, at the west and north edges
     - about 36 by 44 um
     -
   * - plain channels
     - scheduler to west column, west column to east column
     - 12 um wide
     -

The outline is 24 + 12 + 200 + 12 + 200 um wide with 2 um margins (452 um) and 151.2 + 40 + 151.2 um tall with small
margins (344 um), 1.31 times as wide as tall. Utilization counts cells, taps and macros over the core, as sign-off does.

The quadrant's area comes from its macros and its register count.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - count
     - area each (um2)
     - area (um2)
   * - ``fakeram7_64x256``, 33.25 by 46.8 um
     - 8
     - 1,556.1
     - 12,449
   * - scan flip-flops (``SDFHx1``)
     - 4,700
     - 0.3645
     - 1,713
   * - other cells (estimate)
     - 14,300
     - 0.10
     - 1,430
   * - taps (estimate)
     - 4,600
     - 0.029
     - 133
   * - total
     -
     -
     - 15,725

At 52% this needs 30,240 um2, which is 200.0 by 151.2 um (560 rows). The registers are 520 for each bank (256 write data,
256 read data, row and enables), 512 in the output select and about 30 for control.

The scheduler has about 4,000 scan flip-flops (1,458 um2), 17,500 other cells (1,750 um2) and 97 um2 of taps, 3,305 um2
in all (estimate). At 49% that is 6,745 um2, a strip 22.5 um wide and 300 um tall. The first floorplan keeps the 24 um
of the first estimate, and the width is fixed at RTL freeze from the synthesized area. The final revision adds about
4,000 cells, 19% of the scheduler's count, which at the same mean cell area fills the strip to 49% times 1.19, about 58%.

The spine's height comes from its wiring. The top routes only to M7, which is vertical, so its east-west nets run on M4
and M6 in the spine. M4 has a pitch of 0.048 um and M6 of 0.064 um, which gives 20.8 and 15.6 tracks per um, 36.5 in
all. At 75% usable that is 27.3 nets per um of height. Between the columns the spine carries about 800 through nets (256
write data, the three addresses and valids, and 512 bits of merged read data from the east column), which need 29.3 um.
The 40 um spine has 1,458 tracks, 1,094 usable, so the through nets take 73% and the top's own wiring the rest. West of
the columns' boundary the count stays about 804, because each E2 and E7 bit is placed at its pins in the west column, so
each issue and return bit crosses any cut of the spine once.

Pins are placed on every other track or wider.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - level
     - edge
     - pins
   * - top
     - west
     - core ports (832) beside the scheduler, ``clk``, ``axil_phase`` and ``rst_n`` in the north-west region
   * - top
     - north
     - AXI4-Lite ports (106) and ``s_axil_aresetn``, near the west corner
   * - top
     - south
     - ``scan_en``, ``scan_in``, ``scan_out`` (129)
   * - quadrant
     - spine edge
     - every signal pin (825), bit i of the write data and both read ports together, control in the middle, on M5
   * - scheduler
     - west
     - core ports, facing the top's pins
   * - scheduler
     - east
     - 804 spine-side pins (292 issue, 512 return) on M4 and M6 over about 60 um centered on the spine
   * - scheduler
     - north
     - ``evt_*`` and ``busy``, towards the register file

The scheduler's 804 spine-side pins need 44 um of edge at every other track of M4 and M6, more than the spine's 40 um.
Spread over about 60 um, they leave about 130 nets on each side to turn in the plain channel, which has about 330 usable
vertical tracks on M5 and M7.

Clock tree
----------

The clock enters at ``clk`` on the west edge in the north-west region and runs south in the plain channel beside the
scheduler to the spine, because M7 is vertical and the top cannot cross the scheduler from west to east. The trunk then
runs east along the spine to the four quadrant root gates and the scheduler's clock pin. The divider gate for
``clk_axi`` sits near the entry, next to the register file.

The insertion delay of 595 ps is shared between the top's tree and each partition's own tree. The scripts measure skew and
insertion delay over all levels together.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - segment
     - length
     - delay (estimate)
   * - entry and run down the plain channel to the spine
     - about 175 um
     - 110 ps
   * - spine trunk to the far root gate, and the gate
     - about 312 um
     - 180 ps
   * - quadrant tree from its clock pin (4,700 sinks)
     - about 250 um
     - 280 ps
   * - total to the far quadrant's registers
     -
     - 570 ps

The estimates take about 45 ps for each 100 um of trunk on M6 and M7 with large buffers at SS. The scheduler's tree
and the top's own registers are delayed to match the quadrants.

The top's tree is balanced to the partitions' views, and the final scheduler takes the base's place under the base
top, so both revisions of the scheduler must arrive alike. The tree builder gave the scheduler a mean register arrival
of 210 to 238 ps at SS between placements of one netlist, and up to 304 ps with a dozen spare flip-flops among its
sinks. Buffers at the scheduler's clock root therefore bring each revision's mean arrival to 250 ps at SS, within
8 ps, measured on the placement right after the tree.

SRAM clock pins are clocked ahead of their bank registers, and that lead counts in the 100 ps skew across the hierarchy.
Run 011 had the registers of all levels within 30.1 ps at SS, so the lead at SS, from the bank registers' mean to the
SRAM pins' mean, is set to at most 58 ps, which leaves 12 ps for the SRAM pins' own spread and for the change of the
register band when the quadrant's tree changes. Delays at FF are about 0.6 of those at SS in both trees, so the lead,
their difference, falls to about 26 ps at FF. The SRAM tree hangs on the register tree's earliest tap, because the next
level of the tree comes about 60 ps later at SS, and its root takes the strength that leads by most within 58 ps, first
on the placement and again on the global routes. The root gates spend insertion delay that the free
branches (the scheduler and the top's valid tracking, which stay on the free-running clock so that no request is lost
while a gate opens) match with buffers. Registers with enables elsewhere use fine-grain gates.

With the ports quiet every root gate is closed, and what keeps toggling is the trunk, the free-running registers and
leakage, about 2.5 mW against about 45 mW of standard-cell power in the sustained workload, or 6% (estimate, limit 15%).

Power grid and IR drop
----------------------

Static drop is at most 3% per rail, shared as 1.5% in each partition, from its supply pins, and 1.5% at the top, from
its feed points to the partition pins, because the drops of the levels add.

Partitions have M5 and M6 straps, M6 over the SRAMs, which block M1 to M4 and have their supply pins on M4. Their supply
pins are on M6. The top adds M7 and M8 straps with its supply pins on M8, fed at the points listed in its sign-off
configuration.

In the sign-off drop every SRAM carries at least 2.5 mW in total, as if every bank were accessed, which bounds the worst
case of three accessed banks in one quadrant. The SRAM's Liberty charges 1.345 pJ for each clock transition, 2.15 mW at
800 MHz, and 0.13 mW of leakage, so sign-off already counts about 2.3 mW for an SRAM whose clock runs in every cycle.
``macro_mw`` is therefore set to the difference between 2.5 mW and the SRAM's own power in the workload, 0.2 to 0.3 mW
depending on how often the quadrant's gate is closed, and not to 2.5 mW. The
project's own script also runs the stated mix, 2.5 mW for each of three adjacent accessed banks and 0.2 mW for each idle
one, replacing each SRAM's power instead of adding to it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - level
     - drop limit
     - power (estimate)
     - current at 0.7 V
   * - quadrant
     - 1.5%
     - 20 mW of SRAMs, 7 mW of cells
     - 39 mA
   * - scheduler
     - 1.5%
     - 7 mW
     - 10 mA
   * - top, whole store
     - 1.5%
     - 125 mW
     - 180 mA

Scan
----

Every level has full scan with chains of at most 400 flip-flops, each inside one partition or inside the top. Flip-flops
are swapped for scan flip-flops after the floorplan and stitched by location after global placement. Every clock gate
takes ``scan_en`` on its test enable, and no chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 30 20

   * - level
     - chains
     - capacity
     - flip-flops (estimate)
     - fill
   * - quadrant
     - 12
     - 4,800
     - 4,700
     - 98%
   * - scheduler
     - 12
     - 4,800
     - 4,230 base, 4,292 final
     - 88%, 89%
   * - top
     - 4
     - 1,600
     - 1,150
     - 72%

The scheduler's count is fixed for the final revision's flip-flops with margin, because the final revision may not add
scan ports. The quadrant's chains are nearly full, so the quadrant may gain at most about 100 flip-flops before it needs a
thirteenth chain and a port. The top's ``clk_axi`` registers form a chain of their own, so no shift path crosses between
the two clock trees.

Spare cells
-----------

Every level carries groups of spare cells in its base layers, so that a late functional fix can be made by a change of
metal and via layers alone. A group holds what a typical fix needs: a compare of two address or state bits, a mux, a
register and an inversion. The library has no mux cell, so an AO22 with an inverter on its select serves as one.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - use
   * - ``SDFHx1``
     - 1
     - register, the scan flip-flop of every level
   * - ``AO22x1``
     - 1
     - mux, with an ``INVx2`` on the select
   * - ``AOI22x1``
     - 1
     - inverting mux or and-or term
   * - ``XNOR2x1``, ``XOR2x1``
     - 1 each
     - bit compares
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - combining compares and enables
   * - ``INVx2``
     - 2
     - inversions and the mux select
   * - ``BUFx4``
     - 1
     - a long or loaded net
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - constants. The low tie holds every input of the group.

A group is 14 cells in RVT, 6.10 um of one row, 1.65 um2.

The logic that a late fix is most likely to touch is, at the top, the AXI4-Lite registers and responses, the conflict
counters, the clock-gate control and the spine's control. In the scheduler it is the arbiter, queue control, the
scoreboard and, in the final revision, forwarding control. In the quadrant it is the bank control and the output
select. Each of these is spread over its level (bank control sits at every bank, the scheduler's units along the whole
strip, the top's control in the channels and at the register file), so the groups are spread over all of a level's
logic rather than set beside particular units.

Count and cost
~~~~~~~~~~~~~~

Each level takes about 1% of its own cells in spares.

.. list-table::
   :header-rows: 1

   * - level
     - own cells, routed (about)
     - groups
     - spare cells
     - share
     - area (um2)
     - of the core
   * - ``ls_quad``
     - 15,000
     - 11
     - 154
     - 1.0%
     - 18.1
     - 0.06 points
   * - ``ls_sched``
     - 18,100 (final 21,800)
     - 13
     - 182
     - 1.0% (final 0.8%)
     - 21.4
     - 0.36 points
   * - ``ukiah_ls``
     - 13,000
     - 10
     - 140
     - 1.1%
     - 16.5
     - 0.01 points

The quadrant had 0.20 points of its tolerance left in run 012 (52.80% against 53%), and its spares take 0.06. The
scheduler's base strip is over its tolerance already, and its spares take 0.36 points of the strip's core. Its row in
the pending list gives the routed figure with the spares in. The final scheduler shares the base's settings, so it takes
the same 13 groups, 0.84% of its cells, within its 58% target. The top's spares are a negligible share of its core.

Placement
~~~~~~~~~

The groups are inserted in the placement stage, right after global placement, and before timing-driven placement and
its repair. Their places are the centres of the clusters of the level's logic cells and of the pins where port buffers
and hold cells will go (the level's ports, the SRAM pins and the partition pins), chosen so that the farthest such point
is as near as possible to a centre, by Manhattan distance. In the quadrant the points also lie every 4 um along each
port's way to the cells on its net (off the pin's edge, one turn, none over a macro), because setup repair after the
groups buffers those nets where no cell stood: on the quadrant laid out at 900 MHz a write data buffer 33 um in from its
pin lay 52.7 um from the nearest group before (run 017). Each group is set in the free row stretch nearest its centre,
locked, with every input on the group's low tie and every output open, and cells and tie nets are held from resizing,
buffering and removal. No logic cell of a level is farther from the centre of a full group than the distance below,
which ``make check-spares`` measures on the routed layout.

.. list-table::
   :header-rows: 1

   * - level
     - largest distance to a full group, routed
     - stated limit
   * - ``ls_quad``
     - 46.3 um
     - 50 um
   * - ``ls_sched``
     - 25.9 um
     - 30 um
   * - ``ukiah_ls``
     - 82.6 um
     - 90 um

The figures are those of run 016, base revision. The top's logic lies in long channels and along the spine,
and at about 1% of its cells its ten groups leave the farthest cells of the channels' ends some 80 um away, a wire of
about 40 ps on the top's layers.

Clock and scan
~~~~~~~~~~~~~~

The spare flip-flops' clock pins are tied low with their other inputs, and the flip-flops are on no scan chain. Hung on
the ungated clock, a dozen spare sinks changed the tree builder's result by up to 85 ps of insertion delay, which the
partitions' trees and the top's balance cannot take, and most of the quadrant's registers sit behind clock gates, where
a spare flip-flop would not be clocked when a fix needs it. Off the chains their outputs stay open, as a spare's must.
The full-scan check and the placed chain check count them apart, as spares off the chains, and the clock checks do not
see them.

A fix that uses a spare flip-flop must:

* move its clock pin from the tie to the nearest leaf net of the clock that the fix needs (the ungated ``clk`` tree, a
  gated branch, or ``clk_axi`` at the top), and rerun the clock tree and skew checks, which then count it;
* stitch it into the nearest chain of its own clock: the previous flip-flop's scan output moves to the spare's ``SI``,
  the spare's ``QN`` drives the next ``SI``, and ``SE`` moves from the tie to the nearest ``scan_en`` net, so the chain
  grows by one flip-flop and its inversion parity changes; the layout's chain list is then written again, and the scan
  shift simulation and chain-length check are rerun. The quadrant's chains have room for one each.

Metal-only change
~~~~~~~~~~~~~~~~~

A fix is made on the routed database by the metal-only stage, which reads its edits from a file: it connects and
disconnects pins of existing cells only, destroys the wires of every net that it touches, routes those nets again
incrementally and checks the route. The sign-off configuration of such a change holds the base layers, pins and outline
frozen.

The router also moves wires beside the touched nets, so a change that must keep masks is routed with every other wire
held. A net that only gains pins keeps its wires when they reach above the change's layers or carry a clock, and gets a
branch from its old pin nearest to the new ones. Every other touched net is routed whole. A scratch session on the
edited DEF turns every other net into special wiring, routes on the change's layers, and the routes are spliced back
into the edited DEF and checked as a whole. The scratch router does not apply corner and end-of-line spacing to the
held wires, so a neighbour that the whole check finds too close is routed again with the change (a ``reroute`` edit),
as long as its wires lie on the change's layers. Every pin lies on M1, and a via to a pin has an M1 pad that can
stand beyond it, so a change on M2 to M4 also changes M1.

The first such change is the register file's write error change for release 1.3, made in 12 spare cells of the top's
groups 8 and 9, on both revisions with the same edits. Its spare flip-flop joins the register file's ``clk_axi`` leaf
and chain 60.

Sizes and bank count
--------------------

The bank count is the parameter ``BANKS`` in ``ls_pkg``. The requirement accepts 16 to 32 banks, but only powers of two
keep the address map whole, and with 64-row macros only 32 banks hold the full 2,048 vectors. The delivered store has
32. At 16 banks the store holds 1,024 vectors, and that size is elaborated and run on the testbench only as a check of
the parameter, outside sign-off. The quadrant takes no parameter override, so its bank count (``BANKS/4``) comes from the
package.

Final revision
--------------

The final revision adds write-to-read forwarding in the scheduler. A read that matches a queued older write takes the
youngest such write's data from the queue instead of waiting, within the same latency. A held read is never forwarded. A
forwarded read still takes its port's grant slot and counts as using its bank, and an accumulation read reserves its
address at that grant, so reservations behave as in the base. The write-queue entry stays allocated until every read that
forwarded from it has loaded its response, and the data is selected from the queue at E7, so the forwarded read keeps the
common depth and no data is carried in new registers. The behaviour at the ports is specified in the interface document
under "Final revision: write-to-read forwarding".

The base already finds, when a read is accepted, the youngest queued write of its address and keeps its slot
(``raw_slot``), because the base read waits for that write. Forwarding reuses that compare as the source of the data, so
it adds no address compare anywhere.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - final revision
   * - E0
     - as in the base: the read's address is compared with the write queue and the scheduler, and the results are
       registered
   * - E1
     - The read's eligibility no longer depends on its ``raw`` bit, so a read that waits for an older write in the base
       is a candidate. The window's ``raw`` bit and write slot are selected beside its address and tag, and the grant
       picks one of two places as it does for the address. The issue stage keeps a forward flag and the 3-bit slot.
       ``iss_rdN_valid`` is low for a forwarded read, so the quadrant does not read the bank, while the arbiter has
       already counted the bank as used.
   * - E2 to E6
     - the tag delay line of ``ls_rsp`` carries the forward flag and slot beside the tag
   * - E7
     - The slot is decoded into a one-hot select register. The write queue's AND-OR select of the selected slot's data
       is ORed with ``ret_rdN_data`` into the response register. The return merge is zero for a port whose read did not
       go to a bank, so no further select is needed. The input path from ``ret_rdN_data`` gains one gate inside its
       762 ps share.
   * - E8
     - the response register loads as in the base

A slot whose write has been granted stays occupied while a forwarded read of it is in the issue stage or in E2 to E6
of the delay line, which are the stages that still hold the read after the next edge. The write queue's full decision
adds the occupancy of the slot that the next write would take. The queue remains a ring, so one occupied slot stops
the write port even while other slots are free. A forwarded read loads its response 7 edges after its grant, so a slot
is held for at most 6 edges after its write's grant, and no engine rule is needed to keep the queue draining.

Added state
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - registers
     - for each read port
     - flip-flops
   * - issue stage, forward flag and slot
     - 4
     - 8
   * - delay line E2 to E6, forward flag and slot
     - 20
     - 40
   * - E7 one-hot slot select
     - 7
     - 14
   * - total
     - 31
     - 62

The base synthesizes to 4,230 flip-flops and the final revision to 4,292, inside the 4,800 of the scheduler's
twelve chains. The package ``ls_pkg`` is unchanged.

Cells
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - logic
     - cells (estimate)
   * - two 256-bit selects of 7 slots with the OR into the response register, about four cells a bit
     - 2,050
   * - select buffering to 256 bits for each slot and port
     - 60
   * - slot occupancy decode and the full decision
     - 120
   * - flip-flops and their controls
     - 130
   * - total
     - about 2,350

The growth is smaller than the 4,000 cells that the requirements name, because no compare is added and no data is
registered. The first synthesis of the final revision gives 17,947 cells and 4,292 flip-flops, which is 2,969 cells and
62 flip-flops more than the base, and 2,642 um2 of cell area against 2,291 um2. The estimate leaves out the buffering
that the wider selects need.

Grant loop
~~~~~~~~~~

Forwarding adds no compare to the grant loop. The forwarding decision is the ``raw`` bit, registered at acceptance, and
dropping it from eligibility removes a term from the loop. The forward flag and slot of the granted place are selected
like the address. The forward flag's issue register is an endpoint of the loop with one more gate than
``iss_rdN_valid`` has in the base. The slot's issue register loads in every cycle, because the slot is read only with
the flag, so the grant is not its enable. The slot occupancy feeds the write port's ready decision from registers and
the push, and is not part of the loop.

The synthesis estimate, with wires by fan-out and before any repair, gives the loop's worst endpoint (``iss_rdN_addr``)
-13 ps on the base and -30 ps on the final revision. The routed base scheduler keeps 55.7 ps of setup slack on the loop
at SS (run 009), not the 200 ps first planned: its worst path runs from a read's held bit through the window, the four
grant rounds and the write grant into the count of older writes, about 24 cells, and the loop's capturing registers are
clocked 35 ps before its launching ones. The forwarding decision adds no compare to the loop, so the final loop is
expected to close in one cycle with that margin, which the placement of the final revision decides.

Room in the base
~~~~~~~~~~~~~~~~

The base leaves room for the revision in three ways:

* The scheduler's outline is set at RTL freeze for 49% on the base. The base placed at 48.75% and routed at 49.94%
  (run 009). The 351 um2 of added synthesized cell area take the placed strip to about 55 to 56% (estimate), against
  the final target of 58%, which is judged on the final netlist placed and routed.
* The scheduler's twelve chains hold 4,800 flip-flops against 4,230 in the base and 4,292 in the final revision.
* Forwarding adds no port, so every outline and pin position of the base is kept, which the pin comparison between the
  revisions shows.

The final revision is built as an ECO on the frozen base. Its RTL change is a patch applied to a copy of the frozen RTL,
the scheduler takes the base's outline, rows, grid, pins and pin order, and the revision has its own sign-off
configuration with a frozen table. Placement guided by the base database overflowed in global routing, because
forwarding joins write-queue data and response registers that the base placed far apart, so the final netlist is placed
afresh inside the base floorplan (run 010). The final top is the base top read with the final scheduler's views. The
final scheduler's write inputs need about 25 ps more hold at FF and one write address input 16 ps more setup at SS than
the base top delivers, so an ECO on the top adds buffers and delay cells on those nets, holds every base cell in its
place and routes only the nets that it touches (run 011). Re-placing only the changed block while the rest stays locked applies the idea of
incremental compilation, which redoes only what changed, as the dissertation on incremental FPGA placement reviews it
(chapter 2, section 2.2).

RTL freeze
----------

The RTL is frozen at commit 3588e8b, and the outlines below follow from its synthesized netlists at the planned
utilizations. From here on an RTL change needs a reason from a report, a review or a failing test, and the commit that
makes it names that reason. The final revision changes the RTL only through its patch.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die area (um2)
     - core area (um2)
     - utilization placed, routed
     - run
   * - ``ls_quad``
     - 196.344 x 147.960
     - 29,051.06
     - 28,680.38
     - 51.90%, 53.32% (plan 52%)
     - 005
   * - ``ls_sched``
     - 21.222 x 294.840
     - 6,257.09
     - 5,916.91
     - 48.70%, 52.37% (plan 49% base)
     - 007
   * - ``ukiah_ls``
     - 447.660 x 344.790 (1.298 : 1)
     - 154,348.69
     - 150,943.97
     - 81.95%, 82.18% (partitions count as blocks)
     - 007

The scheduler's strip is sized for 49% of its base cells and taps. The base synthesizes to 14,978 cells, fewer than the
21,500 of the estimate, so the final revision's growth is a larger share of it than the fifth the requirements name.
At the base's average of 0.19 um2 a cell, 4,000 added cells would bring the placed strip to about 61%, and 8% of the
unique logic of all levels (about 2,300 cells) to about 56%, against 58% (both estimates, made at RTL freeze). The
final drop synthesized at 2,969 added cells and 351 um2 (see "Room in the base").
