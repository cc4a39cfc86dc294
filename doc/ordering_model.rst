Ordering model
==============

The scheduler's ordering rules are checked by two small Murphi models before the scheduler RTL is written. The rules
are those of the Ukiah-LS interface specification, sections "Order between requests", "Accumulation reads" and
"Flow control". The models are checked with rumur by ``make model``, outside CI. Both use two addresses, which is the
smallest size at which requests meet on one address while other requests pass them.

``model/murphi/ls_messages.m`` is the message model. The operand engine and the store exchange requests and responses
one event at a time, without a clock. ``model/murphi/ls_pipeline.m`` is the pipeline model. One rule is one clock cycle
of the scheduler, with the engine's inputs for that cycle chosen freely within the engine's rules.

The constant ``FORWARD`` selects the revision. With ``FORWARD`` at 1 both models follow the final revision, which adds
write-to-read forwarding as the interface specification states it in "Final revision: write-to-read forwarding". The
base runs leave it at 0 and reach exactly the states that they reached before forwarding was added.

Message model
-------------

Every request that has been accepted and is not finished is an entry of one list kept in handshake order. A granted
accumulation read stays in the list as its reservation until its write-back is performed, so the list holds the read
queues, the write queue and the scoreboard together. Each queue's occupancy, each port's window and every hold are
derived from the list.

The events are:

* the engine sends a plain read, an accumulation read, a plain write or a write-back, each accepted only while its port
  is ready;
* the store performs one request that the rules allow, chosen freely among all of them (a read in its port's window
  with no older queued write of its address, or the write head with no older, queued, not-held read of its address);
* the store returns a response, on its port and tag, in any order.

Because the store may perform any allowed request, the message model checks the rules for every arbiter that keeps
them, the oldest-first arbiter among them. A request is performed in one step at its grant, so the model has no banks
and no path to the bank.

The engine holds a table of its outstanding tags. A response for a tag that the engine has not issued, or whose kind or
address differs from the tag's request, is an error, and so is a write-back that the store cannot match to an
accumulation read while the engine keeps its rules. In the relaxed run the engine may send a write-back at any time,
before the accumulation read's data has returned or with no accumulation read at all, and the store must then perform
it as the specification states.

Pipeline model
--------------

The pipeline model keeps the same list and adds the path to the bank, two stages deep, with one read slot per port and
one write slot in each stage. In each cycle:

#. The arbiter walks the list from the oldest entry. Its candidates are the two oldest not-held reads of each port and
   the write head. It grants every eligible candidate whose port has no grant yet and whose bank is still free.
#. The accesses in the last stage are performed at the bank and the path shifts by one stage. Read data goes to the
   engine.
#. The granted requests enter the first stage. A granted accumulation read becomes its reservation. A granted
   write-back retires its reservation and frees the scoreboard entry.
#. The engine's requests of the cycle are appended in the order read port 0, read port 1, write.

The ready signals are derived from the state at the start of the cycle, which is the state left by the previous cycle,
so they behave as registers. A read port is ready while its queue is not full and at least two scoreboard entries are
free. The write port is ready while its queue is not full. No other stall is modelled.

The engine of the pipeline model sends a write-back only after the accumulation read's data has returned and after an
operand read of its own has returned. An operand read is issued after its accumulation read. It reads a bank that no
other request of the model uses, so it is never held and never waits for a write. Its only obstacle is the port's
ready, which is what the scoreboard rule is for.

Data and order
--------------

Data is modelled as versions. The version of a write counts the writes of its address that are accepted and not yet
performed at the bank, up to and including that write, so the bank always holds version 0 of every address. When a
write reaches the bank it must carry version 1, which checks that writes are performed in handshake order, and every
version of its address then steps down by one. A read is given the version it must return when it is accepted. A read
that returns a version other than 0, or that has been overtaken by a younger write of its address, fails the data
check. Because versions are relative, the state stays finite and no wrap of a data counter can hide an error.

The version that a read must return follows from the rules and from nothing in the arbiter:

* A read that is not held must return the youngest write older than it, so it is given the number of writes of its
  address still pending at its handshake.
* A held read must return the write-back that retires the youngest older accumulation read of its address. If that
  write-back has already been accepted, the read is given the number of pending writes as above. Otherwise it is given
  the write-back's version when the write-back is accepted. A held read that reaches the bank before that fails the
  check.

Final revision
--------------

In the final revision a read in its port's window is eligible whether or not an older write of its address is queued.
When it is performed while such a write is queued, it is forwarded: it takes the version of the youngest older queued
write of its address, and its bank is not read. A held read is not a candidate, so it is never forwarded. A forwarded
accumulation read becomes its reservation as any granted accumulation read does, and its write-back retires it.

The version check needs no new rule. A read that is not held was given the number of pending writes of its address at
its handshake, which is the version of the youngest older write, so a forwarded read must find that write queued with
the same version. Both versions step down together as older writes of the address are performed.

The message model adds forwarding to its "perform read" event. It has no entries and no path, so it checks the
forwarding rules for every order of grants.

The pipeline model adds the write queue's entries. Every write takes a free entry when it is accepted, and a
forwarded read carries its source entry along the path and loads its data from it at the end of the path. An entry is
in use while its write is queued or while a forwarded read in the path still names it. The write port is ready while an
entry is free. A write that is accepted into an entry that a forwarded read in the path still names is an error,
because the read would load the new write's data. Entries are a scalarset, so the model takes any free entry and not
the next one of the ring. That allows every order of acceptance that the ring allows and some that it does not, so the
checks cover the ring.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - property
     - models
     - check
   * - data
     - both
     - every read returns the version given above
   * - write order
     - both
     - every write reaches the bank as version 1 of its address
   * - read before older write
     - both
     - when a write is granted, no younger accumulation read of its address has been granted
   * - ownership
     - both
     - a write-back's grant retires the oldest reservation of its address, which must be granted and matched to that
       write-back; at most one reservation per address is granted, the oldest; write-backs are matched oldest first
   * - scoreboard
     - both
     - at most the scoreboard's size of entries in use; an accepted read never waits for an entry
   * - progress, message model
     - message
     - whenever a request that is not held is queued, some request can be performed (invariant)
   * - progress, pipeline model
     - pipeline
     - in every cycle the oldest queued request that is not held is granted (assertion)
   * - deadlock, message model
     - message
     - from every reachable state a state with nothing in flight can be reached (rumur ``liveness``, checked as
       always-eventually-possible); rumur also reports any state with no enabled event
   * - deadlock, pipeline model
     - pipeline
     - bounded drain: from every reachable state, cycles in which the engine sends only the operand reads and
       write-backs that it owes finish every request within 40 cycles (assertion in the state's idle cycle)
   * - DR-1 and DR-3 coverage
     - both
     - cover properties for both DR-1 sequences, a held read bound to a later write-back (DR-3) and two reservations of
       one address; rumur fails a run in which a cover is never reached
   * - forwarded data, final revision
     - both
     - a forwarded read finds a queued older write of its address with the read's version, which is the youngest such
       write
   * - write-queue entry, final revision
     - pipeline
     - no write is accepted into an entry that a forwarded read in the path still names
   * - DR-2 coverage, final revision
     - both
     - cover properties for a forwarded accumulation read that holds a younger read of its address while the write it
       was forwarded from is still queued, for a forwarded plain read followed by an accumulation read and a read that
       it holds, and for a read forwarded from a write behind the write head; in the pipeline model also for an entry
       kept for a forwarded read after its write left the queue

The cover properties of the final revision are written as ``FORWARD = 0 | ...``, so the base runs reach them at once
and only the final runs test them.

The deadlock check of the pipeline model is stronger than rumur's ``liveness``, because one fixed engine strategy must
drain every state. It replaces ``liveness`` there because rumur's liveness pass takes far longer than five minutes on
that model. A failure inside the drain shows the state that the drain had reached when the assertion fired, after the
last state of the trace.

Both DR-1 sequences are shown to complete in the same way in both models. Each cover property is reached (its count is
in the run log), and the deadlock check holds in every reachable state, including those. The pipeline model also
reaches a read granted past two held reads of its own port, which is the grant that the first DR-1 sequence needs.

Both DR-2 sequences are reached in every final run, and every read in them returns the version that the rules give, which
is the outcome of the base. The deadlock checks hold in the final runs, so entries kept for forwarded reads never stop the
store.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - message model
     - pipeline model
   * - read queue, port 0
     - 8
     - 3
     - 3
   * - read queue, port 1
     - 8
     - 1
     - 2
   * - write queue
     - 7
     - 2
     - 2
   * - scoreboard entries
     - 32
     - 3
     - 3
   * - open accumulation reads allowed to the engine
     - 30
     - 1
     - 1
   * - addresses
     - 2,048
     - 2
     - 2
   * - banks
     - 32
     - none
     - 2 (1 in the one-bank run)
   * - tags per port
     - 32
     - 3 and 1
     - none
   * - grant to bank
     - 3 edges
     - one step
     - 2 cycles (1 in the one-bank run)

Port 0 needs three entries, because the first DR-1 sequence puts two held reads ahead of a third read. The engine's
limit is the scoreboard size less two, as in the design.

The message model runs the final revision at the size above. The pipeline model at that size reaches 1,592,985 states
of the final revision and runs for about seven minutes on four checker threads, so its final runs are cut. The run
``pipeline_final`` gives read port 1 one queue entry and keeps three on port 0, which keeps the first DR-1 sequence.
The run ``pipeline_final_two_ports`` gives each read port two entries, which keeps a second read in the window of
port 1 and loses the first DR-1 sequence, whose cover is waived in that run by its queue size. The broken-rule runs of
the final revision use the first of these sizes.

The models leave out the following:

* reset, the AXI4-Lite registers and the conflict counters;
* the engine holding valid while ready is low (the engine raises valid only when ready is high, which the interface
  allows);
* in the message model, banks, cycles, the path to the bank and operand reads;
* in the pipeline model, tags, because each response carries its request's record and responses of a port return in
  grant order at the fixed depth;
* a read port 1 with more than one queue entry and one tag in the message model, and a path deeper than two stages in
  the pipeline model, both cut to keep each run under five minutes;
* in the final revision, the ring order of the write-queue entries (any free entry is taken), the relaxed engine of
  ``messages_lax`` (not run with forwarding), and a pipeline model with three queue entries on port 0 and two on
  port 1 together;
* both read ports forwarding in one cycle, which two addresses cannot reach: the two reads need two queued writes to
  two banks while neither write is granted, and the write head is granted whenever no older read of its address waits,
  which then uses a port or the write's bank. The testbench covers it at full size.

Decisions
---------

The rules left the following open. Each is stated as the models implement it.

#. A read is held by every older unretired accumulation read of its address from that read's acceptance on, whether
   or not the accumulation read has been granted. A granted accumulation read reserves its address at the bank, and a
   queued one holds younger reads all the same.
#. A write-back is matched when it is accepted, to the oldest accumulation read of its address that no earlier
   write-back has matched. A write with the acc flag finds no match when every unretired accumulation read of its
   address is already matched. It is then performed as a plain write and counted in ``WB_ERRORS``.
#. A held read returns the write-back matched to the youngest accumulation read of its address that is older than the
   read. Where that write-back is older than the read, the read returns the youngest write older than itself.
#. A write-back's grant retires its reservation at once. In the next cycle the reads that it held are not held, and a
   write behind the write-back waits for them. Such a read reaches the bank after the write-back because every access
   has the same depth to the bank.
#. The arbiter grants at most one read per port and one write per cycle, one access per bank, oldest first over the
   candidates of all ports.
#. Requests accepted in a cycle are ordered read port 0, read port 1, write, and are first considered by the arbiter in
   the next cycle.
#. A port's ready for the next cycle is computed from its queue after the cycle's grants and acceptances and from the
   scoreboard entries after the cycle's allocations and frees.
#. An accumulation read takes its scoreboard entry at acceptance and gives it back at its write-back's grant.
#. The engine must keep at most 7 reads on each read port outstanding to addresses that have an accumulation read
   without an accepted write-back. The model checks the weaker form in which only queued reads count, at its own
   queue depth less one.

The last rule is new. Without it the pipeline model deadlocks (run ``pipeline_held_limit``): reads held by one
accumulation read fill both read queues, so neither port accepts the operand read that the write-back waits for. The
interface specification states that such a port stops accepting, but no engine rule yet keeps the engine from
depending on that port. The rule has the same purpose for the queues as the limit of 30 open accumulation reads has for
the scoreboard.

The final revision's rules are taken as the interface specification states them. Two choices are the models' own. A
forwarded read's version is checked at its grant, where the source is known, and the pipeline model then only checks
that the entry still holds that write when the read loads. A write takes any free entry, as described above.

Results
-------

The base runs below were timed by ``make model`` with 8 checker threads, and the final revision's runs with 4. Run
times depend on the load of the machine. State counts are exact for the runs that pass, and the base runs give the same
counts with the revision constant in the models.

.. list-table::
   :header-rows: 1

   * - run
     - model and changes
     - states
     - rules fired
     - time
     - result
   * - ``messages``
     - message model
     - 1,095,362
     - 3,823,134
     - 79 s
     - no error
   * - ``messages_lax``
     - engine sends write-backs early or with no accumulation read
     - 1,825,796
     - 7,196,570
     - 126 s
     - no error
   * - ``pipeline``
     - pipeline model, 2 banks, path of 2 stages
     - 1,159,368
     - 18,841,307
     - 152 s
     - no error
   * - ``pipeline_one_bank``
     - both addresses in one bank, path of 1 stage
     - 477,915
     - 4,396,215
     - 52 s
     - no error
   * - ``messages_final``
     - message model, final revision
     - 2,497,486
     - 9,852,346
     - 234 s
     - no error
   * - ``pipeline_final``
     - pipeline model, final revision, read queues of 3 and 1
     - 184,533
     - 2,508,623
     - 39 s
     - no error
   * - ``pipeline_final_two_ports``
     - pipeline model, final revision, read queues of 2 and 2
     - 374,046
     - 6,389,809
     - 87 s
     - no error

Broken rules
------------

Each run below breaks one rule and passes only when the checker reports the error given. The directed sequence in
``tests/cases/ordering`` shows the same case at full size on the ports.

.. list-table::
   :header-rows: 1
   :widths: 22 28 28 22

   * - run
     - broken rule
     - error reported
     - directed sequence
   * - ``messages_no_hold``, ``pipeline_no_hold``
     - no read is held
     - read performed before the write-back that it waits for
     - ``hold_check.txt``
   * - ``messages_window``, ``pipeline_window``
     - the window counts held reads
     - no request can be performed, or the oldest not-held request is not granted
     - ``dr1_window_held_reads.txt``
   * - ``messages_write_order``, ``pipeline_write_order``
     - the write head does not wait for older reads
     - read returned the wrong version
     - ``write_waits_for_read.txt``
   * - ``pipeline_entry_at_grant``
     - the entry is taken at grant and ready ignores the scoreboard (scoreboard of 1)
     - requests in flight do not complete
     - ``dr1_scoreboard_full.txt``
   * - ``pipeline_acc_limit``
     - the engine keeps more than 1 open accumulation read
     - requests in flight do not complete
     - ``scoreboard_limit.txt``
   * - ``pipeline_held_limit``
     - the engine fills a port with reads held by an accumulation read whose write-back it has not sent
     - requests in flight do not complete
     - ``held_reads_fill_ports.txt``
   * - ``messages_final_held``, ``pipeline_final_held``
     - final revision: a held read is forwarded from an older queued write of its address
     - read performed before the write-back that it waits for
     - ``held_not_forwarded.txt``, ``dr2_forwarded_accumulation.txt``, ``dr2_forwarded_plain.txt``
   * - ``messages_final_oldest``, ``pipeline_final_oldest``
     - final revision: a read is forwarded from the oldest queued write of its address
     - read returned the wrong version
     - ``forwarding_youngest.txt``
   * - ``pipeline_final_entry_freed``
     - final revision: an entry is freed at its write's grant while a forwarded read still needs it
     - write-queue entry refilled before its forwarded read loaded the data
     - the testbench's full write queue in ``+test=forwarding``

The ``pipeline_acc_limit`` trace is the deadlock that the engine's limit prevents. Two accumulation reads of one
address are accepted, which leaves one of three entries free, so both read ports drop ready. The operand reads that
both write-backs wait for are refused, and the engine can send nothing that frees an entry. The ``pipeline_entry_at_grant``
trace is the second DR-1 sequence: the accumulation read waits in its queue for the one entry, a write of its address
waits for it, and the write-back that would free the entry is queued behind that write.

The ``messages_final_held`` trace is shorter than the DR-2 sequence: an accumulation read of A, a plain write of A and a
plain read of A, which the reservation holds and which is forwarded from the plain write. The DR-2 files put the second
accumulation read in that place. The ``pipeline_final_entry_freed`` trace needs the write queue to come around to the
freed entry within the read's path, which at full size takes a full queue. The sequence format has no way to time that
against grants, so the testbench builds it in ``+test=forwarding`` and checks every grant, every response edge and the
write port's ready in every cycle against its own reference.

Directed sequences
------------------

Each file in ``tests/cases/ordering`` is one sequence for the testbench, written for the full-size design. Lines are
in handshake order, and lines starting with ``#`` are comments.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - line
     - meaning
   * - ``edge R ; R``
     - requests whose handshakes complete at one edge; each waits for its port's ready
   * - ``rd0 addr=A tag=T acc=B``
     - read on port 0 (``rd1`` for port 1); address and data in hex, data being the low bits of the vector
   * - ``wr addr=A data=D acc=B``
     - write, a write-back when ``acc=1``
   * - ``for i in M..N: LINE``
     - LINE repeated for i from M to N; ``X+i`` adds i to the hex value X
   * - ``wait rd0 tag=T``, ``wait cycles=N``
     - the lines below wait until that response has returned, or for N cycles
   * - ``expect rd0 tag=T data=D``
     - the response of the last read above with that port and tag carries D
   * - ``expect ready rd0=B rd1=B next``
     - ready values in the cycle after the last edge above; ``for=N`` holds them for N cycles, ``within=N`` reaches
       them within N cycles
   * - ``expect none rd0 tag=T for=N``
     - no response for that tag in the next N cycles
   * - ``expect order rd0 tag=T before rd0 tag=U``
     - order of two responses
   * - ``expect counter NAME=V``
     - value of a counter register

The expected data of every sequence agrees with the reference model of the store. The testbench replays the sequences
in ``+test=ordering`` on both revisions with the same expected data, because forwarding changes only when a read
returns. The cycle model of the scheduler in the reference model runs the DR-2 and forwarding sequences on both
revisions and shows the base's latencies and the final revision's forwarded ones (``tests/test_model.py``).

Running
-------

``make model`` needs rumur (Debian package ``rumur``) and a C compiler, and installs nothing. For each run it copies
the model into ``build/model`` with the run's constants changed, generates the checker, compiles it with
``-O2 -mcx16``, runs it with a limit of 300 seconds and keeps its log and trace there. A run that cannot start, that
passes the time limit, that reports an unexpected error or leaves a cover unreached, or a broken-rule run that reports
no error, fails the target.
