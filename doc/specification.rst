KLADNO-CES specification
========================

KLADNO-CES is the copy-engine scheduler of a multi-instance GPU. Up to eight
isolated GPU instances share eight copy engines through it. The host front end
queues transfer descriptors for each instance, and the scheduler cuts every
transfer into chunks that never cross a 2 MiB page, translates each chunk
through a TLB shared by all instances, hands the chunks to the engines by
deficit round robin, counts their completions, and writes one semaphore for
each transfer in queue order. A translation fault halts only its own
instance.

The block is one flat level, ``kladno_ces``, in ASAP7 at 850 MHz, with about
52,000 cells and 14 SRAM macros. The ports, packet formats and handshakes are
given in the interface description (KLADNO-CES interface). This document gives
the behaviour behind them, the pipeline, the memories, the clock and the
floorplan.

Clocking, reset and modes
-------------------------

There is one clock, ``clk``, with no other clock and no asynchronous input.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_en``
     - Use
   * - ``func``
     - 1.176 ns (850 MHz)
     - 0
     - Normal operation and scan capture
   * - ``shift``
     - 10.0 ns (100 MHz)
     - 1
     - Scan shift

``rst_n`` is synchronous and active low. It is registered twice at the east
edge, and the second register drives the internal reset of every unit. The
first register also clears the two ingress readies, so that they are low
from the first cycle of internal reset and no packet moves into a pin
register that the reset clears.
Control state (valid bits, pointers, counters, state machines, deficits and
configuration) is reset. Datapath registers and the SRAM contents are not.
The copy engines and the far end of the MMU port share ``rst_n``, so nothing
issued before a reset is answered after it.

The block is scanned in full: 64 chains of at most 300 flip-flops, built from
mux-D scan flip-flops after synthesis. ASAP7's scan flip-flop has only an
inverted output, so every chain inverts between scan flip-flops. Clock gates
(``ces_clock_gate``, an integrated clock gate with its test enable on
``scan_en``) sit on each engine's state and on each instance's state.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Copies
     - Function
   * - ``ces_ingress``
     - 1
     - Ingress pin registers, packet decode, ready generation, configuration
       registers, queue writes.
   * - ``ces_dq``
     - 1
     - The eight descriptor queues with their pointers and macros, the shared
       read mux, each instance's cursor (head register), the block-wide grant
       and the piece bus.
   * - ``ces_arb``
     - 8
     - Deficit round robin across instances for one engine, one pick a cycle.
   * - ``ces_chunker``
     - 8
     - Cuts pieces at 2 MiB pages, has each chunk translated, holds
       ``CHUNK_BUF_DEPTH`` chunks, drives one engine port, counts that
       engine's outstanding chunks.
   * - ``ces_tlb``
     - 1
     - Four-way TLB in two macros, one lookup a cycle, misses to the MMU
       port, refills, clearing and invalidation.
   * - ``ces_cpl``
     - 1
     - Completion intake, chunk counts, in-order retirement, semaphore records
       and writes, fault reports, and each instance's run, halt and flush
       state.

Every SRAM sits behind a wrapper (``ces_sram_dq``, ``ces_sram_tlb``,
``ces_sram_cnt``, ``ces_sram_sem``) and every clock gate behind
``ces_clock_gate``. Units instantiate only those wrappers.

Normal operation
----------------

Ingress
~~~~~~~

Packets are captured in the ingress pin registers. Whether a packet moved is
decided from the ready values that were driven in its cycle. A descriptor is
written into its instance's queue in the following cycle. A configuration
packet updates the instance's registers in the following cycle.

``ing_ready[i]`` is high only when one more descriptor for instance ``i``,
added to the descriptors already accepted and not yet written, still fits in
the 64-entry queue. A queue's occupancy is counted from the write of a
descriptor to its retirement, so a descriptor keeps its slot while its
transfer is open or in flight. ``ing_cfg_ready`` is high in every cycle out
of reset but the first: a configuration packet never waits for queue space.

Descriptor queues and cursors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each instance has a 64-entry queue in its own ``fakeram7_64x256`` macro and
three pointers of 7 bits: write, read (the next descriptor to open) and
retire (the oldest transfer not yet retired). A transfer's tag is bit 4 to 0
of its slot. At most 32 transfers of one instance are open or in flight,
so that tags are unique: a descriptor is opened only while read minus retire
is below 32.

Each instance has one cursor, the open transfer: source, destination, bytes
left, tag and a flag for its first piece. When the cursor is empty and the
instance is running, a descriptor is read from its queue (one read a cycle
over all queues, by round robin) and loaded into the cursor in the following
cycle. At the same time the transfer's semaphore record (address and payload)
is written to the semaphore macros under the instance and tag.

The cursor hands out its transfer in pieces, one for each grant. A piece is
``min(chunk size, bytes left)`` bytes long, and the cursor then moves by that
step. The piece that empties the cursor carries the last flag. A transfer
whose length is zero opens, hands out no piece, and is marked complete at
once, so it retires in queue order.

Arbitration
~~~~~~~~~~~

Each engine has an arbiter that keeps a signed deficit, in bytes, for every
instance: that instance's credit on that engine. For engine ``e``, instance
``i`` is

- enabled when bit ``e`` of its mask is set and its weight is not zero;
- backlogged when enabled, running, and it has an open transfer or a
  descriptor that it may open;
- pickable when enabled, running and its cursor holds bytes.

In each cycle the arbiter picks, by round robin from the instance after its
last granted one, a pickable instance whose deficit is above zero. When no
backlogged instance has a deficit above zero, every backlogged instance's
deficit is raised by its quantum (weight x 64 KiB) in that cycle, and nothing
is picked. The deficit is charged with the piece's length when the pick is
granted, and may go below zero. The pick is registered, so a pick takes one
cycle.

The block-wide grant takes one piece a cycle from the engines' picks, by
round robin over engines, among engines whose chunker is free and whose
picked instance is still pickable. The piece crosses to its chunker on the
piece bus in a cycle of its own. The grant also sends a count event (instance,
tag, the number of chunks that the piece will be cut into, first and last
flags) to the completion unit.

A backlogged instance is held back by no limit other than its deficit, its
queue and the 32-transfer window. With all eight instances backlogged on all
engines, each instance's share of the issued bytes is its weight over the sum
of the weights.

Chunking
~~~~~~~~

A chunker takes one piece at a time and cuts it at the 2 MiB page boundaries
of its source and of its destination. Each chunk is
``min(bytes left, 2 MiB - source offset, 2 MiB - destination offset)`` bytes
long, so a piece gives one to three chunks and no chunk exceeds 64 KiB. For
each chunk the chunker looks up the source page, then the destination page,
and writes the chunk with both physical addresses into its buffer of
``CHUNK_BUF_DEPTH`` entries, or straight into the port register when the
buffer is empty. The first lookup of a piece is made from the piece bus in
the cycle in which the piece arrives.

A chunk enters the port register when the register is empty or the engine
takes the chunk that it holds, and fewer than eight chunks of the engine are
outstanding. A chunk counts as issued from the cycle in which it is offered
with ``eng_chunk_valid`` high, and stays offered until the engine takes it.

Translation
~~~~~~~~~~~

The TLB holds four ways in each of 256 sets. Set ``{inst, vpn[4:0]}`` gives
every instance 32 sets of its own, and the tag is ``vpn[26:5]``. Ways 0 and 1
are in ``u_tlb_ram[0]``, ways 2 and 3 in ``u_tlb_ram[1]``.

One lookup is granted a cycle, by round robin over the chunkers. In the
granted cycle the set address goes to both macros. In the next cycle the
macros' read, the tag compare of all four ways and the hit select are done,
and the result register is loaded at its end. This path holds at least
60 ps of setup slack. The result carries the way's ``read_ok`` bit, which
no logic reads. Revision C checks ``read_ok`` before the result register, in
the cycle of the read (see below).

In revision A the ``write_ok`` bit of the result (``lookup_write_ok_q``) is
read by no logic, and it is kept through synthesis for the write-permission
check of revision B. In revision B a destination lookup that hits a way whose
``write_ok`` bit is clear is denied. The check is made in the same cycle as
the read, compare and hit select: for a denied lookup the result register is
loaded with no hit and with ``lookup_write_ok_q`` clear, and for every other
lookup ``lookup_write_ok_q`` is set. In the next cycle a denied result is
neither a hit nor a miss. The TLB offers a write fault of the instance (code
3, with the looked-up destination address) to the fault logic in that cycle,
and the chunker, which has no translation, repeats the destination lookup.
The fault's instance and address come from the TLB's fault registers: in
every cycle in which no MMU fault response is taken they load the request
register of the lookup being read, so in the result cycle they hold the
denied lookup's instance and destination address, whatever lookup follows
and whether or not the chunker's miss entry is free.
The repeated lookup is denied again until the fault stops the instance and
the piece is dropped, so no chunk is cut from a denied translation. A source
lookup ignores ``write_ok``, so a read-only page can be a source. A page that
the MMU returns read-only is refilled with ``write_ok`` clear like any other,
and the repeated lookup then hits and is denied. The TLB offers one fault a
cycle. A fault response of the MMU offered in the same cycle goes first, and
the denied lookup is then dropped. Its chunker repeats the lookup, whose
result is decided afresh: denied again (a write fault), a miss if a refill
has replaced the way meanwhile, or nothing if the instance has stopped.

Revision C keeps revision B's write check unchanged and adds a read check
on the source side: a source lookup that hits a way whose ``read_ok`` bit is
clear is denied. The check is made in the same cycle as the read, compare
and hit select, beside the write check. For a denied lookup of either side
the result register is loaded with no hit and with ``lookup_write_ok_q``
clear. The register keeps revision B's name, is set for every lookup that is
not denied, and is set by reset. In the next cycle a denied source result,
like a denied destination result, is neither a hit nor a miss, and no miss
entry is allocated for it. The TLB offers a fault of the instance to the
fault logic in that cycle. Its code comes from the side bit of the TLB's
fault registers, which in the result cycle hold the denied lookup's
instance, side and address: code 3 with the looked-up destination address
for a destination lookup, and code 4 with the looked-up source address for
a source lookup. The chunker, which has no translation, repeats the source
lookup. The repeated lookup is denied again until the fault stops the
instance and the piece is dropped, so no chunk is cut from a source page
that may not be read. This holds whether the translation was in the TLB or
has just been returned by the MMU: a page that the MMU returns with
``read_ok`` clear is refilled with ``read_ok`` clear like any other, and the
repeated source lookup then hits and is denied. A destination lookup
ignores ``read_ok``, so a page that may not be read can be a destination,
and a source lookup still ignores ``write_ok``. A fault response of the MMU
offered in the same cycle as a read denial goes first (code 1 or 2), and
the denied source lookup is then dropped. Its chunker repeats it, and its
result is decided afresh: denied again (code 4), a miss if a refill has
replaced the way meanwhile, or nothing if the instance has stopped.

A chunker always looks up a chunk's source first. It requests the
destination lookup only while its miss entry is free and while a source
lookup of the chunk is in flight or the source is translated, so the
destination lookup is granted at the earliest in the cycle after the
source's. Its result is taken after the source's. Hence a chunk whose source
translation is in the TLB with ``read_ok`` clear reports code 4, even when
its destination is also denied or has no translation: the destination's
later denial or miss finds the instance stopped. Where an MMU fault
response of another instance takes the cycle of the read denial, a
destination lookup of the chunk already granted is answered before the
source is looked up again, so that such a chunk reports code 3 if its
destination is denied, or code 2 if its destination misses and has no
translation, in place of code 4. When the
source misses, a destination lookup granted in the cycle after the source's
is answered while the source's request is outstanding. It allocates no miss
entry, since the source holds the chunker's one entry, but a write denial
found there reports code 3 before the source page returns. Whether the
destination lookup is granted in that cycle depends on the lookup grant:
another chunker's destination lookup, a refill or an invalidation can take
the cycle, and the destination is then looked up only after the source's
refill and repeated lookup. The cases are listed in the interface
description (KLADNO-CES interface, Ordering where requests meet).

On a miss the chunker's own miss entry (one a chunker, so ``miss_id`` is the
engine number) records the instance, page and side, and a request is sent on
the MMU port, one at a time and by round robin. The chunker waits until the
entry is free and then repeats the lookup. The entry is freed in the second
cycle of its refill, so the repeated lookup sees the new way, unless another
refill of the set has replaced it meanwhile. A response without a fault
refills the TLB in two cycles: the set is read from both macros, then the
macro that holds the chosen way is written with the new way and its partner
way unchanged. The chosen way is the first invalid one, else a way given by a
free-running two-bit counter. If the page is already present in the set, the
refill writes nothing. Lookups wait during these two cycles. Responses are
held in an eight-entry queue, so every response is taken.

A response with its fault bit set raises a fault of the instance (see Faults)
and refills nothing. A response to an entry that was dropped is discarded.

After reset the TLB writes zero to all 256 words of both macros, one word a
cycle, before it grants its first lookup. Invalidating an instance writes
zero to its 32 sets in both macros in 32 cycles, with lookups held.

Completion and retirement
~~~~~~~~~~~~~~~~~~~~~~~~~

Completions are captured in the pin registers and queued in one eight-entry
queue for each engine. Each transfer has a count word in the count macros
(instances 0 to 3 in ``u_cnt_ram[0]``, 4 to 7 in ``u_cnt_ram[1]``, address
``{inst[1:0], tag}``): a signed count of chunks cut but not completed, and a
last flag. One update a cycle is made, count events first, then completions
by round robin over engines. A count event is applied in the cycle after its
grant, before any chunk of its piece can complete. Completions that arrive
while events are applied wait in their queues, and the engine's outstanding
limit keeps each queue within eight:

- a count event adds its number of chunks and ORs in its last flag, and its
  first flag restarts the word from zero;
- a completion subtracts one, and frees one outstanding chunk of its engine.

The update is a read, then a write of the new word in the next cycle. A read
whose address is sampled at the edge at which the previous update writes the
same word takes the written value in place of the macro's output, so
completions of one transfer in the same or in consecutive cycles all count.
When a word has its last flag and a count of zero, the transfer is complete.

A transfer retires when it is its instance's oldest, it is complete, and its
instance is running. Its completion mark is cleared when it retires, so that
the tag's next transfer starts unmarked. One transfer retires a cycle, by
round robin over instances, and only in a cycle in which no semaphore record
is written: its record is read in that cycle, and the semaphore write is then
offered on the semaphore port. Retirement frees the descriptor's queue slot
in the next cycle, so the tag's next transfer cannot overwrite the record
before it is read.

Counting chunks when they are cut, not when they issue, is what keeps a
semaphore behind every byte: the count cannot reach zero while a chunk of the
transfer waits in a chunker or for a translation.

Faults, halts and flushes
-------------------------

Each instance is in one of four states.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Meaning
   * - run
     - Normal operation. Also the state after reset.
   * - halt
     - A fault was raised. The instance waits for a clear packet.
   * - drain
     - After a clear packet or a base change: waits until every chunk of the
       instance that reached a port register has completed and its
       completion has been applied to its count word, and every count event
       of it has been applied.
   * - invalidate
     - The TLB invalidates the instance's 32 sets.

In every state but run the instance is stopped: its arbiters do not pick it,
its pieces on the piece bus and in the chunkers are dropped, its chunks in the
chunker buffers are removed where they stand, its outstanding misses are
marked dropped, and nothing of it retires. A chunk already in a port register
stays there until the engine takes it. Descriptors are still queued.

A fault is a translation fault of the MMU (codes 1 and 2), or, from
revision B on, a write fault of a denied destination lookup (code 3), or, in
revision C, a read fault of a denied source lookup (code 4). All are handled
alike. A fault moves the instance from run to halt and queues one fault report.
``flt_halted[i]`` is set. A clear packet moves it from halt to drain, and its
invalidation waits until its fault report has been taken. A base change moves it from run or drain to
drain. A base change in invalidate lets the running invalidation finish
without a rewind, and the instance then drains and invalidates again. A base
change in halt only stores the base, since the clear brings an invalidation.
After invalidate, the instance's read pointer returns to its retire
pointer, its cursor is emptied, its completion marks are cleared,
``flt_halted[i]`` falls, and it runs again. Every transfer that had not
retired is then opened again from its start with its own tag, and its count
word restarts with the first piece. A fault that arrives for a stopped
instance is not reported.

Rewinding to the oldest unretired transfer, rather than to the faulted chunk,
covers chunks that were dropped before they issued, transfers whose
descriptors the cursor had already passed, and chunks translated through an
old page table. It copies some bytes twice, which the interface allows.

Latency
-------

A descriptor that moves at the ingress pins in cycle P is written into its
queue at the end of cycle P+1, and is at the head of its queue from cycle P+2
when the queue held nothing else and the instance's cursor is empty. With TLB
hits and no contention, the pipeline from a descriptor at the head of its
queue to its first chunk at the engine port is:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - Read of the head descriptor requested, queue macro address sampled at
       the end of the cycle
   * - 1
     - Queue macro read, read mux, cursor loaded
   * - 2
     - Engine arbiter pick
   * - 3
     - Block-wide grant, piece bus register loaded
   * - 4
     - Piece at the chunker, cut computed, source lookup granted
   * - 5
     - TLB read, compare and hit select for the source; destination lookup
       granted
   * - 6
     - TLB read, compare and hit select for the destination
   * - 7
     - Chunk assembled, port register loaded at the end of the cycle
   * - 8
     - ``eng_chunk_valid`` high

From a last completion at the pins to its semaphore write:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - Completion at the pins
   * - 1
     - Pin register, completion selected, count macro address sampled
   * - 2
     - Count read, new count written, transfer marked complete
   * - 3
     - Retirement picked, semaphore macro address sampled
   * - 4
     - Semaphore record read, port register loaded
   * - 5
     - ``sem_valid`` high

Both stay within the requirements' bounds of 9 and 8 cycles.

Throughput
----------

Each chunk needs two lookups, and the TLB takes one a cycle, so issue is
limited to one chunk in two cycles over all engines. The requirement is one in
three. An engine holds at most eight outstanding chunks. The copy engines are
specified to complete a chunk 64 cycles after taking it, so eight engines can
keep one chunk a cycle outstanding. The bench's sustained workload draws each
chunk's completion latency between 64 and 100 cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Instances
     - Holds
     - Address
   * - ``fakeram7_64x256`` (1RW)
     - 8
     - ``u_dq_ram[0..7]``
     - instance i's 64 descriptors
     - slot
   * - ``fakeram_256x128`` (1RW)
     - 2
     - ``u_tlb_ram[0..1]``
     - ways 0 and 1, ways 2 and 3
     - ``{inst, vpn[4:0]}``
   * - ``fakeregfile_128x64`` (1R1W)
     - 2
     - ``u_cnt_ram[0..1]``
     - count words of instances 0 to 3, 4 to 7
     - ``{inst[1:0], tag}``
   * - ``fakeram_256x64`` (1RW)
     - 2
     - ``u_sem_ram[0..1]``
     - semaphore address, payload
     - ``{inst, tag}``

A queue macro is written by ingress and read by the cursor loader. When both
want one macro in the same cycle, the write is done and the read waits.
``u_sem_ram`` is written when a transfer opens and read when it retires; the
write goes first, and the retirement waits a cycle. The write mask of the
register files is tied high in their wrapper. The kit ships no usable model
for ``fakeram7_64x256`` and ``fakeregfile_128x64``, so the project's own
models, with the pins of their LEF, stand in ``rtl/models``.

Sizing parameter
----------------

``CHUNK_BUF_DEPTH``, the depth of each chunker's buffer, may be 2 to 6. It
moves the area more than any other parameter, at 1,024 flip-flops an entry
over the eight engines. Its value is chosen from the first synthesis to bring
the block nearest 52,000 cells, and is a parameter of ``kladno_ces``.

Unit interfaces
---------------

Signals between units are named below from the driving unit. Arrays are
indexed by instance (``[8]``) or engine (``[8]``). The types are those of
``ces_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Signal
     - From, to
     - Meaning
   * - ``rst``
     - top, all
     - Internal reset, active high, synchronous.
   * - ``rst_next``
     - top, ingress
     - The first reset register, inverted: internal reset in the next
       cycle. Clears the ingress readies.
   * - ``dq_wr_valid``, ``dq_wr_inst``, ``dq_wr_data``
     - ingress, dq
     - Write a descriptor at the instance's write pointer.
   * - ``cfg_engine_mask[8]``, ``cfg_weight[8]``, ``cfg_chunk_code[8]``,
       ``cfg_pt_base_page[8]``
     - ingress, all
     - Configuration registers.
   * - ``cfg_base_write[8]``, ``cfg_clear_fault[8]``
     - ingress, cpl
     - One-cycle pulses of the packet's write bits.
   * - ``dq_used[8]``
     - dq, ingress
     - Write pointer minus retire pointer, 0 to 64.
   * - ``head_ready[8]``, ``inst_backlogged[8]``
     - dq, arb
     - Cursor holds bytes and the instance runs; the instance has work.
   * - ``pick_valid``, ``pick_inst``
     - arb, dq
     - The engine's registered pick.
   * - ``engine_free[8]``
     - chunker, dq
     - The chunker takes a piece in the next cycle.
   * - ``grant[8]``, ``grant_len``
     - dq, arb
     - The engine's pick was granted, and the piece's length.
   * - ``piece_valid[8]``, ``piece``
     - dq, chunker
     - Piece bus, registered.
   * - ``count_ev_valid``, ``count_ev``, ``count_ev_ready``
     - dq, cpl
     - Count events, in grant order.
   * - ``sem_rec_valid``, ``sem_rec``
     - dq, cpl
     - Semaphore record of a transfer that opens.
   * - ``lk_req_valid[8]``, ``lk_req[8]``, ``lk_gnt[8]``
     - chunker, tlb
     - Lookup request, granted in the same cycle.
   * - ``lk_rsp_valid``, ``lk_rsp``
     - tlb, chunker
     - Lookup result, two cycles after the grant: a hit, a miss, or from
       revision B on a denied destination lookup, and in revision C also a
       denied source lookup (neither hit nor miss).
   * - ``miss_busy[8]``
     - tlb, chunker
     - The chunker's miss entry is in use.
   * - ``fault_valid``, ``fault``
     - tlb, cpl
     - Translation fault from an MMU response, or from revision B on a
       write fault from a denied destination lookup, and in revision C a
       read fault from a denied source lookup; one a cycle.
   * - ``tlb_inval_valid``, ``tlb_inval_inst``, ``tlb_inval_done``
     - cpl, tlb
     - Invalidate an instance's sets; done pulse.
   * - ``issue_valid[8]``, ``issue_inst[8]``
     - chunker, cpl
     - A chunk entered the engine's port register.
   * - ``cpl_free[8]``
     - cpl, chunker
     - One outstanding chunk of the engine was counted complete.
   * - ``retire_valid``, ``retire_inst``
     - cpl, dq
     - The instance's oldest transfer retired.
   * - ``inst_stop[8]``
     - cpl, all
     - The instance is not running.
   * - ``rewind[8]``
     - cpl, dq
     - Return the read pointer to the retire pointer and empty the cursor.

Unit protocols
~~~~~~~~~~~~~~

- Lookups. A chunker drives ``lk_req_valid`` and ``lk_req`` only while it
  holds a chunk of a running instance and its ``miss_busy`` is low.
  ``lk_gnt`` is given in the same cycle, to one chunker at most. The macros
  are read in the next cycle, and the result ``lk_rsp`` (``engine`` names the
  chunker) is valid in the cycle after that, two cycles after the grant. A miss
  result comes with ``miss_busy`` of that chunker already high, and
  ``miss_busy`` stays high until the refill has been written, or, for a miss
  that was dropped, until its response has been discarded (at once, if its
  request had not moved). The chunker then repeats the lookup. A chunker ignores a result
  that it is not waiting for.
- In revision B a denied result comes with ``miss_busy`` low, and the chunker
  repeats the lookup at once. The TLB raises ``fault_valid`` with code 3 in
  the result cycle, unless an MMU fault takes that cycle.
- In revision C a denied source result is handled in the same way, and
  ``fault_valid`` comes with code 4. The side bit of the TLB's fault
  registers selects code 3 or 4.
- A miss whose response carries a fault raises ``fault_valid`` once, and its
  ``miss_busy`` stays high until ``inst_stop`` of its instance is high. A miss
  of a stopped instance is marked dropped, and its response, when it comes,
  is discarded and frees the entry.
- Pieces. ``engine_free`` is high while the chunker holds no piece. The
  block-wide grant never grants an engine whose ``piece_valid`` is high. The
  chunker takes the piece at the end of the cycle in which ``piece_valid`` is
  high, unless the piece's instance is stopped in that cycle.
- Count events leave ``ces_dq`` in grant order, one a cycle, while
  ``count_ev_ready`` is high. A transfer of length zero sends one event with
  no chunks and both flags set.
- ``issue_valid`` is high in the cycle after a chunk entered the port
  register, that is, in the first cycle in which it is offered.
- ``cpl_free`` is a one-cycle pulse for each completion of the engine that
  has been applied to its count word. Until then the completion occupies the
  engine's completion queue, so the queue never holds more than eight.
- ``rewind`` is a one-cycle pulse in the last cycle in which ``inst_stop`` of
  the instance is high. The instance runs from the next cycle.
- ``retire_valid`` is a one-cycle pulse for each retirement.

Floorplan
---------

The outline is a 1.5:1 rectangle, wider than tall, sized for 52% starting
utilisation of cells and macros, about 270 by 180 um. It is fixed at RTL
freeze from the first synthesis.

.. code-block:: text

               north: flt_* (west)     ing_* (centre)        sem_* (east)
      +-------------------------------------------------------------------+
      |TLB0 | TLB pipe,  | DQ0> <DQ1  DQ2> <DQ3 | ingress,     | SEM0 SEM1 |
      |     | miss queue,| DQ4> <DQ5  DQ6> <DQ7 | configuration| CNT0 CNT1 |
    W |TLB1 | MMU regs   |  read mux, cursors, arbiters        | retire    | E
      |     | chunker 0 | chunker 1 |  ...            | chunker 7          |
      +-------------------------------------------------------------------+
               south: eng 0 ... eng 7, each over its own slice

- The TLB macros sit against the west edge, mirrored so their pins face
  east, beside the MMU pin registers, because the MMU port leaves under
  400 ps inside the block. The MMU pins run on a layer above the macros'
  blockage.
- The queue macros face each other in pairs across a shared channel, which
  holds the first level of the read mux.
- Each chunker sits over its own slice of the south edge, engine 0 at the
  west, with its engine's pins in its slice's x range.
- Clock, reset and scan pins are on the east edge.
- Macros keep R0 or MY. Signals route on M1 to M7, and M8 and M9 carry the
  power mesh.

Timing plan
-----------

Setup is met at SS, 0.63 V, 100 C, with 5% on-chip variation and 35 ps of
uncertainty; hold at SS, TT and FF with 8 ps. Port budgets are the
requirements': 530 ps outside for ingress, 470 ps for the engine ports,
590 ps for the semaphore and fault ports, 765 ps for the MMU port, and
470 ps for clock, reset and scan, counted from the mean clock arrival at the
port registers.

The macros need 50 ps of hold at every input. Each macro is clocked from the
register tree ahead of the flip-flops that drive it, which costs up to about
57 ps of setup at SS on every path into a macro, and the hold buffers are
counted at each layout.

Power
-----

Rails run on M1 and M2, sparse straps up to M7, and a mesh on M8 and M9 with
its pins as the feed. Static IR drop is held within 3% per rail, with the
macros at the requirements' estimates: 3 mW for each 64x256 and 256x64 macro,
5 mW for each 256x128 and 1.5 mW for each 128x64. These figures rest on
abstract SRAM models and are estimates.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Revision
     - Change
   * - A
     - The frozen design: the RTL of the freeze, whose ingress readies clear
       with the first reset register (see Clocking, reset and modes), laid
       out and signed off.
   * - B
     - A chunk whose destination translation has its ``write_ok`` bit clear
       faults its instance with code 3 instead of issuing (see Translation).
       The change is made as an ECO on the signed-off layout of revision A.
   * - B, 1 GHz grade
     - Revision B at 1.000 ns, laid out anew in the same die and pins. The
       MMU request's fields load only while no request is offered, so a
       request follows the last one after two cycles at the earliest (see
       The 1 GHz grade). Its layout is made from units without the
       readies' clear of the first reset register, which is then taken into
       it in metal (KLADNO-CES floorplan, Readies' reset in metal).
   * - C
     - The 1 GHz grade with a read-permission check: a chunk whose source
       translation has its ``read_ok`` bit clear faults its instance instead
       of issuing, with code 4, or with code 3 or 2 where its destination's
       write denial or translation fault is found first (see Translation). Revision B's write check
       stands unchanged. The change is made in metal only on the signed-off
       layout of the 1 GHz grade, with the grade's spare cells: no cell is
       added, removed, moved or resized (KLADNO-CES floorplan, Revision C in
       metal).
   * - C, compact
     - Revision C's function at 850 MHz (``clk`` at 1.176 ns), laid out anew
       from RTL in an outline derived at 60% starting utilisation, at most
       43,850 um2 of die, with release 1.0's pin edges and pin order (see
       The compact derivative). No RTL change.
   * - C, low power
     - The compact derivative's function, die, core and pins with a clock
       gate in front of each macro clock pin, so that a macro is clocked only
       in a cycle that reads or writes it; at least 25% less power on the
       drawn workload (see The low-power derivative). Cycle behaviour
       unchanged.
   * - C, deep queue
     - The low-power derivative's function with each instance's descriptor
       queue 256 transfers deep in a ``fakeram7_256x256`` macro, at 850 MHz
       in an outline of its own derived at 52% starting utilisation, at
       most 71,000 um2 of die, with release 1.0's pin edges and pin order
       (see The deep-queue derivative). The port list is unchanged;
       ``ing_ready[i]`` falls at 256 descriptors instead of 64.

The 1 GHz grade
---------------

The 1 GHz grade is revision B with ``clk`` at 1.000 ns in the ``func`` mode,
built as a drop-in for the same chip floorplan: the same die of 272.214 by
183.060 um, the same pin edges, pin shapes and pin order, the same function
and cycle bounds, and the same margins (35 ps of setup and 8 ps of hold
uncertainty, 5% on-chip variation, setup at SS, hold at SS, TT and FF). The
``shift`` mode stays at 10 ns. Release 1.0's two designs are built unchanged
beside it.

Port budgets
~~~~~~~~~~~~

Ports to neighbours on the same clock keep their share of the period. The
MMU port keeps its 765 ps, because the translation fabric's wire across half
the die does not speed up with the clock, so the block keeps only about
235 ps of that path.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside at 850 MHz
     - Outside at 1 GHz
     - Inside at 1 GHz
   * - ``ing_*``
     - 530 ps
     - 451 ps (45%)
     - 549 ps
   * - ``eng_*``
     - 470 ps
     - 400 ps (40%)
     - 600 ps
   * - ``sem_*``, ``flt_*``
     - 590 ps
     - 502 ps (50%)
     - 498 ps
   * - ``mmu_*``
     - 765 ps
     - 765 ps
     - 235 ps
   * - ``clk``, ``rst_n``, scan
     - 470 ps
     - 400 ps (40%)
     - 600 ps

The inside figure is what remains of the period before clock skew, the
35 ps of uncertainty and the capturing register's setup time. For IR
analysis the macros' estimated power scales with the clock: 3.53 mW for each
64x256 and 256x64 macro, 5.88 mW for each 256x128 and 1.76 mW for each
128x64.

Timing plan by path class
~~~~~~~~~~~~~~~~~~~~~~~~~

The classes below are those of revision B's sign-off at 1.176 ns with less
than 176 ps of setup slack, the margin that the shorter period takes away
(1,866 of 30,210 endpoints). Revision B was then synthesized and laid out at
1.000 ns with the frozen design's floorplan and flow settings, and signed off
for slack alone (run ``grade-r01``): the layout's repair closes every class
that does not end at a pin. The last column is the grade's change.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 34

   * - Class (start to end)
     - Budget at 1 GHz
     - Revision B, 1.176 ns
     - Revision B, 1 GHz (``grade-r01``)
     - Change in the grade
   * - ``mmu_req_ready`` to the MMU request registers (61 endpoints)
     - 235 ps inside
     - +22.8 ps
     - +5.8 ps
     - RTL: the ready drives the request's valid register and its own pin
       register only (see below); clock as for ``mmu_rsp_data``
   * - Chunker ``src_va_q``, ``dst_va_q`` to the address, length and port
       registers (825)
     - one cycle
     - +32.7 ps
     - +41.6 ps
     - none: closed by the layout's sizing
   * - Arbiter ``pick_inst_q`` to ``deficit_q`` (525)
     - one cycle
     - +41.0 ps
     - +24.8 ps
     - none
   * - ``u_cpl.cycle_count`` to itself (9)
     - one cycle
     - +62.0 ps
     - +81.3 ps
     - none
   * - Completion ``stop_q`` to the TLB lookup and macro address (56)
     - one cycle less the macros' 50 ps clock lead
     - +79.5 ps
     - +50.4 ps
     - none
   * - ``mmu_rsp_data`` to ``u_tlb.rsp_pin_q`` (33)
     - 235 ps inside
     - +113.7 ps
     - +3.1 ps setup, -15.5 ps hold at FF
     - clock tree: the MMU input pin registers on a branch of their own,
       ahead of the mean (see below)
   * - TLB macro read, compare and select to ``u_tlb.lookup_*_q``
       (estimate: typical-only macro view)
     - one cycle, no reserve
     - +140.7 ps (``lookup_write_ok_q``)
     - +225.1 ps (``lookup_ppn_q``)
     - none
   * - ``sem_ready`` to ``u_cpl.sem_entry``; ``eng_chunk_ready`` to the
       chunker (179)
     - 498 ps and 600 ps inside
     - +135.7 ps, +96.5 ps
     - +12.3 ps, +40.6 ps
     - none

The layout is held to the placement target first: placed timing at SS, with
scan flip-flops, clock gates, on-chip variation and uncertainty, within 5% of
the period (50 ps) before the clock tree is built.

RTL changes of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade's RTL is revision B's with these changes. No stage is added, so
the Latency tables stand unchanged: 8 cycles from queue head to chunk
(bound 9) and 5 from last completion to semaphore (bound 8). The TLB read,
tag compare and hit select still share one cycle, and each arbiter still
picks in one.

MMU request port
   In revision B ``mmu_req_ready`` drives the load enable of the 61-bit
   request register, so the pin fans out to every bit within the 235 ps
   left inside. In the grade it drives only the request's valid register and
   its own pin register. The request fields load only while no request is
   offered. After a transfer the valid register falls for one cycle, in
   which the next request is loaded, so a request follows at the earliest
   two cycles after the last one. A miss entry still counts as sent one
   cycle after its handshake, from the pin register, and stays out of the
   selection until then. The Translation rules are otherwise unchanged: one
   request at a time, by round robin. Requests are for misses only, and at
   most eight are outstanding, so the rate of one every two cycles does not
   bind.

Lookup assertion
   The RTL assertion ``lookup_takes_one_cycle`` compared the lookup result
   with the grant two cycles before it, from the first edge on. Started from
   all ones before reset, the synchronized reset is still low at the first
   two edges and the comparison reads history from before the first edge,
   so it failed. In the grade it checks a result only after two sampled
   edges with the reset low.

Floorplan and layout of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die, the pins and the macro places are revision B's. The grade adds
spare-cell islands for later changes, and its scan chains are regrouped by
clock leaf once the tree is built, which removes most hold buffers between
chain neighbours on different leaves (KLADNO-CES floorplan).

The MMU inputs set the grade's tightest window. The input delay counts from
the clock of the register nearest the mean arrival (about 400 ps at SS and
260 ps at FF), and sign-off puts 5% of variation on that path and on the
capturing register's, with no common-path credit. At SS the data path may
then take 1000 - 765 - 35 (uncertainty) - 23 (setup) - 0.05 x (400 + 400) =
about 137 ps less the pin register's skew from the mean; at FF hold asks
8 (uncertainty) + 5 (hold) + 0.05 x (260 + 260) = about 39 ps plus that
skew. A delay cell is 2.3 to 2.5 times slower at SS than at FF, so a data
path that meets hold at FF takes about 90 to 100 ps at SS, and the window
closes once the pin register's skew costs both sides, as it did in revision
B at 1 GHz (run ``grade-r01``). The MMU input pin registers
(``u_tlb.rsp_pin_q``, ``rsp_pin_valid_q``, ``req_ready_pin_q`` and
``mmu_req_valid_q``) are therefore moved after the tree onto a branch of
their own, fed from the tree net that clocks them ahead of the mean where
the lead at FF, which widens the hold side, is worth most against the lead
at SS, which narrows the setup side. The lead at SS stays inside sign-off's
bound of 5% of the period (50 ps) for registers on port paths. Delay cells
placed after the layout's last repair then centre each pin's data path in
the window (KLADNO-CES floorplan, The 1 GHz grade).

Revision C
~~~~~~~~~~

Revision C is the 1 GHz grade with the read check of Translation, and it
keeps all of the grade's timing plan, port budgets and limits: ``clk`` at
1.000 ns in the ``func`` mode and 10 ns in ``shift``, the die, pin edges,
pin shapes and pin order, the margins, the port budgets and the path
classes above, and the clock tree with the MMU input pin registers on their
own branch. The read check lies on the path of the class "TLB macro read,
compare and select", which ends at the same result registers and keeps its
budget of one cycle; its slack after the change is given by the path class
report of revision C's layout (KLADNO-CES floorplan, Revision C in metal),
and like the grade's it rests on the macros' typical-only view.

Its RTL is the grade's with three changes: ``ces_pkg`` names fault code 4
(``FAULT_SRC_READ``); ``ces_tlb`` makes the read check beside the write
check and takes the fault code from the side bit of its fault registers;
and ``ces_cpl`` keeps bits 1 and 0 of each code in its fault queue, in which
codes 1 to 3 differ and code 4 reads zero, with bit 2 of the queue clear as
in revision B, and its port register sets bit 2 of ``flt_code`` for code 4
alone. The last change lets the fault port logic use the cells that the
change leaves without loads next to it, since no spare island stands there
(KLADNO-CES floorplan, Revision C in metal). No
stage is added, so the Latency tables stand (8 cycles from queue head to
chunk, bound 9, and 5 from last completion to semaphore, bound 8), issue is
still limited by the TLB to one chunk in two cycles against the
requirement of one in three, the TLB read, tag compare, hit select and both
permission checks share one cycle, and each arbiter still picks in one.

The layout of revision C is the signed-off layout of the grade, changed in
metal only: the new logic is made from the grade's spare cells, and only
their wiring and the changed nets are routed anew (KLADNO-CES floorplan,
Revision C in metal).

The compact derivative
----------------------

The compact derivative, ``kladno_ces_compact``, is revision C's function for
a chip floorplan that gives the block about 12% less area: the 1 GHz grade's
RTL with revision C's change, unchanged, at the requirements' 850 MHz. It is
laid out anew from RTL in a smaller outline.

- Function: revision C's, with its bench and its planted faults. The
  sizing parameter ``CHUNK_BUF_DEPTH`` stays 4: the area comes from the
  outline, not from the function. The fault queue keeps bit 2 of each
  code, which its RTL marks to keep (Revision C), so the layout holds those
  eight registers too.
- Clock and margins: release 1.0's. ``clk`` at 1.176 ns in the ``func``
  mode and 10 ns in ``shift``, the released 850 MHz constraint files
  unchanged, setup at SS, hold at SS, TT and FF, 5% on-chip variation,
  35 ps of setup and 8 ps of hold uncertainty, and release 1.0's port
  budgets (Timing plan). The MMU input window is release 1.0's: at SS the
  data path may take 1176 - 765 - 35 - 23 (setup) - 0.05 x (400 + 400) =
  about 313 ps less the pin register's skew from the mean, and hold at FF
  asks about 39 ps plus that skew, so the MMU pin registers need no clock
  branch of their own.
- Outline: a 1.5:1 rectangle, wider than tall, derived by the rule of
  release 1.0 (KLADNO-CES floorplan, Outline) at 60% starting utilisation
  of the synthesized cells, the spare cells and the macros, and written
  into the derivative's settings once derived. The die must not exceed
  43,850 um2, 12% below release 1.0's 49,831.5 um2.
- Macros: the 14 macros at full size. A core about 167 um tall no longer
  holds the two TLB macros (84 um each) stacked on the west edge with their
  halos, so they form a step (KLADNO-CES floorplan, Compact derivative).
- Pins: release 1.0's edges and order on every edge, spread over the
  shorter edges, on the same layers.
- Power: release 1.0's grid, with the macro grid's halo inside the rows'
  halo so that the core's straps reach the lowest rail above each macro
  (KLADNO-CES floorplan, Compact derivative, Power grid), and the IR drop
  budget of 3% per rail with the requirements' macro power.
- Scan, clock gates and thresholds as in release 1.0: chains of at most 300
  flip-flops, shift at 100 MHz, SLVT at most 35% of the standard cells.
- Cycle bounds: sustained issue at most 3.0 cycles a chunk, share error at
  most 5%, queue head to chunk at most 9 cycles and last completion to
  semaphore at most 8, as for revision C (Latency, Throughput).
- Spare cells: islands at the fault queue and port and at the TLB's tag
  compare besides the unit centres, with the kinds that revision C found
  missing (KLADNO-CES floorplan, Compact derivative).

The low-power derivative
------------------------

The low-power derivative, ``kladno_ces_lp``, is the compact derivative with
its power on the drawn workload brought at least 25% below the compact's
94.0 mW (run ``signoff-compact-7469017``), to at most 70.5 mW, as a drop-in
for the same slot of the chip floorplan. Power is measured as for the
compact derivative: the drawn workload (``+test=workload +seed=1``) over
the bench's throughput window, at
the typical corner, with the requirements' fixed macro estimates added
(Power), so that the two designs compare item by item.

- Function: revision C's, as released in the compact derivative, with its
  bench and its two planted faults. Cycle behaviour is unchanged: every
  macro is read and written in the same cycles as in the compact
  derivative, and its read data hold while its clock is stopped, so the
  bench figures are expected to stay the compact's (2.000 cycles a chunk,
  0.687% share error, 8 and 5 cycles).
- Clock, margins, port budgets, modes, scan, thresholds, outline, macros,
  pins and power grid: the compact derivative's (The compact derivative),
  with the released 850 MHz constraint files unchanged. The die, core and
  pin shapes are the compact derivative's final layout's.
- Power: of the compact's 94.0 mW, 43.0 mW are the fixed macro estimates
  and 36.6 mW the 16 macro clock pins, each of which the macros' abstract
  views charge 1.345 pJ at every clock edge whatever the enables (2.29 mW a
  pin at 850 MHz); the queue macros are enabled in 0.03 to 0.34% of cycles,
  the semaphore macros in 1.4%, the count macros' ports in 19% and 80%, the
  TLB macros in every cycle of the window. A gate in front of each macro
  clock pin removes the edges of the cycles that do not use the macro.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each macro's wrapper puts one clock gate (``ces_macro_clock_gate``, the
kit's ``ICGx8DC``) in front of each clock pin of its macro: 16 gates. A
macro clock pin is a 25 fF load, which the kit's ``ICGx1`` of the
per-engine and per-instance gates drives with about 357 ps of slew at SS,
beyond the macros' 227 ps limit; the ``ICGx8DC`` drives it with about
50 ps. A gate's enable is the macro's own chip
enable (or port enable) of the same cycle, which the macro also keeps on
its ``ce_in`` (``ren_in``, ``wen_in``) pin: the gate passes the next rising
edge exactly when the macro reads or writes at that edge.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Gate (in front of)
     - Enable
     - Meaning in the cycle
   * - ``u_dq.gen_queue[i].u_dq_ram.u_clock_gate`` (``u_macro.clk``), 8
     - ``queue_write[i] || queue_read``
     - ingress writes a descriptor of instance i, or the cursor loader
       reads instance i's next descriptor
   * - ``u_tlb.gen_ram[r].u_tlb_ram.u_clock_gate`` (``u_macro.clk``), 2
     - ``lookup_grant_any || state_q == STATE_READ || ram_write[r]``
     - a lookup is granted (both macros are read), a refill reads the set,
       or a clear, an invalidation or a refill writes macro r
   * - ``u_cpl.gen_sem[k].u_sem_ram.u_clock_gate`` (``u_macro.clk``), 2
     - ``sem_rec_valid || retire_go``
     - a transfer's semaphore record is written, or the oldest transfer's
       record is read as it retires
   * - ``u_cpl.gen_cnt[k].u_cnt_ram.u_read_gate`` (``u_macro.rclk``), 2
     - ``s0_valid && s0_inst[2] == k``
     - a completion of instances 4k to 4k+3 reads its count word
   * - ``u_cpl.gen_cnt[k].u_cnt_ram.u_write_gate`` (``u_macro.wclk``), 2
     - ``s1_valid && s1_inst[2] == k``
     - the cycle after, the new count word is written

- Read data: the RTL takes every macro read's data in the cycle after the
  read (the cursor loader, the TLB's tag compare and refill write, the count
  update with its bypass register, the semaphore record), so no function
  rests on read data holding past the next edge of ``clk``, through writes
  or at a stopped clock. While ``sem_valid`` is low the semaphore port's
  registers reload from the semaphore macros' read data and carry no
  meaning.
- Scan: each gate's test enable is ``scan_en``. In scan shift every gate
  passes every edge, as the ungated clock did; the macros are not on the
  chains and their contents are not tested by scan. In capture
  (``scan_en`` = 0) the functional enable, driven from scan flip-flops,
  decides, so the enables are tested by capture like any other logic.
- Reset: reset is synchronous. Each enable is a function of registers that
  reset clears (the write and read requests, the TLB's state, the
  completion stages' valid bits, the retirement handshake), so from the
  first clock edge in reset every enable is known: low, except the TLB's,
  which is high throughout reset, since the TLB's clear state writes the
  macros in every cycle of it. Before that first edge the gates may pass an
  unknown edge to a macro whose contents no function reads before writing
  them. The project's four-state reset check requires the 16 enables known
  from its third cycle on.
- Timing: each gate stands beside its macro's clock pin. Release 1.0 clocks
  each macro ahead of its registers (Timing plan); behind a gate the macro
  pin keeps that lead, and the gate's clock pin arrives earlier by the gate
  and the clock buffer behind it. The enable is timed at the gate: at SS
  it has the period less the gate's lead on the registers and its latch
  setup. Hold at every macro input is timed against the gated clock as
  before, at 50 ps.
- Checks: a gate held open, or a macro enable held high, changes only
  power, which no port shows. Each wrapper asserts that, out of reset and
  outside scan shift, every edge of a gated macro clock comes with the
  macro's enable (``macro_clock_on_access``, ``read_clock_on_read``,
  ``write_clock_on_write``), and each unit asserts that the enable at its
  wrapper is an access of that macro, from the signals that request it
  (``queue_enable_on_access``, ``tlb_enable_on_access``,
  ``sem_enable_on_access``, ``count_read_on_completion``,
  ``count_write_on_update``). The bench runs them; sign-off's planted
  faults hold one queue's gate open and one queue's enable high. An enable
  held high in the logic ahead of those requesting signals is not seen by
  them; its only sign is power.

Register gating
~~~~~~~~~~~~~~~

The compact derivative already gates its per-engine and per-instance state
(112 gates). Of its 12.6 mW in cells in run ``signoff-compact-7469017``,
flip-flops take 4.7 mW and the clock tree 2.9 mW. Further register gating
is decided from the flip-flop and tree power by unit of the compact's
sign-off (KLADNO-CES floorplan, Low-power derivative): a group is gated
where its saving is measurable against the cost of a gate and its enable's
timing.

The deep-queue derivative
-------------------------

The deep-queue derivative, ``kladno_ces_deep``, is the low-power
derivative's function (revision C with the 16 macro clock gates) for a GPU
whose host posts more work to an instance before it waits: each instance's
descriptor queue holds 256 transfers instead of 64. Everything else is the
low-power derivative's: clock, margins, port budgets, modes, scan, clock
gates, thresholds, the fixed macro
power estimates of the requirements (Power) and the power measurement.
The constraints are the released 850 MHz files with one change, generated
from them: the queue macro's name in their list of macros with a single
view, which get 10% of derate each way.

Depth
~~~~~

``ing_ready[i]`` is high only when one more descriptor for instance ``i``,
added to the descriptors already accepted and not yet written, still fits
in the 256-entry queue (Ingress). It falls when 256 descriptors of instance
``i`` are accepted and not retired and rises, as before, in the cycle after
a retirement makes room. The in-flight window (32 transfers of an instance
open or in flight, the tag being bits 4 to 0 of the slot), the outstanding
chunks, the latency bounds, ordering, faults and the macro clock gates are
unchanged: 256 is a multiple of 32, so a tag is still unique among the open
transfers of an instance.

Every count, compare and constant that held the depth is widened
(``deep/rtl.patch`` over the low-power derivative's sources):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Signal (unit)
     - Depth 64
     - Depth 256
     - Range held
   * - ``DQ_DEPTH`` (``ces_pkg``)
     - 64
     - 256
     - the depth
   * - ``SLOT_W`` (``ces_pkg``)
     - 6
     - 8
     - slot index (declared, not read)
   * - ``write_ptr_q``, ``read_ptr_q``, ``retire_ptr_q`` (``ces_dq``, each
       queue)
     - 7 bits
     - 9 bits
     - 8 bits of slot and a wrap bit
   * - ``open_count`` and its compare with ``TAG_WINDOW`` (``ces_dq``)
     - 7 bits, ``7'(32)``
     - 9 bits, ``9'(32)``
     - 0 to 32
   * - ``dq_used[i]`` (``ces_dq`` to ``ces_ingress``, ``kladno_ces``)
     - 7 bits
     - 9 bits
     - 0 to 256
   * - ``committed`` and the full compare (``ces_ingress``)
     - 8 bits, ``< 8'(64)``
     - 10 bits, ``< 10'(256)``
     - 0 to 258: used, plus a descriptor being written, plus one accepted
       under ``ing_ready``
   * - macro address ``addr`` (``ces_sram_dq``)
     - ``ptr[5:0]``
     - ``ptr[7:0]``
     - slot
   * - the transfer's tag ``load_tag_q`` (``ces_dq``)
     - ``read_ptr[4:0]``
     - unchanged
     - 0 to 31

The full compare is made at 10 bits: an 8-bit count compared with
``8'(256)`` would compare with 0. The queue unit asserts, out of reset,
that no queue ever holds more than ``DQ_DEPTH`` descriptors
(``queue_within_depth``). The completion unit's count of issued chunks
(``issued_q``) and the fault and semaphore queues do not depend on the
depth and keep their widths.

The queue macro and its model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each queue is one ``fakeram7_256x256`` macro (1RW, 256 words of 256 bits,
64 Kib, 33.25 x 84.0 um, from the kit's LEF and NLDM Liberty), behind the
same wrapper ``ces_sram_dq`` with its clock gate; the address grows to 8
bits. Its pins are 24 nm squares on M4 along its west edge: read data over
its lower 37 um, write data from 39.7 to 76.5 um, then address, write
enable, ``ce_in`` and ``clk`` at the top. The kit's model of this macro is
not used; ``rtl/models/fakeram7_256x256.sv`` is the project's behavioural
model with the pins of the LEF, beside the others, and holds its read data
while the macro is not read, as the other queue model does. The TLB,
semaphore and count macros are the low-power derivative's: 14 macros, 16
gated clock pins.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Instances
     - Holds
     - Address
   * - ``fakeram7_256x256`` (1RW)
     - 8
     - ``u_dq_ram[0..7]``
     - instance i's 256 descriptors
     - slot

The power estimate of the requirements for IR analysis is 9 mW a queue
macro (about 1 mW plus 2 mW for each 16 Kib, as their 3 and 5 mW at 16 and
32 Kib): the fixed estimates total 91 mW, against 43 mW in the low-power
derivative, 72 mW of it in the eight queue macros.

Limits
~~~~~~

The compact derivative's limits at 850 MHz (margins, port budgets, cell
ceiling, IR drop within 3% per rail, signals on M1 to M7, the bench goals)
with the die at most 71,000 um2: a 1.5:1 outline derived at the
requirements' 52% starting utilisation from the derivative's synthesized
netlist, about 69,400 um2 (KLADNO-CES floorplan, Deep-queue derivative).
Pins: release 1.0's edges and order on every edge, spread over the new
edges, held against the frozen design's final layout.

Bench and planted faults
~~~~~~~~~~~~~~~~~~~~~~~~

The bench is revision C's with the reference model's queue depth at 256
(``deep/tb.patch``). The full-queue test fills each queue to 256, checks
``ing_ready`` low with 256 unretired and the 257th and 258th descriptors
held, and takes each queue's pointers through a wrap. ``+test=deep_backlog``
fills every instance's queue to at least 200 and drains them at the drawn
weights on all eight engines: every transfer retires once and in order with
its semaphore, and the share error stays within 5% while all are
backlogged. The drawn workload and the other tests are unchanged, and the
bench figures are expected to stay the low-power derivative's (2.000
cycles a chunk, 0.687% share error, 8 and 5 cycles). Sign-off takes at
most twelve bench runs, and the derivative has thirteen tests: the bench
may name several tests in one run (``+test=pages,translation``), each
started from a reset of its own with the bench's state and random
sources restored, so that each test checks what it checks alone. Six planted faults
must each fail the bench: revision C's two read-check faults, the
low-power derivative's two power-only faults, the ingress count's full
compare left at 64, and a queue macro addressed by the pointers' low 6
bits.
