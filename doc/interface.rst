KLADNO-CES interface
====================

``kladno_ces`` has one clock, ``clk``, and every port is timed against its
rising edge. Every input is captured in a register at the pin, and every
output leaves from a register, except the ready inputs described under
Handshakes. Bit fields are given with the least significant bit first in each
table. Reserved fields are driven as zero by the block and ignored on input.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Clock, 850 MHz in functional mode (1 GHz in the 1 GHz grade and in
       revision C), 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low. Also resets the copy engines and the
       far end of the MMU port.
   * - ``scan_en``
     - in
     - 1
     - Scan enable. Held at 0 in functional mode.
   * - ``scan_in``
     - in
     - 64
     - Scan chain inputs, one a chain.
   * - ``scan_out``
     - out
     - 64
     - Scan chain outputs. Tied low in the RTL and connected by the
       implementation flow.
   * - ``ing_valid``
     - in
     - 1
     - A packet is offered on ``ing_data``.
   * - ``ing_priv``
     - in
     - 1
     - The packet is a configuration packet.
   * - ``ing_inst``
     - in
     - 3
     - Instance that the packet belongs to.
   * - ``ing_data``
     - in
     - 256
     - Descriptor or configuration packet.
   * - ``ing_ready``
     - out
     - 8
     - Per instance: a descriptor for that instance moves in this cycle.
   * - ``ing_cfg_ready``
     - out
     - 1
     - A configuration packet moves in this cycle.
   * - ``eng_chunk_valid``
     - out
     - 8
     - Per engine: a chunk is offered on that engine's slice of
       ``eng_chunk_data``.
   * - ``eng_chunk_data``
     - out
     - 1024
     - Engine ``e`` owns bits ``[128e+127:128e]``.
   * - ``eng_chunk_ready``
     - in
     - 8
     - Per engine: the engine takes the offered chunk in this cycle.
   * - ``eng_cpl_valid``
     - in
     - 8
     - Per engine: a completion is on that engine's slice of
       ``eng_cpl_data``.
   * - ``eng_cpl_data``
     - in
     - 128
     - Engine ``e`` owns bits ``[16e+15:16e]``.
   * - ``mmu_req_valid``
     - out
     - 1
     - A translation request is offered.
   * - ``mmu_req_data``
     - out
     - 64
     - Translation request.
   * - ``mmu_req_ready``
     - in
     - 1
     - The MMU takes the offered request in this cycle.
   * - ``mmu_rsp_valid``
     - in
     - 1
     - A translation response is present. It has no ready.
   * - ``mmu_rsp_data``
     - in
     - 64
     - Translation response.
   * - ``sem_valid``
     - out
     - 1
     - A semaphore write is offered.
   * - ``sem_inst``
     - out
     - 3
     - Instance whose transfer retired.
   * - ``sem_addr``
     - out
     - 48
     - Semaphore virtual address, as the descriptor gave it.
   * - ``sem_data``
     - out
     - 128
     - ``{timestamp[63:0], payload[63:0]}``.
   * - ``sem_ready``
     - in
     - 1
     - The memory hub takes the semaphore write in this cycle.
   * - ``flt_valid``
     - out
     - 1
     - A fault report is offered.
   * - ``flt_inst``
     - out
     - 3
     - Instance that faulted.
   * - ``flt_code``
     - out
     - 4
     - Fault code.
   * - ``flt_va``
     - out
     - 48
     - Virtual address whose translation faulted, or whose page may not be
       written (code 3) or may not be read (code 4).
   * - ``flt_halted``
     - out
     - 8
     - Per instance: the instance is halted by a fault and waits for a
       clear packet.
   * - ``flt_ready``
     - in
     - 1
     - The receiver takes the fault report in this cycle.

Handshakes
----------

A transfer on a valid/ready port happens in a cycle in which both valid and
ready are high at the rising edge that ends the cycle. Once an output's valid
is high, the block holds valid and data unchanged until the transfer happens,
in every case, including a fault of the chunk's instance and a change of its
configuration. Only ``rst_n`` withdraws an offered output.

``eng_chunk_ready``, ``mmu_req_ready``, ``sem_ready`` and ``flt_ready`` drive
the load enable of their own port register directly, so that a new word can
follow in the next cycle. In the 1 GHz grade and in revision C
``mmu_req_ready`` is the exception (see The 1 GHz grade below). Any pattern
of ready is allowed, including a permanently low one.

``ing_ready`` and ``ing_cfg_ready`` are registered outputs. A descriptor
(``ing_priv`` low) moves when ``ing_valid`` and ``ing_ready[ing_inst]`` are
both high. A configuration packet (``ing_priv`` high) moves when
``ing_valid`` and ``ing_cfg_ready`` are both high, independent of
``ing_ready``. A packet offered while its ready is low does not move, and the
host may change or withdraw it.

Each instance's queue holds 64 descriptors (256 in the deep-queue
derivative). A descriptor keeps its place from the cycle it moves until the
cycle after its transfer retires, when its semaphore record is read. A flush
frees no place.
``ing_ready[i]`` is high only if one more descriptor of instance ``i`` fits
in the queue beside those that have moved and not retired, and it is low
whenever the queue is full, so that the queue never holds more than its
depth. Since it is registered and counts a descriptor that could move in
its own cycle, it can also be low for single cycles while one place is
left. It is high again at the latest two cycles after a retirement makes
room. With nothing retiring and a descriptor offered in every cycle,
exactly depth descriptors of an instance move and the next one waits.

``eng_cpl_valid`` and ``mmu_rsp_valid`` have no ready. The block reserves
room for every completion and response before it issues the chunk or request
that it answers, so it takes one in every cycle.

Descriptor
----------

A packet with ``ing_priv`` low is a descriptor: one transfer of ``length``
bytes from ``src_va`` to ``dst_va`` of instance ``ing_inst``, followed by one
semaphore write.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``[47:0]``
     - ``src_va``
     - Source virtual address, any byte alignment.
   * - ``[95:48]``
     - ``dst_va``
     - Destination virtual address, any byte alignment.
   * - ``[127:96]``
     - ``length``
     - Bytes to copy. A length of 0 copies nothing, and the transfer retires
       with its semaphore write in queue order.
   * - ``[175:128]``
     - ``sem_addr``
     - Semaphore address, sent on ``sem_addr``.
   * - ``[239:176]``
     - ``sem_payload``
     - Sent on ``sem_data[63:0]``.
   * - ``[255:240]``
     - reserved
     - Ignored.

Neither range may wrap past the top of the 48-bit address space. The block
does not check overlap between source and destination, and a chunk that is
copied twice after a fault clear (see Faults) must give the same result.

Configuration packet
--------------------

A packet with ``ing_priv`` high configures instance ``ing_inst``. Each write
bit selects what the packet changes. A packet with no write bit set changes
nothing.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``[7:0]``
     - ``engine_mask``
     - Bit ``e`` allows the instance's transfers on engine ``e``. Written
       with ``write_sched``.
   * - ``[11:8]``
     - ``weight``
     - Deficit round robin weight, 0 to 15. The quantum is weight x 64 KiB.
       Weight 0 stops the instance from being picked. Written with
       ``write_sched``.
   * - ``[14:12]``
     - ``chunk_code``
     - Chunk size, 4 KiB shifted left by the code: 0 is 4 KiB, 4 is 64 KiB,
       and 5 to 7 also give 64 KiB. Written with ``write_sched``.
   * - ``[15]``
     - reserved
     -
   * - ``[63:16]``
     - ``pt_base``
     - Page-table base, physical. Bits ``[20:0]`` are ignored. Written with
       ``write_base``.
   * - ``[251:64]``
     - reserved
     -
   * - ``[252]``
     - ``write_sched``
     - Write ``engine_mask``, ``weight`` and ``chunk_code``.
   * - ``[253]``
     - ``write_base``
     - Write ``pt_base`` and flush the instance (see Page-table base
       change).
   * - ``[254]``
     - ``clear_fault``
     - Clear the instance's fault and resume it (see Faults).
   * - ``[255]``
     - reserved
     -

After reset every instance has mask 0, weight 0, chunk code 4 and base 0, so
nothing issues until the instance is configured. A zero-length transfer
retires without configuration. Scheduling fields take
effect for the next pick and the next piece. A piece already handed out keeps
the chunk size that it was cut with.

Chunk
-----

``eng_chunk_data`` carries one chunk a engine: a copy of ``len_m1 + 1``
bytes (1 to 65,536) that lies inside one 2 MiB page on each side.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``[47:0]``
     - ``src_pa``
     - Source physical address.
   * - ``[95:48]``
     - ``dst_pa``
     - Destination physical address.
   * - ``[111:96]``
     - ``len_m1``
     - Bytes less one.
   * - ``[116:112]``
     - ``tag``
     - Transfer tag inside the instance.
   * - ``[119:117]``
     - ``inst``
     - Instance.
   * - ``[127:120]``
     - reserved
     - Zero.

Completion
----------

The engine returns one completion for every chunk that it took, in any order
and after any delay. ``eng_cpl_data`` bits ``[7:0]`` echo the chunk's bits
``[119:112]``, and bits ``[15:8]`` are ignored. A completion is counted
against the transfer that the tag names. Each engine returns the completion
of a chunk that it took, on its own port. At most eight chunks are
outstanding on one engine.

MMU request and response
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``[26:0]``
     - ``vpn``
     - Virtual page number, VA bits ``[47:21]``.
   * - ``[53:27]``
     - ``pt_base_page``
     - The instance's page-table base, bits ``[47:21]``.
   * - ``[56:54]``
     - ``inst``
     - Instance.
   * - ``[59:57]``
     - ``miss_id``
     - Request number, echoed in the response.
   * - ``[63:60]``
     - reserved
     - Zero.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``[26:0]``
     - ``ppn``
     - Physical page number, PA bits ``[47:21]``.
   * - ``[27]``
     - ``read_ok``
     - The page may be read. Stored in the TLB, and checked for source
       pages in revision C.
   * - ``[28]``
     - ``write_ok``
     - The page may be written. Stored in the TLB, and checked for
       destination pages in revisions B and C.
   * - ``[29]``
     - ``fault``
     - No translation. The other fields are ignored.
   * - ``[32:30]``
     - ``miss_id``
     - The request's ``miss_id``.
   * - ``[63:33]``
     - reserved
     - Ignored.

At most eight requests are outstanding, one for each ``miss_id``. Responses
may return in any order. A request is outstanding from the cycle after it
moves until its response. A response whose ``miss_id`` has no outstanding
request is ignored.

Semaphore write and fault report
--------------------------------

When a transfer retires, the block offers ``sem_inst``, ``sem_addr`` from the
descriptor, and ``sem_data`` with the descriptor's payload in bits
``[63:0]`` and, in bits ``[127:64]``, the cycle count, 0 in the second cycle
after the one in which ``rst_n`` is first sampled high, of the cycle at whose
end the record enters the port register. While ``sem_valid`` is low,
``sem_inst``, ``sem_addr`` and ``sem_data`` carry no meaning. Semaphore
writes of one instance leave in queue order. Writes of different instances
may leave in any order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``flt_code``
     - Fault
   * - 1
     - The source page of a chunk has no translation. ``flt_va`` is the
       source address of the chunk.
   * - 2
     - The destination page of a chunk has no translation. ``flt_va`` is the
       destination address of the chunk.
   * - 3
     - Revisions B and C only. The destination page of a chunk is translated
       with ``write_ok`` clear, so it may not be written. ``flt_va`` is the
       destination address of the chunk. In revision A this code is never
       reported, and such a chunk issues.
   * - 4
     - Revision C only. The source page of a chunk is translated with
       ``read_ok`` clear, so it may not be read. ``flt_va`` is the source
       address of the chunk. Before revision C (revisions A and B and the
       1 GHz grade) this code is never reported, and such a chunk issues.

One report is made when an instance halts. Further faults of the same
instance before its clear are not reported. ``flt_halted[i]`` is high from
the cycle in which the report is first offered, or earlier, until the instance
resumes after its clear packet.

Faults
------

A translation fault halts its own instance and no other. In revision B a
chunk whose destination page is translated with ``write_ok`` clear halts its
instance in the same way (code 3), whether the translation was in the TLB or
has just been returned by the MMU. No such chunk is offered at an engine
port. Other chunks of the instance on writable pages may still be offered
until ``flt_halted`` rises, and every unretired transfer is copied again
after the clear. A source page with
``write_ok`` clear is no fault. ``read_ok`` is not checked in revisions A
and B or in the 1 GHz grade.

In revision C a chunk whose source page is translated with ``read_ok``
clear (a read denial) halts its instance in the same way (code 4), whether
the translation was in the TLB or has just been returned by the MMU. No
such chunk is offered at an engine port. Other chunks of the instance whose
pages allow them may still be offered until ``flt_halted`` rises, and every
unretired transfer is copied again after the clear. Revision C keeps
revision B's write check unchanged. A destination page with
``read_ok`` clear is no fault, and a source page with ``write_ok`` clear is
still no fault. Where one chunk has both a read-denied source and a
write-denied or untranslated destination, one report is made (see Ordering
where requests meet).

In every revision, from the cycle ``flt_halted`` is set:

- no new chunk of the instance enters an engine port register, and a chunk
  already offered there stays offered until the engine takes it;
- chunks of the instance that have not reached a port register are dropped,
  without holding chunks of other instances;
- descriptors for the instance are still accepted until its queue is full;
- no transfer of the instance retires, and semaphore writes of transfers
  that retired before still leave.

A configuration packet with ``clear_fault`` set resumes the instance once
every chunk of it that was offered at a port has completed and its fault
report has been taken on the fault port. The instance's translations are then
invalidated, and copying starts again from the start of its oldest transfer
that has not retired. Every such transfer is copied again in full before its
semaphore write, including a transfer whose chunks had all completed before
the fault. Because the translations are invalidated, a page that the host
made writable, or in revision C readable, before the clear is translated
afresh by the MMU. ``clear_fault`` on an instance that is not halted has no
effect.

Page-table base change
----------------------

A configuration packet with ``write_base`` set stores the new base at once
and flushes the instance: it stops as after a fault but without a report and
without ``flt_halted``, waits until its issued chunks have completed, drops
the responses to its outstanding requests, invalidates its translations, and
starts again from its oldest transfer that has not retired, which is copied
again in full as after a clear. A chunk first
offered at a port five or more cycles after the cycle in which the packet
moved is translated through the new base. Chunks offered before then stay
offered until taken.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A descriptor write and a head read of the same queue in one cycle.
     - The write is done. The read is repeated in the next cycle in which
       that queue has no write.
   * - A TLB refill and a lookup of the same set.
     - The lookup waits while the refill reads and writes the set, then sees
       the new entry.
   * - Two engines pick the same instance in one cycle.
     - One piece is handed out a cycle. The engine that gets it is chosen by
       round robin over engines. The other engine picks again.
   * - Completions of one transfer from several engines in one cycle.
     - Each is counted once. The order in which they are counted is free.
   * - A completion and a new chunk of one transfer in one cycle.
     - Both are counted. The transfer retires only after its last chunk has
       been cut and every chunk has completed.
   * - A configuration packet for an instance with chunks in flight.
     - Scheduling fields apply to later picks and pieces, and chunks in
       flight are unchanged. ``write_base`` flushes the instance as above.
   * - A clear packet and a descriptor for the same instance.
     - Each takes effect in the order received. The descriptor is queued
       behind the unretired transfers and copied after them.
   * - Two faults of one instance.
     - The first one is reported. The instance resumes from its oldest
       unretired transfer, whichever faulted first. In revision B, where an
       MMU fault response and a write fault of the same instance are found in
       one cycle, the MMU's fault is reported.
   * - In revision B, an MMU fault response for one instance and a write
       fault of another in one cycle.
     - The MMU's fault is reported and its instance halts. The write fault
       is dropped, and the chunk's destination is translated again: if it is
       still read-only the instance faults then with code 3, if the page has
       been made writable meanwhile the chunk issues, and if the instance
       has stopped for another reason the chunk is dropped. No chunk is
       offered to a page that its translation marks read-only.
   * - A fault of an instance and a ``write_base`` packet for it in one
       cycle.
     - The fault wins: the instance halts and reports, the new base is
       stored, and it is used from the clear on.
   * - A configuration packet with both ``clear_fault`` and ``write_base``
       for a halted instance.
     - The clear acts, and the new base is stored and used from the resume.
   * - In revision C, a chunk whose source page is translated in the TLB
       with ``read_ok`` clear, and whose destination page is translated with
       ``write_ok`` clear or has no translation.
     - One report: code 4, with the chunk's source address. The source
       lookup is made first and its result comes first, so the read denial
       halts the instance. The destination's write denial or miss is found
       later, when the instance is already stopped, and makes no report.
       A miss entry taken by the destination is dropped: if its request has
       already entered the MMU port register it stays offered until taken,
       and its response is discarded. Where an MMU fault response takes the
       cycle of the read denial, see the rows below.
   * - In revision C, a chunk whose source page misses in the TLB and is
       returned by the MMU with ``read_ok`` clear, and whose destination
       page is translated in the TLB with ``write_ok`` clear.
     - One report, which one is free. If the destination lookup is granted
       in the cycle after the source's first lookup, its write denial is
       found while the source's miss is outstanding: code 3, with the
       destination address, and the source's request is dropped (see the
       row on requests in flight). If that cycle goes to another chunker's
       destination lookup, a refill or an invalidation, the destination is
       looked up only after the source has been refilled and looked up
       again, and that source lookup is denied first: code 4, with the
       source address.
   * - In revision C, a chunk whose source page misses in the TLB and is
       returned by the MMU with ``read_ok`` clear, and whose destination
       page has no translation.
     - Code 4, with the source address, after the refill and the repeated
       source lookup. While the source's request is outstanding the chunker's
       one miss entry is in use, so a destination lookup made then sends no
       request, and the destination's next lookup is answered after the
       repeated source lookup. No code 2 is reported for the chunk.
   * - In revision C, an MMU fault response and a read denial of the same
       instance in one cycle.
     - The MMU's fault is reported (code 1 or 2, with its address) and the
       instance halts. The read denial makes no report, and its chunk is
       dropped when the instance stops.
   * - In revision C, an MMU fault response for one instance and a read
       denial of another in one cycle.
     - The MMU's fault is reported and its instance halts. The read denial
       is dropped and makes no report, and the chunk's translation goes on.
       A destination lookup of the chunk that was already granted is
       answered first: a write denial then reports code 3, and a miss is
       sent to the MMU and reports code 2 if the page has no translation.
       The source is then looked up again. If its way is still in the TLB,
       the instance faults with code 4. If a refill has replaced the way
       meanwhile, the source misses and is translated afresh, and the chunk
       issues if the MMU now returns ``read_ok`` set. If the instance has
       stopped for another reason, the chunk is dropped. No chunk is offered
       from a page that its translation marks unreadable.
   * - In revision C, a read denial of an instance and a ``clear_fault``
       packet for it in one cycle, the cycle in which the packet acts on the
       instance (the second after the cycle in which it moved).
     - If the instance is running, the denial halts it and reports code 4,
       and the clear has no effect, because the instance was not halted when
       the clear acted: a further clear packet is needed to resume it. If
       the instance is already halted by an earlier fault (the denial is the
       answer to a lookup made before it stopped), the denial makes no
       report and the clear resumes the instance as usual. If the instance
       is flushing after a base change, the denial makes no report and the
       clear has no effect.
   * - In revision C, a read denial of an instance while it drains after its
       clear.
     - No report: the instance is stopped. Only a lookup made before the
       instance stopped can be denied then, since a stopped instance makes
       no lookups, and its chunk is dropped. The clear goes on as usual.
       After the drain the instance's translations are invalidated and its
       oldest unretired transfer is copied again: a source page that the
       host has made readable meanwhile is translated afresh and its chunks
       issue, and a page still unreadable faults again with code 4, which is
       reported.
   * - In revision C, a read denial of an instance and a ``write_base``
       packet for it in one cycle, the cycle in which the packet acts on
       the instance (the second after the cycle in which it moved).
     - As for any fault, the fault wins: the instance halts and reports
       code 4, the new base is stored, and it is used from the clear on. If
       the instance is already stopped, halted or flushing, the denial makes
       no report and the packet acts as it does in any other cycle.
   * - In revision C, a read denial of an instance while a flush of it
       drains after a ``write_base`` packet.
     - No report, and ``flt_halted`` does not change: the instance is stopped,
       and the chunk is dropped. As after a clear, only a lookup made before
       the instance stopped can be denied then. After the flush the
       transfer is copied again from its start, and its source page is
       translated afresh through the new base: the chunk issues if the page
       is now readable, and the instance faults with code 4 if it is not.
   * - Requests and lookups of an instance in flight when it stops, at a
       fault or at a base change, and while it stays stopped through its
       clear or flush.
     - A base change stops a running instance from the third cycle after
       the cycle in which its packet moved. An outstanding MMU request of
       the instance is marked dropped in the first cycle in which the
       instance is stopped. A request that has not entered the MMU port
       register by the end of that cycle is never sent, a request already
       offered stays offered until the MMU takes it, and the response to a
       sent request is discarded when it comes, also after the instance has
       resumed: it refills nothing and reports nothing. A response taken for
       a refill before the stop is still written, and the invalidation that
       follows the clear or the flush removes it. A lookup in flight is
       answered two cycles after its grant as usual, in a cycle in which the
       instance is stopped: a hit is ignored, and a denial makes no report.
       A miss has taken the chunker's miss entry by then, if the entry was
       free, and the entry is marked dropped in the cycle of the answer: its
       request is sent only if it enters the MMU port register at the end of
       that cycle, and its response is then discarded.
   * - A completion or an MMU response at the pins during reset.
     - Ignored.

Reset
-----

``rst_n`` is sampled at the east edge and reaches the logic two cycles later.
For ``rst_n`` low from cycle t to cycle u-1, the logic is in reset from t+2
to u+1. In those cycles ``ing_ready`` and ``ing_cfg_ready`` are 0 and
completions and responses at the pins are ignored. Every valid output is 0
from t+3 to u+2. ``ing_ready`` and ``ing_cfg_ready`` rise at the second
rising edge after the first edge at which ``rst_n`` is sampled high, so a
packet offered in the first cycle after reset does not move until its ready
rises. After
reset the TLB clears both macros, which takes 256 cycles. Descriptors and
configuration packets are accepted during the clear, and the first lookup
waits for its end. Nothing issued before a reset is answered after it.

The 1 GHz grade
---------------

The 1 GHz grade has the ports, protocols, ordering and fault behaviour of
revision B, with ``clk`` at 1.000 ns in functional mode and the same pin
edges and pin order. One handshake differs: ``mmu_req_ready`` drives only
the register of ``mmu_req_valid`` and a register of its own, not the
request's fields, because the MMU fabric leaves the block 235 ps of the
cycle. After each request transfer ``mmu_req_valid`` is low for at least one
cycle, and the next waiting request is offered in the cycle after that, two
cycles after the last one. Requests are sent one at a time, by round robin,
as in revision B. A refill takes two cycles for each response, so a burst of
misses is not slowed below the rate at which the TLB takes its responses.

The revisions at the ports:

- Revision A: 850 MHz, fault codes 1 and 2.
- Revision B: revision A's ports and handshakes, with fault code 3.
- The 1 GHz grade: revision B at 1 GHz, with the ``mmu_req_ready``
  handshake above.
- Revision C: the 1 GHz grade's ports, clock, pin order, protocols and
  handshakes, including the ``mmu_req_ready`` handshake above, with fault
  code 4 (see Faults).
