Ukiah-LS interface
==================

Ukiah-LS is the local store of one compute core. It holds 2,048 vectors of 256 bits in 32 single-port banks and serves
two vector reads and one vector write in every core clock cycle. The operand engine reaches it through three
valid/ready request ports and two response ports on the core clock ``clk``. A configuration agent reaches its registers
through an AXI4-Lite slave port on ``clk_axi``, which is ``clk`` divided by two inside the store.

The store is delivered in two revisions with the same ports, registers and pin positions. The final revision adds
write-to-read forwarding in the scheduler. Every statement on this page covers both revisions unless it names one.

This page states everything that is seen at the ports and registers. The numbers that verification needs are given here
once.

Ports
-----

All core ports are sampled and driven at the rising edge of ``clk``. Every core output is a register output. The
AXI4-Lite ready and valid outputs are register outputs that the ``s_axil_aresetn`` pin also forces low.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk``
   * - ``axil_phase``
     - in
     - 1
     - high in alternate core cycles; selects the core edges that are ``clk_axi`` edges
   * - ``rdN_req_valid``
     - in
     - 1
     - read request on port N (N = 0, 1)
   * - ``rdN_req_ready``
     - out
     - 1
     - port N accepts a read request in this cycle
   * - ``rdN_req_addr``
     - in
     - 11
     - vector address
   * - ``rdN_req_tag``
     - in
     - 5
     - tag returned with the response
   * - ``rdN_req_acc``
     - in
     - 1
     - accumulation read: reserves its address until its write-back
   * - ``rdN_rsp_valid``
     - out
     - 1
     - a response is on port N in this cycle (there is no ready)
   * - ``rdN_rsp_tag``
     - out
     - 5
     - tag of the request
   * - ``rdN_rsp_data``
     - out
     - 256
     - read data
   * - ``wr_req_valid``
     - in
     - 1
     - write request
   * - ``wr_req_ready``
     - out
     - 1
     - the write port accepts a request in this cycle
   * - ``wr_req_addr``
     - in
     - 11
     - vector address
   * - ``wr_req_data``
     - in
     - 256
     - write data
   * - ``wr_req_acc``
     - in
     - 1
     - write-back of an accumulation read
   * - ``s_axil_aresetn``
     - in
     - 1
     - AXI4-Lite reset, active low, asynchronous
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - 
     - 
     - AXI4-Lite slave without PROT signals: 12-bit byte addresses, 32-bit data, 4 strobes
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; low in mission mode
   * - ``scan_in``
     - in
     - 64
     - scan chain inputs
   * - ``scan_out``
     - out
     - 64
     - scan chain outputs

A request is accepted (its handshake completes) at a rising edge of ``clk`` at which both valid and ready are high. A
port's payload must be stable while valid is high and ready is low. A core ready never depends combinationally on any
input, so the operand engine may wait for ready before raising valid or raise valid first.

Address map
-----------

A vector address selects one bank and one row. The low five bits select the bank and the high six bits the row, so
consecutive vectors lie in different banks.

.. list-table::
   :header-rows: 1

   * - field
     - bits (32 banks)
     - bits (16 banks)
   * - bank
     - ``addr[4:0]``
     - ``addr[3:0]``
   * - row
     - ``addr[10:5]``
     - ``addr[9:4]``
   * - quadrant
     - ``addr[4:3]``
     - ``addr[3:2]``

The bank count is the package parameter ``BANKS``. At 16 banks the store holds 1,024 vectors and ``addr[10]`` must be 0.
The delivered store has 32 banks.

Reads and writes
----------------

A write has no response. A read returns exactly one response on the port that accepted it, carrying the request's tag.
Responses of one port may return in a different order from their requests. The operand engine must not reuse a tag on a
port until that tag's response has returned, and must take every response in the cycle it is valid.

Latency is counted in core edges from the request's handshake (edge 0) to the edge that loads the response onto
``rdN_rsp_*``. A read that is granted in the cycle after its handshake returns at edge 8. Every read passes the same
pipeline depth, so a read that waits ``w`` cycles in its queue returns at edge ``8 + w``. A read that no bank conflict,
older write or reservation holds returns within 9 edges. A read that waits behind an older read of its port that a
bank conflict or an older write holds is held by it as well. In the final revision an older write no longer holds a read
(see "Final revision: write-to-read forwarding").

Each cycle the store can perform one read from each read port and one write, three accesses in all, when they are to
three different banks. With every queue kept full on uniformly random addresses it sustains at least 2.7 accesses a
cycle.

The candidates of a cycle are the two oldest reads of each read port that are not held and the oldest queued write,
each eligible as defined under the conflict counters below. The eligible candidates are taken in handshake order, and
each is sent to its bank in that cycle unless an older candidate sent in the same cycle uses its bank or its port. A
read sent in the cycle after its handshake returns at edge 8.

Order between requests
~~~~~~~~~~~~~~~~~~~~~~~

The store orders every pair of requests by their handshakes. Requests accepted at one edge are ordered read port 0,
read port 1, write. The outcome of requests that meet on one address is then fixed by the rules below. Where they meet
only on one bank, or on one queue slot or scoreboard entry, the store decides the order internally and no outcome at
the ports depends on it except the latency.

* A read that is not held returns the data of every older write to its address and of no younger one.
* Writes are performed in handshake order.
* A read that is accepted while an older accumulation read of its address is open is held until the write-back of the
  youngest such accumulation read is performed, and returns that write-back's data. An accumulation read is open from
  its acceptance until its write-back is accepted. An accumulation read that is held reserves its address after that
  write-back.
* A write is not performed before an older read of its address, unless that read is held.

Accumulation reads
~~~~~~~~~~~~~~~~~~

A read with ``rdN_req_acc`` high is an accumulation read. It returns data like any read, takes a scoreboard entry when
it is accepted and keeps it until its write-back leaves the write queue for its bank. A write-back alone at the head of
an otherwise idle store leaves at the edge after its handshake, and the entry is free for the ready decision made at
that edge. Its write-back is the first later write to the same
address with ``wr_req_acc`` high. Where several accumulation reads of one address are open, a write-back is matched to
the oldest of them. The scoreboard holds 32 entries. A write with ``wr_req_acc`` high to an address with no open
accumulation read is performed as a plain write and counted in ``WB_ERRORS``.

Both read ports hold ready low while fewer than two scoreboard entries are free, because one cycle can accept two
accumulation reads. The operand engine must keep at most 30 accumulation reads outstanding without an accepted
write-back. A full scoreboard then always holds a queued write-back, which is performed and frees an entry. An engine that
breaks this rule can stop the store, because the reads that its write-backs need are refused.

The engine must send a write-back only after the accumulation read's response has returned. A write-back that arrives
earlier is performed after the accumulation read all the same.

Flow control
~~~~~~~~~~~~

Each read port has an 8-entry queue and the write port a 7-entry queue. A port's ready is low while its queue is full
and otherwise high, apart from the scoreboard rule above and reset. In the final revision a write-queue entry can stay
occupied after its write has left, and the write port's ready follows the rule given for that revision below. A held
read stays in its queue, so a port whose queue is filled with held reads stops accepting until their write-backs arrive
on the write port. The operand engine must therefore keep at most 7 reads outstanding on each read port to addresses
whose accumulation write-back it has not yet sent. One slot of each queue then always serves the operand reads that the
write-backs need.

Cases at one resource
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - read and write of one address accepted at one edge
     - the read is older and returns the old data
   * - reads of one address on both ports at one edge
     - both return the same data; the read of port 0 is the older
   * - two writes of one address in successive cycles
     - the younger one's data remains
   * - write, then read of its address while the write is queued
     - the read waits and returns the write's data (base; the final revision forwards it)
   * - read, then write of its address while the read is queued
     - the write waits until the read is performed
   * - accumulation read of A, plain read of A, write-back of A
     - the plain read is held and returns the write-back's data
   * - accumulation read of A, plain write of A, write-back of A
     - the plain write is performed after the accumulation read, then the write-back
   * - two accumulation reads of A
     - the second is held until the first write-back, returns its data, and reserves A again; the next write-back of A
       retires it
   * - accumulation read of A whose write-back is accepted, then a plain read of A before the write-back is performed
     - the plain read is not held; it waits for the queued write-back as an older write and returns its data (base;
       the final revision forwards it)
   * - write-back with no open accumulation read of its address
     - performed as a plain write, counted in ``WB_ERRORS``
   * - read of A held, and a plain write of A accepted after it
     - the write does not wait for the held read; the held read returns the write-back's data, which is performed after the
       plain write
   * - accesses to one bank in one cycle
     - the oldest is performed first; the others wait and count in the conflict counters
   * - 31 or 32 scoreboard entries in use
     - both read ports' ready is low until an entry is freed

Final revision: write-to-read forwarding
----------------------------------------

In the final revision a read does not wait for an older write to its address. A write is queued from its handshake
until it is granted to its bank. A read that is accepted while one or more older writes to its address are queued is
eligible all the same. If it is granted while the youngest of those writes is still queued, it is forwarded. It then
takes that write's data from the write's queue entry, and its bank is not read. If that write is granted first, the
read reads its bank in a later cycle, after the write. Either way the read returns the data of the youngest older write
to its address, so the rules under "Order between requests" hold unchanged and only the latency differs.

Forwarding follows these rules.

* A held read is never forwarded. It is not a candidate while it is held, and by the time its reservation retires
  every older write to its address has been granted, because the write-back that retires it is younger than the read
  and writes are granted in handshake order.
* A forwarded read is a candidate of its port's window like any read. It takes its port's grant for the cycle and
  counts as using its bank, so no other access to that bank is granted with it.
* A read is never granted in the same cycle as an older write to its bank. When the youngest older write to its
  address is eligible in the same cycle, the write goes first and the read is not forwarded.
* An accumulation read that is forwarded takes its scoreboard entry at acceptance and reserves its address at its
  grant, as in the base. Its write-back retires the reservation at the write-back's grant.
* A write that is accepted at the same edge as a read is younger than the read and is never forwarded to it.
* The queue entry of a write stays occupied after the write is granted until every read forwarded from it has loaded its
  response. The entry is free for the ready decision made at the edge that loads the last such response.

Latency
~~~~~~~

A forwarded read passes the same pipeline as any read. A read granted in the cycle that ends at edge ``n`` loads its
response at edge ``n + 7``, and a read granted in the cycle after its handshake returns at edge 8, whether forwarded or
not. In the base a read that follows a queued write to its address waits at least until that write is granted, and
returns at least 8 edges after that grant. In the final revision a read that no bank conflict or reservation holds
returns within 9 edges. A read that waits behind an older read of its port that a bank conflict holds is held by it as
well. A read whose own older write takes their common bank first is held by a bank conflict, like a
read that meets any older access to its bank.

Write-queue entries and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 7 write-queue entries are taken in handshake order around a ring. The first write accepted after a core reset takes
entry 0, each later write the next entry, and entry 6 is followed by entry 0. An entry is occupied from its write's
handshake until the write is granted or, when reads were forwarded from it, until the last of them has loaded its
response.

In the final revision ``wr_req_ready`` is high in a cycle when the entry that the next write would take is free, and low
when it is occupied, apart from reset. Ready is decided at each edge from the entries after that edge's grants,
acceptances and responses. It can therefore be low while fewer than 7 writes are queued. A forwarded read loads its
response 7 edges after its grant, and the write that it was forwarded from is granted at least one edge after the
read, so an entry stays occupied for at most 6 edges after its write's grant. No rule of the operand engine is added,
because every forwarded read completes on its own in a fixed time.

Resets during forwarding
~~~~~~~~~~~~~~~~~~~~~~~~

A core reset discards a forwarded read in flight like any other read, without a response, and frees every write-queue
entry, also those held by forwarded reads. A write among the requests that the reset discards may or may not be
performed, as in the base. This includes a queued write whose data a forwarded read has already returned. Ready rises in the first cycle after the reset ends, and the first write accepted then takes
entry 0. A read accepted in that cycle is never forwarded from a write accepted before the reset. The AXI4-Lite reset
has no effect on forwarding.

Cases at one resource, final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases of the base table that involve no queued older write of the read's address keep their outcome. The cases
below give the outcome in the final revision wherever a forwarded read can meet a write, a write-back, a reservation or
another read on one address, queue entry or scoreboard entry.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - write of A, then read of A while the write is queued
     - the read returns the write's data; it is forwarded if it is granted before the write, and otherwise reads its
       bank after the write
   * - several writes of A queued, then read of A
     - the read returns the youngest write's data, from that write's entry if it is forwarded
   * - read and write of A accepted at one edge
     - the read is older; it returns the data of the youngest write of A accepted before that edge (forwarded while that
       write is queued) or the stored data, never the new write's data
   * - write W1 of A, read R of A, write W2 of A, all queued
     - R returns W1's data; W2 waits until R is granted, forwarded or not, and is performed after W1
   * - reads of A on both ports at one edge while a write of A is queued
     - both return the write's data; each is forwarded or reads its bank independently, and when both are forwarded the
       entry stays occupied until both responses are loaded
   * - write of A, then read of A, and the write is granted before the read's response is loaded
     - the forwarded read returns the data held in the entry, which stays occupied until that response
   * - write of B to the bank of A queued ahead of write W of A, then read R of A
     - R can be forwarded from W while the write of B is at the queue head; R and the write of B are never granted in
       the same cycle, and when both are eligible the write of B goes first
   * - plain write of Y (zeroing), then accumulation reads A1 and A2 of Y
     - A1 is not held and is forwarded or reads after the write, returning its data; A2 is held by A1, never forwarded,
       and returns A1's write-back data, as in the base
   * - accumulation read of A, plain read of A, write-back of A
     - the plain read is held, never forwarded, and returns the write-back's data, as in the base
   * - accumulation read of A whose write-back is accepted, then a plain or accumulation read of A before the write-back
       is granted
     - the read is not held; it returns the write-back's data, forwarded from its entry or read after it; an
       accumulation read takes a new scoreboard entry and reserves A at its own grant
   * - read of A held, and a plain write of A accepted after it
     - as in the base; the held read is never forwarded, and the younger write is not older than the read
   * - write-back of A granted while a read forwarded from an older write of A is in flight
     - the write-back retires its reservation at its grant; the forwarded read returns the data that it took
   * - accesses to one bank in one cycle, a forwarded read among them
     - the forwarded read counts as using its bank; the oldest access is granted first and the others wait and count in
       the conflict counters
   * - the entry that the next write would take is held by a forwarded read
     - ``wr_req_ready`` is low until the edge that loads that read's response and high in the cycle after it, also with
       fewer than 7 writes queued
   * - core reset while a forwarded read is in flight
     - the read returns no response and its entry is freed; the first write after the reset takes entry 0

AXI4-Lite clock
---------------

``clk_axi`` is ``clk`` passed by a clock gate whose enable comes from ``axil_phase`` registered twice. It rises at the core edge
that ends every cycle in which ``axil_phase`` is high at the pin, so an agent that gates its own clock with
``axil_phase`` shares those edges. ``axil_phase`` must alternate, high in one core cycle and low in the next. The
gate's enable is the second register and not the first (q2 and not q1), which under alternation equals q2. If the phase
stays high or stays low, the enable is low and ``clk_axi`` stops, so it never runs faster than half of ``clk``. The two phase
registers have no reset and follow ``axil_phase`` two edges after it settles. The AXI4-Lite agent must be idle while
``axil_phase`` stops or starts, because ``clk_axi`` can give one edge more at a stop and one fewer at a start than the
agent's own clock.

AXI4-Lite registers
-------------------

Registers are 32 bits wide at the byte offsets below. ``awaddr[1:0]`` and ``araddr[1:0]`` are ignored. Writes use the
strobes. Only ``CTRL`` and ``CLEAR`` take writes. A write to any other offset (``ID``, ``STATUS``, the five counters and
every offset above ``0x020``) is ignored and answered with SLVERR (``bresp`` = 2). The response depends on the address
alone, so a write with no strobes set is answered OKAY at ``CTRL`` and ``CLEAR``, where it changes nothing, and SLVERR
at every other offset. Offsets above ``0x020`` read 0 with SLVERR (``rresp`` = 2). Reserved bits read 0.

The register behaviour stated here is that of the change for release 1.3, in both revisions. Releases 1.0 to 1.2
differ in two points. They answer writes to ``ID``, ``STATUS`` and the counters with OKAY (and ignore them), and their
``STATUS`` bit 2 is reserved and reads 0. The release notes say which release carries the change.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - offset
     - name
     - access
     - reset
     - function
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x554C5301``
     - identification
   * - ``0x004``
     - ``CTRL``
     - RW
     - ``0x00000003``
     - bit 0 ``GATE_EN``: quadrant clocks stop while no access to them is in flight. Bit 1 ``COUNT_EN``: the counters
       count.
   * - ``0x008``
     - ``STATUS``
     - RO
     - 
     - bit 0 ``CORE_RESET``: the core logic is in reset. Bit 1 ``BUSY``: a request is queued or a read is in flight.
       Bit 2 ``WRITE_ERROR``: a write was answered with SLVERR since the bit was last cleared (0 at reset).
   * - ``0x00C``
     - ``CLEAR``
     - WO
     - 
     - writing 1 to bit 0 clears all five counters; reads 0
   * - ``0x010``
     - ``RD0_CONFLICT``
     - RO
     - 0
     - cycles in which read port 0 had an eligible read and none of its reads was granted
   * - ``0x014``
     - ``RD1_CONFLICT``
     - RO
     - 0
     - the same for read port 1
   * - ``0x018``
     - ``WR_CONFLICT``
     - RO
     - 0
     - cycles in which the oldest queued write was eligible and not granted
   * - ``0x01C``
     - ``HOLD_CYCLES``
     - RO
     - 0
     - cycles in which at least one queued read was held by a reservation
   * - ``0x020``
     - ``WB_ERRORS``
     - RO
     - 0
     - write-backs accepted with no open accumulation read of their address

A read is eligible when it is one of the two oldest reads of its port that are not held and, in the base revision, no
older write to its address is queued. In the final revision the condition on older writes is dropped, so a read that its
own older write keeps from their common bank counts in its port's conflict counter. The oldest queued write is eligible
when no older, queued, not-held read of its address exists. A conflict counter thus counts the cycles that a port lost
to bank conflicts alone.

The counters are 32 bits wide, saturate at ``0xFFFFFFFF``, count in the core clock domain while ``COUNT_EN`` is 1, and
are cleared by the core reset. An event of the cycle that ends at core edge ``n`` is counted at edge ``n + 1`` if
``COUNT_EN`` is 1 in the cycle that ends there. A write-back error is an event of the cycle after its handshake. A
write of ``CLEAR`` zeroes the counters at both core edges of the next ``clk_axi`` cycle, so the events of the cycles
that end at the edge that raises ``bvalid`` and at the core edge after it are not counted, and later ones are. A
counter read returns the value that the counter holds just before the ``clk_axi`` edge that
follows the read address handshake.

``WRITE_ERROR`` is set at the ``clk_axi`` edge that raises ``bvalid`` for a write answered with SLVERR, whatever the
write's address and strobes. A write of 1 to ``CLEAR`` bit 0 with ``wstrb[0]`` set clears it at the edge that raises
its own ``bvalid``, together with the counters. The AXI4-Lite reset clears it, and the core reset leaves it as it is.
Writes are performed one at a time, so a refused write and a ``CLEAR`` write never take effect at the same edge, and the
bit follows the later of the two. A ``STATUS`` read returns the bit as it stands just before the edge that follows the
read address handshake. A read whose address handshake is at or after the edge that raises a refused write's ``bvalid``
therefore returns 1, and one whose handshake is earlier returns the bit's previous value. The same holds for a
``CLEAR`` write, with 0.

Handshakes are registered. ``awready`` falls at the edge that accepts the address and ``wready`` at the edge that
accepts the data. Both rise again at the edge that accepts the response. The address and data may arrive in either
order or together. The write is performed at the ``clk_axi`` edge after both have been accepted, and ``bvalid`` is
raised with it. ``arready`` is high
while no read is in progress. After the address handshake, ``rvalid`` rises at the next edge with the data and stays
high until ``rready``. Reads and writes proceed independently. While ``bvalid`` or ``rvalid`` is low, ``bresp``,
``rresp`` and ``rdata`` keep the last response's values, and they are 0 after the AXI4-Lite reset until the first
response.

Resets
------

Each clock domain has its own reset. Both reset inputs are asynchronous and are synchronized inside by two registers on
their own clock. The logic then takes the reset synchronously.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - reset
     - clears
     - leaves alone
   * - ``rst_n``
     - every queue, the scoreboard, every request and response in flight, the counters, ``STATUS.BUSY``
     - SRAM contents, ``CTRL``, ``STATUS.WRITE_ERROR``, the AXI4-Lite port and the ``axil_phase`` registers
   * - ``s_axil_aresetn``
     - ``CTRL`` (to its reset value), ``STATUS.WRITE_ERROR``, every AXI4-Lite transaction in progress, a pending
       ``CLEAR``
     - the store's contents, queues and counters, and the core ports

Core reset. The core logic's synchronous reset rises at the fourth or fifth rising edge of ``clk`` after ``rst_n``
falls (the synchronizer decides which) and falls at the fourth or fifth edge after ``rst_n`` rises. The logic is in
reset while it is high. ``rdN_req_ready``,
``wr_req_ready`` and ``rdN_rsp_valid`` change only at ``clk`` edges. They fall at the edge at which the logic enters reset
and stay low while it is in reset, so no request is accepted and no response is returned by logic in reset. Reads
accepted at or before that edge that have not returned are discarded without a response. A write still queued at that
edge, or granted in one of the two cycles that end there, may or may not be performed. Every earlier write is
performed. Ready
rises again in the first cycle after the logic leaves reset, and a request accepted in that cycle is served normally.
The operand engine must treat its outstanding tags as lost once it has asserted ``rst_n``.

AXI4-Lite reset. While ``s_axil_aresetn`` is low, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
``s_axil_arready`` and ``s_axil_rvalid`` are low, forced directly by the pin, as the AXI4 protocol requires of a slave
whose master shares its reset. The register file's synchronous reset rises at the second or third ``clk_axi`` edge after
the pin falls, and falls at the second or third edge after the pin rises. ``awready``, ``wready`` and ``arready`` rise
in the first ``clk_axi`` cycle after it falls. A write whose address and data were both accepted
before the reset reached the register file was performed. A ``CLEAR`` written in the last ``clk_axi`` cycle before that
may be lost. ``WRITE_ERROR`` is 0 from the first edge that takes the register file's reset, also when a refused
write is performed at the edge at which that reset rises, and stays 0 until a write is refused after the reset ends. The first write accepted
after the reset is answered and sets the bit as at any other time.

Transfers between the domains. ``CTRL`` and the ``CLEAR`` flag pass from the AXI4-Lite domain to the core, and the
counters and ``STATUS`` pass the other way. Both clocks come from ``clk``, so these paths are timed and need no
synchronizer. A core reset alone leaves a read of a counter in progress to complete, with the counter's value at the
sampling edge (0 if the sampling edge comes two or more core edges after the edge at which the logic entered reset; a
read that samples at the edge right after it returns ``CORE_RESET`` 1 with ``BUSY`` and the counters as they were
before the reset). An AXI4-Lite reset alone leaves the counters counting.

Minimum lengths. ``rst_n`` must stay low for at least 4 cycles of ``clk`` with ``clk`` running. ``s_axil_aresetn`` must
stay low for at least 4 cycles of ``clk_axi`` (8 cycles of ``clk``) with ``clk`` running and ``axil_phase``
alternating. These lengths let the synchronizer capture the reset and give every register at least one reset edge. Both
resets may be asserted together, in any order and overlap.

Every clock gate except the divider's is open while its domain's reset reaches it, so every register takes its reset,
also from an unknown start state.

Scan
----

In shift mode ``scan_en`` is high, ``clk`` runs at 100 MHz and every clock gate is open. The 64 chains are numbered as
follows, each with at most 400 flip-flops.

.. list-table::
   :header-rows: 1

   * - chains
     - level
   * - 0 to 11
     - quadrant 0
   * - 12 to 23
     - quadrant 1
   * - 24 to 35
     - quadrant 2
   * - 36 to 47
     - quadrant 3
   * - 48 to 59
     - scheduler
   * - 60 to 63
     - top

In mission mode ``scan_en`` must be low. Capture runs with ``scan_en`` low at the shift clock.
