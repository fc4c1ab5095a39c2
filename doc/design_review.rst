KLADNO-CES design review
========================

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below was shown with
a failing case and the plan was fixed. A second set of cases, found by reading
the plan against the requirements, was taken in the same way (SR rows). The
test or run in the fifth column covers each row, and the last column gives
its result with the run that produced it, recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 24 18 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - Instance A (weight 1) and B (weight 8) share engine 0. A's 192 KiB
       transfer issues its first chunk, which completes while the other two
       wait for A's deficit. The transfer is A's oldest and retires with
       128 KiB uncopied.
     - serious
     - A transfer retires only once its last piece has been cut, every cut
       chunk has completed and its instance runs (Completion and retirement).
     - Bench ``+test=completion``, case DR-1.
     - Pass, run bench-df1da25.
   * - DR-2
     - Weights 8,1,...,1 with completions 100 cycles after issue. A
       per-instance credit of 16 chunks holds A to 0.16 chunk a cycle
       against the 0.27 its share needs.
     - serious
     - The credit is the deficit of each engine and instance. Eight chunks
       outstanding a engine, sized from the engines' 64-cycle completion
       latency, and an eight-entry completion queue a engine.
     - Bench ``+test=aligned`` at 64 and 100 cycles of completion latency;
       ``+test=workload +seed=1`` with latencies drawn from 64 to 100.
     - Pass: 2.000 cycles a chunk and 0.000% share error at both latencies,
       run bench-df1da25; 2.000 and 0.687% in the drawn workload, run
       bench-5e9159c.
   * - DR-3
     - A 2,000-cycle window covers 3.5 rounds an engine, so a correct design
       shows about 15% share error.
     - serious
     - Share is measured over whole rounds, at least 40 an engine, with a
       quantum of weight x 64 KiB.
     - Bench workload runs print the rounds counted; a run at 4 KiB chunks.
     - Pass: 40 rounds counted; 0.059% at 4 KiB chunks, run bench-df1da25;
       40 rounds an engine in the drawn workload, run bench-5e9159c.
   * - DR-4
     - Three chunks of one transfer complete on engines 0 to 2 in one cycle.
       The second read of the count sees the value before the first write,
       so the count never reaches zero.
     - serious
     - A read of the word written in the same cycle takes the written value.
     - Bench ``+test=completion``, case DR-4; count pipeline model.
     - Pass, run bench-df1da25.
   * - DR-5
     - TLB valid bits are never cleared. Stale words hit after power-up,
       after a base change, and after a write-permission fault is cleared.
     - serious
     - The TLB clears every word after reset, and invalidates the instance's
       32 sets after a clear or a base change. Responses to misses from
       before a base change are dropped.
     - Gate-level runs from random and all-ones starts; bench
       ``+test=translation`` base change mid-traffic.
     - Pass: bench run bench-df1da25; gate-level runs of the synthesized and final netlists from three random starts and all ones, run signoff-b1eb6e7.
   * - DR-6
     - Chunk 4 of 8 faults after chunk 5 was cut. The count reaches zero and
       the transfer retires with half its bytes. A back-pressured buffer
       holds the faulting instance's chunks in front of another's.
     - serious
     - A stopped instance's chunks are removed where they stand, nothing of
       it retires, and it rewinds to its oldest unretired transfer after a
       clear. Only ``clear_fault`` clears a fault.
     - Bench ``+test=faults``, across four engines with engine 0
       back-pressured.
     - Pass, run bench-df1da25.
   * - DR-7
     - A two-cycle reset in mid-traffic. An old chunk completes into a reused
       tag, an old MMU response is taken for another instance, and the
       completion queue overflows.
     - serious
     - ``rst_n`` also resets the engines and the MMU's far end, so nothing
       issued before a reset is answered after it.
     - Bench ``+test=reset``.
     - Pass, run bench-df1da25.
   * - DR-8
     - Engine 7's chunker reads an instance's cursor, cuts and writes it back
       in one cycle across about 230 um: 1,405 ps against 1,176.
     - serious
     - The cursor advances by a fixed step locally and hands out pieces; the
       piece crosses on a registered piece bus; chunkers cut at pages.
     - Placed timing at SS; bench ``+test=pages`` with one instance on all
       eight engines.
     - Pass: bench 8 cycles after the destination-first lookup fix, run bench-df1da25; routed setup at SS +31.5 ps, run signoff-b1eb6e7.
   * - DR-9
     - With ``eng_chunk_ready`` registered at the pin, the port register
       chooses its next value before it knows whether the current one was
       taken, so a chunk is sent twice or lost.
     - serious
     - Each ready input drives its own port register's load enable.
     - Bench ``+test=backpressure``; sign-off port timing of the ready
       inputs.
     - Pass: bench run bench-df1da25; port timing and port skew, run signoff-b1eb6e7.
   * - DR-10
     - A queue holds 63, and a ready computed before the accepted packet is
       visible lets a 65th descriptor in.
     - minor
     - Ready counts the descriptors still in the ingress pipeline.
     - Bench ``+test=reset``, full-queue stream.
     - Pass, run bench-df1da25.
   * - DR-11
     - The destination way's write permission has no load before the ECO, so
       synthesis removes it.
     - minor
     - The result register ``lookup_write_ok_q`` and its select are kept in
       synthesis, with a written reason.
     - Netlist query after synthesis.
     - Pass: the floorplan step removed it as unloaded until its hook held it; in every netlist of run signoff-b1eb6e7, checked in CI.
   * - DR-12
     - The TLB macros cover 168 of 180 um of the west edge and block M4, the
       pin layer. Eight 34 um slices and the TLB column exceed 270 um.
     - minor
     - MMU pins on a layer above the macros' blockage; engine slices of
       about 30 um.
     - Floorplan check in CI; first global route.
     - Pass: floorplan check in CI; MMU pins on M6 in the gap between the TLB macros, routed with no violation, run signoff-b1eb6e7.
   * - DR-13
     - The macros have 2,824 inputs with a 50 ps hold, and the clock offset
       that meets it costs 45 to 57 ps at SS on every path into a macro.
     - minor
     - Register-file write masks tied high (2,696 inputs); the offset is
       budgeted on paths into the macros.
     - Hold buffers counted at each layout; SS paths into macro inputs.
     - Pass: macros clocked 30.8 ps ahead at SS and 15.2 ps at FF, 1,356 hold buffers, none at macro inputs, hold slack +4.4 ps at FF, run signoff-b1eb6e7.
   * - SR-1
     - The last chunk is cut on a fast engine while an earlier chunk of the
       same transfer waits for a translation or for engine ready. Counting at
       issue lets the transfer retire before that chunk is copied.
     - serious
     - Chunks are counted when cut, from the piece grant, so the count
       cannot reach zero while any chunk waits.
     - Bench ``+test=completion``, second-review case 1.
     - Pass, run bench-df1da25.
   * - SR-2
     - A fault rewinds to the faulted chunk, skipping an earlier chunk that
       was dropped from a back-pressured buffer.
     - serious
     - The instance rewinds to the start of its oldest unretired transfer.
     - Bench ``+test=faults``, second-review case 2.
     - Pass, run bench-df1da25.
   * - SR-3
     - A single-piece transfer faults after the next transfer has opened and
       freed the first one's queue slot, so the first cannot be resumed.
     - serious
     - A descriptor keeps its queue slot until its transfer retires. The
       rewind rereads every unretired transfer with its own tag.
     - Bench ``+test=faults``, second-review case 3.
     - Pass, run bench-df1da25.
   * - SR-4
     - After a base change, chunks translated through the old table wait in
       a stalled engine's buffer and issue later; a chunk waiting on a
       dropped miss is never translated.
     - serious
     - A base change flushes the instance like a fault without a report:
       unissued chunks dropped, drain, invalidate, rewind.
     - Bench ``+test=translation``, second-review case 4.
     - Pass, run bench-df1da25.
   * - SR-5
     - Configuration packets are said to be always accepted, but a clear
       packet waits behind a full queue's ready, and one offered in reset is
       lost.
     - serious
     - A registered ``ing_cfg_ready``, low in reset and independent of queue
       space, moves configuration packets.
     - Bench ``+test=reset``, second-review case 5.
     - Pass, run bench-df1da25.
   * - SR-6
     - A fault halt conflicts with a chunk already offered at a port.
     - minor
     - A chunk counts as issued once offered and stays offered until taken.
       Only chunks behind the port register are dropped.
     - Bench ``+test=faults``, second-review case 6.
     - Pass, run bench-df1da25.

Closure of the frozen design
----------------------------

After the first sign-off of the frozen design, a reading of the project
against the requirements found the cases below (CR rows). Each has its test,
run or document change.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 24 18 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - CR-1
     - The sustained workload measured page-aligned 1 MiB transfers of whole
       64 KiB chunks at weights 8 and 1 with a fixed latency, so every round
       issued exactly ``weight`` chunks of each instance and the share error
       was 0.000% by construction.
     - serious
     - ``+test=workload +seed=1`` draws lengths, offsets across pages,
       chunk codes, weights and latencies (64 to 100 cycles) from a printed
       seed, with the TLB warm, follows each engine's deficits and measures
       over whole rounds; back-pressure follows the window. The aligned case
       stays as ``+test=aligned``.
     - Bench ``+test=workload +seed=1``; sign-off figures
       ``bench_cycles_per_chunk`` and ``bench_share_error_pct``.
     - Pass: 2.000 cycles a chunk, 0.687% share error, run bench-5e9159c.
   * - CR-2
     - The handed-over SDC sourced a file of the sign-off installation, so it
       could not be read on another machine, and its port delays were stated
       against an arrival that only the database knows.
     - serious
     - A plain SDC of each mode and corner is written from the final
       database with the port delays as numbers against ``clk``; the
       integration notes give every budget as a number.
     - ``make views-check`` and ``make views-check-bad``.
     - Pass: every slack within 1.1 ps of sign-off's on the layout of
       signoff-b1eb6e7, within 1.7 ps on the ECO's views of
       signoff-eco-47c1ffa; each bad case fails.
   * - CR-3
     - The SLVT share and the cell count came from the synthesized netlist,
       while repair, hold buffers and the clock tree add about 8,000 cells.
     - moderate
     - ``make figures`` reports cell count, utilisation and SLVT share of
       the final routed netlist, by origin.
     - ``make figures`` on each final layout.
     - 4.1% SLVT, 61,198 cells, 55.9% utilisation, layout-eba1357.
   * - CR-4
     - The floorplan note derived an outline that was not the frozen one.
     - minor
     - The note derives the frozen outline from the netlist of ``1bbee64``
       that produced it, and gives the final utilisation beside the start.
     - Floorplan step of ``1bbee64`` rebuilt from a clean clone.
     - Fixed: 7,691.3 um2 of cells derive 268.110 x 178.740 um exactly.
   * - CR-5
     - Five mutants survived the bench.
     - moderate
     - A test for each, or the reason no port can show it.
     - Sign-off mutants; bench of revision B.
     - Two caught by new cases (28/30 and 19/20); three that no port can
       show are explained in run mutants-3569526, and the refill's write
       permission is caught by the bench of revision B.
   * - CR-6
     - Hold at FF signed off at 4.4 ps while the flow repaired to 6 ps.
     - moderate
     - The flow's endpoint slack is compared with sign-off's; the repair
       margin is 10 ps.
     - ``make slack-correlation``; run layout-eba1357.
     - Hold at FF 8.3 ps at sign-off, flow up to 2.9 ps above it.
   * - CR-7
     - The release bars had not been run, and the run table had empty
       fields.
     - moderate
     - ``signoff run ... --release`` on the frozen design, after the
       recorded run; every empty field of ``runs/runs.csv`` says "not
       measured".
     - Release run of the frozen design.
     - SIGNOFF PASS at ``--release``, 29 passed, record compared, run
       signoff-744edb4.
   * - CR-8
     - The layout picture showed the clock tree over a core that looked
       empty.
     - minor
     - A second picture of the placed cells coloured by unit, described in
       the floorplan note.
     - ``make runs/kladno_ces_units.png``.
     - Done, layout-eba1357.
   * - CR-9
     - The plan placed spare cells near the TLB result logic and the
       chunkers for the late change. The frozen layout has none, and no
       document said so.
     - minor
     - None for release 1.0: revision B was taken by placing new cells in
       the routed layout, which the change allowed (197 instances changed,
       under the 2% bound). The 1 GHz grade carries spare-cell islands
       (KLADNO-CES floorplan, Spare cells).
     - Reading of the frozen layout; ECO record of revision B.
     - Departure recorded; revision B signed off without spares, run
       signoff-eco-47c1ffa.

Revision B
----------

The write-permission change (revision B of the specification) was reviewed
before its patch by a reviewer who had no part in it and read the
requirements, the specification and the revision. Six cases were worked
through it: a piece cut into two chunks across a page boundary with only the
second destination page read-only; a read-only destination found while
another chunk of the transfer is offered at a port; one physical page
read-only for one instance and writable for another; the clear after the
page table is fixed; a write fault and an MMU fault in one cycle; reset in
mid-fault. All six hold in the revision as fixed, with the findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 24 18 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - ER-1
     - The revision kept the code 3 fault's instance and address nowhere.
       The request register is overwritten by the next grant, and the miss
       entry does not load while busy: a source miss followed by a denied
       destination of the same chunk would report code 1 with the source
       address.
     - moderate
     - The fault registers load the request register of the lookup being
       read in every cycle without an MMU fault, so the result cycle finds
       the denied lookup's instance and address there (Translation).
     - Bench of revision B, ``+test=faults``, case of a source miss with a
       read-only destination.
     - Pass, run signoff-eco-47c1ffa.
   * - ER-2
     - An MMU fault of one instance and a write fault of another in one
       cycle were said to both be reported within a few cycles, but the
       write fault is dropped and found again only by the repeated lookup,
       after an invalidation or a refill that may change the outcome.
     - minor
     - The interface states the real outcome: the MMU's fault is reported,
       and the chunk's destination is translated again under the ordinary
       rules. No chunk reaches a page that its translation marks read-only.
     - Bench of revision B, ``+test=faults`` (MMU and write faults swept
       across each other) and the random runs with read-only pages.
     - Pass, run signoff-eco-47c1ffa.
   * - ER-3
     - A fault and a base change of the same instance in one cycle had no
       stated outcome, and code 3 makes the meeting common.
     - minor
     - The fault wins: the instance halts and reports, and the new base is
       stored and used from the clear on (interface, ordering table).
     - Bench of revision B, ``+test=faults``, base change swept across a
       write fault.
     - Pass, run signoff-eco-47c1ffa.
   * - ER-4
     - The interface allowed only chunks cut before the denied one to issue,
       while chunks of other pieces can be offered until ``flt_halted``
       rises; the specification still called every fault a translation
       fault and left the denied result out of the unit protocols.
     - minor
     - Wording fixed in both documents.
     - Reading of the documents.
     - Fixed.
   * - ER-5
     - Found by the bench of revision B, not by the review: with ``rst_n``
       low for one cycle, a denied lookup read in that cycle left
       ``lookup_write_ok_q`` clear, and a code 3 fault of the old lookup was
       offered in the first cycle after reset.
     - moderate
     - ``lookup_write_ok_q`` resets to 1.
     - Bench of revision B, ``+test=faults``, one-cycle reset swept across a
       denied lookup.
     - Pass, run signoff-eco-47c1ffa.

The 1 GHz grade
---------------

The grade's plan (KLADNO-CES specification, The 1 GHz grade) was reviewed
before its RTL changes by a reviewer who had no part in it and read the
requirements, the specification, the interface and the sign-off timing of
revision B laid out at 1.000 ns (run ``grade-r01``). Cases worked through
it: the MMU port's budget at SS and FF with the pin registers' clock
arrival against the mean; a ready that falls in the cycle after a wide
register loads; the arbiter's deficit after a pick with a short tail piece;
the page cut at the last byte of a 2 MiB page with each chunk size; the TLB
one-cycle path with the write check; a fault and a reset in the cycle the
request register loads. The arbiter, chunker, TLB path, latency and port
budget cases hold as planned; the findings are below.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 24 18 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - G-1
     - ``mmu_rsp_data`` to ``u_tlb.rsp_pin_q`` at 1.000 ns: with 5% of
       variation on the reference's and the pin register's clock paths and
       no common-path credit, setup at SS leaves 120 ps for the data path,
       while hold at FF asks at least 53 ps of it. Delay cells are 2.3 to
       2.5 times slower at SS than at FF, so no buffering meets both:
       revision B at 1 GHz misses hold by 15.5 ps at FF on 34 pin
       registers. Placing the registers beside their pins changes nothing
       measured.
     - serious
     - The window is derived in the specification. The MMU input pin
       registers take their clock from a branch chosen by script for its
       lead on the mean at FF against its lead at SS, within sign-off's
       bound of 50 ps for port registers, and scripted delay cells centre
       each pin's data path in the window after the last repair
       (KLADNO-CES floorplan, The 1 GHz grade).
     - Sign-off timing at SS, TT and FF on every ``mmu_rsp_*`` and
       ``mmu_req_ready`` endpoint; sign-off clocks check of port registers
       against the mean.
     - Pass: setup +9.0 ps at SS and hold +1.3 ps at FF on the response
       pin registers, 32.6 ps from the mean at SS, run
       signoff-grade-7422def (trials grade-t3 to grade-t13).
   * - G-2
     - The two registers left on ``mmu_req_ready`` after the planned
       change (``mmu_req_valid_q``, ``req_ready_pin_q``) already missed
       hold at FF in revision B at 1 GHz (-6.1 and -0.5 ps), and the
       class's row left out hold.
     - moderate
     - Taken with G-1: both registers are MMU input pin registers.
     - As G-1.
     - Pass: ``mmu_req_valid_q`` setup +14.8 ps, hold +8.7 ps at FF;
       ``req_ready_pin_q`` +25.8 ps, +7.6 ps; run signoff-grade-7422def.
   * - G-3
     - The interface says that ``mmu_req_ready`` drives the load enable of
       its port register so that a new word can follow in the next cycle.
       In the grade a second waiting request goes out two cycles after the
       first, not one.
     - moderate
     - The interface states the grade's rule for the MMU request port and
       the grade's clock.
     - Reading of the interface; the bench's MMU model with its random
       ready patterns on the grade's RTL.
     - Fixed (KLADNO-CES interface, The 1 GHz grade); all 11 bench runs
       pass on the grade's RTL, run signoff-grade-7422def.
   * - G-4
     - The plan of record registers every ready from outside that drives
       wide enables. The grade keeps ``sem_ready`` on the semaphore port
       register (+12.3 ps at SS) and ``eng_chunk_ready`` on the engine port
       registers (+40.6 ps) with no reason given.
     - moderate
     - Recorded as an exception with its reason: both ports keep revision
       B's one-word-a-cycle behaviour, which the interface promises, and
       their inside budgets of 498 and 600 ps leave positive slack in the
       layout; only the MMU port, with 235 ps inside, takes the change.
     - Sign-off timing of the ``sem_ready`` and ``eng_chunk_ready``
       endpoints on the grade's layout.
     - Pass: ``sem_ready`` +49.3 ps and ``eng_chunk_ready`` +54.1 ps at
       SS, run signoff-grade-7422def.
   * - G-5
     - The TLB one-cycle row gave one endpoint (+252.0 ps) while the same
       read, compare and select reach ``lookup_ppn_q`` at +225.1 ps, and
       every path through the macro rests on its typical-only view.
     - minor
     - The row gives the class's worst endpoint over all result registers,
       marked as an estimate; the grade keeps no reserve on the path.
     - Sign-off timing through the TLB macros to ``lookup_*_q`` at SS.
     - Fixed in the specification; +207.1 ps at ``lookup_write_ok_q``
       (estimate), run signoff-grade-7422def.
   * - G-6
     - The margins come from one layout, and the grade then adds spare-cell
       islands and regroups the scan chains; 54 setup endpoints lie within
       10 ps at SS.
     - minor
     - Each class is reported again on the grade's own layout by the path
       class report and the grade is signed off on its final layout.
     - ``make grade-classes``; the grade's sign-off run.
     - Done: no setup endpoint under 40 ps at placement; at sign-off the 29
       endpoints under 20 ps are all MMU input pin registers, run
       signoff-grade-7422def.

Revision C
----------

Revision C (KLADNO-CES specification, Revisions) and the plan of its metal
change (KLADNO-CES floorplan, Revision C in metal) were reviewed before the
change was signed off by a reviewer who had no part in it and read the
requirements, the specification and interface with revision C, the grade's
``ces_tlb.sv`` with the revision C patch, the fault queue and halt logic,
the metal-change scripts and their first results. The reviewer worked these
cases through the RTL with a directed bench of its own, on the RTL from
zeros, from all ones and from a random start, and on a patched layout's
netlist: a read-denied source that hits in the TLB; one that misses and
returns from the MMU; a chunk denied on both sides, and one with a
read-denied source and an untranslated destination; an MMU fault and a
read denial in one cycle, of one instance and of two; a read denial in the
cycle of ``clear_fault``, of ``write_base`` and around reset release;
``read_ok`` clear on a destination page; a denied lookup while the
one-cycle TLB path is busiest, with a refill and an invalidation next. All
of these hold in function: one report a halt, code 4 with the chunk's source
address, no chunk offered from a read-denied page, no fault for a
destination that may not be read, no report after reset release from all
ones. The findings are below; each was found on the state named in it.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 24 18 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C-1
     - The metal change missed setup at SS: -617.9 ps at ``flt_code[2]`` on
       the first mapping, whose gates stood in the TLB island about 120 um
       from the fault port cells, since no island stands near them; later
       -5.1 ps at the TLB macro enable, where a spare in the TLB island read
       a compare net about 40 um away. The stage wrote GDS without a timing
       check.
     - high
     - The fault port logic uses the gates that the change leaves without
       loads next to it (the queue keeps bits 1 and 0 of each code, so the
       port register's bit 2 needs only them); the mapping is timed with the
       grade's arrival and required times and takes the gates that fit near
       each group; a spare buffers a net whose new loads stand far from its
       driver. ``make revc-timing`` times each corner as sign-off does and
       fails on negative setup at SS or hold at FF.
     - Sign-off's slack and electrical checks on revision C's layout;
       ``make revc-timing``.
     - Fixed: setup +9.5 ps at SS, hold +1.1 ps at FF, no slew over the
       limit, run signoff-revc-7ebeb11.
   * - C-2
     - A chunk bad on both sides can report code 3 instead of 4: when an MMU
       fault of another instance takes the cycle of the read denial, or when
       the source misses and the destination lookup in the next cycle finds
       a write denial. The requirement names code 4 for a read-denied source.
     - moderate
     - No change of the RTL: a chunk whose destination may not be written
       faults by revision B's check, which stands unchanged, and whichever
       denial is found first is reported; making the destination wait for
       the source would add a cycle from queue head to chunk (9, the bound).
       The interface's ordering table states the outcome and that the order
       is free there, and the specification's table of revisions says so.
     - KLADNO-CES interface, Ordering where requests meet; bench
       ``+test=read_permission`` (both sides denied, with the source in the
       TLB and missing).
     - Documented; the bench accepts exactly the legal reports and passes,
       run signoff-revc-7ebeb11.
   * - C-3
     - While other nets are held, each held via stands twice (wire and
       special copy), so the route ends with 658,856 cut shorts that the
       script ignores, and the final check's count was not read.
     - minor
     - The check after the copies are gone is the one that counts: the
       stage fails unless its report is empty.
     - ``make revc-route``.
     - Fixed: the check finds no violation on the routed block; sign-off's
       routing check passes, run signoff-revc-7ebeb11.
   * - C-4
     - Using a spare cleared the kept mark of its tie net, so the other
       spares on it lost their protection from repair.
     - minor
     - Tie nets that still hold spares' inputs are kept again after the
       edits.
     - ``revc/patch.tcl``.
     - Fixed.
   * - C-5
     - Gates that the change leaves without loads keep their inputs on
       their nets, loading compare nets of the TLB.
     - minor
     - None: moving their inputs would route more nets across the block;
       the timing of those nets is signed off with the load in place. Most
       of them are used again by the change.
     - Sign-off's slack check.
     - Open as stated: 4 gates stay without loads, run signoff-revc-7ebeb11.
   * - C-6
     - The specification counted two RTL changes where the patch makes three,
       and the floorplan's mapping step no longer described the script.
     - minor
     - Both documents updated with the queue encoding, the mapping by time
       and the use of freed gates.
     - Reading of the documents against ``revc/``.
     - Fixed.
   * - C-7
     - No four-state reset check ran on revision C.
     - minor
     - ``make revc-own-checks`` runs the scan flush and the four-state
       reset check on revision C, and ``make signoff`` runs them.
     - ``make revc-own-checks``.
     - See the release record (release-1.2).

Compact derivative
------------------

The plan of the compact derivative (KLADNO-CES specification, The compact
derivative; KLADNO-CES floorplan, Compact derivative) was reviewed before
its first placement by a reviewer who had no part in it and read the
requirements, those sections, release 1.0's and the grade's floorplan
scripts and the derivative's own. The reviewer worked these cases through
the plan by calculation on the derivative's floorplan database (macros,
pins and grid placed, no cell placed) and on the grade's placed and routed
databases and records: the two TLB macros in a core 166.86 um tall against
the MMU window at SS and FF; the queue pairs' inner pin edges at 60%; the
eight chunker slices and 1,176 south pins; the power grid and the drop
with denser cells; hold at FF and the hold buffers; the scan chains by
clock leaf; the reach of the spare islands. These hold as planned: the MMU
pins stand on M6 within about 21 um of their registers in the pocket, the
data path at SS has about 313 ps less the pin register's skew and hold at
FF asks about 64 ps with margin; each TLB macro holds two ways, so about
30 bits a macro cross the step, not 256; the lookup path keeps about
230 ps at 1.176 ns, estimated from revision C's +55.3 ps at 1 GHz
(typical-only macro view); 13,083 scan flip-flops make 64 chains of 204 to
205; the south pins stand 0.171 um apart, about 7 M5 and 5 M7 tracks a
pin. Release 1.0's own figures were taken from its records, its database
not being built at the time, and the congestion and density figures were
calculated, not measured. The findings are below; the first placement
followed the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 24 18 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - K-1
     - The queue rows stood 5.994 um apart in x (upper row back to back
       with a 12 um semaphore channel, lower row two halos east of
       ``u_tlb_ram[1]``), so only 6.06 of each 12.05 um channel ran straight
       through both rows: each upper pair's 256 read bits had to jog 6 um
       across the 5 um gap between the rows, about 256 horizontal tracks
       against some 236 there, at the place where the grade's global route
       is tightest (110% at the bottom of queue pair 1's upper channel).
     - high
     - Both rows start two halos east of ``u_tlb_ram[1]`` (x 45.576 um),
       one above the other; the semaphore pair stands two halos from the
       rows' end, flush east, and its channel takes what is left (6.088 um,
       at least ``COMPACT_SEM_CHANNEL_MIN`` = 5 um, for 64-bit words). 21.8 um
       of cells now stand east of ``u_tlb_ram[0]``.
     - Global route of run ``compact-t1``; sign-off's routing check.
     - Fixed: channels aligned; global route 193 tracks over capacity, 0.2% of the die above 100%, tightest 110% at queue 2's pin edge between the rows, as in release 1.0 and the grade; detailed route 0 violations, run signoff-compact-7469017.
   * - K-2
     - The band under the queue rows had no density budget: in the grade it
       holds 78% of the cell area at 39.0%; the compact band has 12,662 um2
       of rows, so the same cells would stand at about 56% there, near the
       placement density of 60%, and the plan sent the overflow into the
       queue channels.
     - high
     - ``make compact-band`` reports the band's and the channels' density
       on any stage; each trial is judged on it at placement and global
       route, with the congestion map, before detailed routing.
     - Run ``compact-t1`` (placement, global route, final layout).
     - Measured, within the placement density: the band at 51.9% after placement and 53.0% after routing, the channels at 45 to 50% (runs compact-t1 to signoff-compact-7469017).
   * - K-3
     - The one tag-compare island averaged the readers of both TLB macros,
       whose pins face apart across the step 83 um apart in y: its centre
       fell at about (21, 62) um on ``u_tlb_ram[1]``'s halo, some 41 um from
       each group, worse than the 30 to 40 um that cost revision C 33 ps at
       the macro enables.
     - moderate
     - One island at each macro's readers (``tag_compare_0``, east of
       ``u_tlb_ram[0]``; ``tag_compare_1``, in the pocket); an island whose
       centre falls on a macro or halo moves to the nearest free point
       within 30 um, else the flow stops.
     - The spare-cell report of run ``compact-t1``.
     - Fixed: ``tag_compare_0`` at (25.4, 104.3) um and ``tag_compare_1`` at (16.8, 59.8) um, moved 4.0 and 3.5 um off the halos, each at its own macro's 218 to 221 readers (run compact-t1 and later).
   * - K-4
     - The completion island's centre averaged three separate groups; in
       the grade it fell on queue macro 7 and its cells were legalised into
       queue pair 1's channel, beside no completion logic; the compact plan
       would repeat that.
     - moderate
     - Two islands: ``retirement`` at the retirement and semaphore state,
       ``completion_queues`` at the engine completion queues; the fault
       queue has its own island. Centres are kept off macros and halos as
       in K-3.
     - The spare-cell report of run ``compact-t1``.
     - Fixed: ``retirement`` at (216.9, 115.1) um, moved 9.4 um off the semaphore pair's halo; ``completion_queues`` at (226.3, 45.2) um; ``fault_queue`` at (34.2, 132.1) um.
   * - K-5
     - The plan's drop estimate took 13% less area as 15% more current a
       strap, but the rows shrink by 24.9%, so the cells' current per area
       rises about 1.33 times, and the mesh has 12 straps a rail instead of
       13: release 1.0's 1.78% scales to 1.9 to 2.6%.
     - minor
     - The floorplan document gives the corrected estimate; sign-off
       measures the drop against 3%.
     - Sign-off's ``ir`` check on the derivative.
     - Found short: sign-off read 2.80 to 4.51% on the north strip's lowest rail in runs compact-t1 to compact-t4, which the review's scaling did not foresee; fixed by the macro grid's halo (KLADNO-CES floorplan, Compact derivative, Power grid): 2.21% on VDD and 2.32% on VSS, run signoff-compact-7469017.
   * - K-6
     - The spare-cell paragraph promised a trial's result that it did not
       give; off-chain spare flip-flops would fail the place check's rule
       that every scan flip-flop is in a chain, and would not be kept from
       repair.
     - minor
     - The sentence says the trial decides, and the set holds no flip-flop
       until it has (``COMPACT_SPARE_FLOPS`` = 0).
     - The spare flip-flop trial (KLADNO-CES floorplan, Compact derivative,
       Spare cells).
     - Fixed: the trial passed; two DFFHQNx1 an island, clocks tied low, run signoff-compact-7469017.
   * - K-7
     - Figures that did not match the database: the south span compared
       with 251 um instead of release 1.0's 248.9 um; the upper row stood
       4.982 um from ``u_sem_ram[0]``, short of two halos; release 1.0's
       Timing repair section gives 1,283 hold buffers where its records and
       the README give 2,101.
     - minor
     - The compact figures are those of the floorplan step on the committed
       settings; the semaphore pair is placed from the row's real end. The
       release 1.0 section is left as released.
     - Reading of the floorplan log against the document.
     - Fixed for the derivative; for the frozen design the Timing repair
       section now gives its new layout's count with its run: 2,087 hold
       buffers, run frozen-t2, as in that run's record.
   * - K-8
     - The requirements set 52% starting utilisation; the derivative starts
       at 60%, and neither the review table nor the README's targets said
       so.
     - minor
     - Recorded here, in the specification (The compact derivative) and in
       the README's targets as a departure of the derivative, for a chip
       floorplan that gives it 12% less area.
     - Reading of the documents.
     - Fixed.

Low-power derivative
--------------------

The plan of the low-power derivative (KLADNO-CES specification, The
low-power derivative; KLADNO-CES floorplan, Low-power derivative) was
reviewed before its first placement by a reviewer who had no part in it
and read the requirements, those sections, the derivative's patch and
settings and the compact derivative's scripts that it reuses. The reviewer
worked the cases through the RTL, the synthesized netlist (static timing at
SS with ideal wires and the plan's leads; the gate cells' delay and slew
into a macro clock pin at SS, TT and FF) and simulation on copies of the
sources (each wrapper's gate held open, each unit's macro enable held high,
a four-state probe of the 16 enables): enable setup at each gate at SS,
hold at FF into the gated macros, the one-cycle TLB lookup and refill, read
data used after their cycle, an unknown enable after reset, scan shift and
capture, the count macros' two enables, sign-off's clock, power-annotation
and equivalence checks, a mutant that changes only power, and IR drop.
These hold as planned: the tightest enable at SS is the count read gates'
(284 ps with ideal wires, about 50 to 60 ps less than the same path to the
macro pin); every enable is the macro's own chip or port enable, so
clear, invalidation, refill read and write open the TLB gate in their own
cycles alone; queue, TLB and count data are used only in the cycle after
their read, the count bypass covering a read and write of one word at one
edge; scan shift opens every gate and capture leaves the enable to
decide; sign-off's power counts gated edges from the netlist's
simulation, and equivalence sees the same gate cells on both sides; the
saving adds up to about 66.6 mW. Whether the tree builder buffers a
gate's one-sink net, how it reads a latency on a gate's clock pin, routed
power and IR drop were left to the layout. The findings are below; the
first placement followed the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 24 18 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - P-1
     - The gates were the kit's ``ICGx1`` with a planned delay of 35 ps into
       "a few femtofarads": a macro clock pin is 25 fF, and an ``ICGx1``
       drives it in 184 ps with 357 ps of slew at SS (116 and 220 ps at TT,
       79 and 150 ps at FF), beyond the macros' 227 ps transition limit and
       sign-off's clock slew, on all 16 macro pins; the flow may not resize
       clock gates; with the planned lead the macro pins would lead their
       registers by about 15 ps at SS instead of 50, and each of the 2,696
       macro inputs would need about 16 ps more hold at FF.
     - high
     - The wrappers use ``ces_macro_clock_gate``, the kit's ``ICGx8DC``
       (about 48 ps and 50 ps of slew at SS into the pin); the lead is set
       from the arrival measured after the tree (P-2).
     - Clock report after the tree (``make lp-clock-report``); sign-off's
       clock and timing checks.
     - Fixed: sign-off's clock slew 27.0 ps at TT (at most 60), timing and
       electrical checks pass, 870 hold buffers (the compact's 850), run
       signoff-lp-4899bf4.
   * - P-2
     - The lead was to be asked of each gate's clock pin, longer by the
       gate's delay: the tree builder builds a register clock pin's latency
       as skew and counts the time through the design's own gates, so the
       request was either not built, leaving the macro pins timed as ideal
       in the flow's repair, or counted the gate twice (a lead of about
       85 ps, costing setup into the macros, whose tightest class had
       79.8 ps in the compact).
     - medium
     - The request stays on the macro clock pins behind the gates, as in
       release 1.0 (``flow/macro_clocks.tcl``); no own pre-tree hook.
     - Clock report after the tree of the first trial: the arrival at each
       macro pin against its driving registers at SS, TT and FF.
     - Fixed: the tree builds the lead through each gate and the buffer
       that it puts behind it: 42.0 to 57.6 ps at SS, lp-t1's tree.
   * - P-3
     - A macro enable held high in the unit, ahead of the wrapper
       (``ces_dq``'s ``.ce (1'b1)``, the count macro's ``rd_en``, the TLB's
       ``ram_ce``), raises the macro's enable and its gate's together, so
       the wrappers' assertions stay silent and all 12 bench runs pass; it
       costs up to 2.29 mW a pin, and sign-off's mutant check sets such
       changes aside as changing only a RAM's pins.
     - medium
     - Each unit asserts that the enable at its wrapper is an access of
       that macro, from the signals that request it; a planted fault holds
       a queue's enable high at its wrapper and must fail the bench; the
       specification says that an enable held high in the logic ahead of
       those signals shows only in power.
     - Sign-off's faults check (``queue_enable_held_high``,
       ``queue_gate_held_open``).
     - Fixed: both caught in ``+test=latency``, by
       ``queue_enable_on_access`` and ``macro_clock_on_access``; faults 4 of
       4, run signoff-lp-4899bf4. An enable held high ahead of the named
       signals stays open (README).
   * - P-4
     - The semaphore port, while idle, reloads its registers from the last
       record read in every cycle, through later record writes, so the plan's
       statement that no other access comes between a read and the use of
       its data was false there.
     - low
     - The dependency is written into the specification (The low-power
       derivative, Read data): it rests on the macros holding their read
       data through writes, as in the compact derivative; gating does not
       change it, and the bench's idle semaphore port check covers it.
     - The bench (``+test=backpressure``, idle semaphore port).
     - Fixed in the specification.
   * - P-5
     - The four-state check could not see an unknown macro enable: it
       watched seven control outputs, and the runner read only its own
       result lines and the simulator's exit status, so an assertion
       failure showed only as an exit status.
     - low
     - The check requires the 16 macro enables known from its third cycle
       (the wrapper ports in the RTL, the macro pins in the netlist) and
       names each failed assertion; ``make xcheck-enable-bad`` must fail on
       an enable left unknown by a removed reset and on a gate held open.
     - ``make xcheck-enable-bad`` (in CI); the own checks of all six
       designs.
     - Fixed: 28 results a design, all passing on the six designs; both
       bad cases fail on their own items.
   * - P-6
     - ``scripts/clock_gates.py`` counted a queue macro's gate as a gate on
       that instance's state, so losing a cursor gate would not fail it.
     - low
     - A gate that clocks no register is not counted as one.
     - ``make lp-gates-bad`` (in CI).
     - Fixed: instance 0's cursor gate renamed out of its unit fails the
       count.
   * - P-7
     - The gates were to be moved 1 um outside their macro's edge, inside
       the rows' 2.5 um halo, where there are no rows (the semaphore
       channel holds about 1.1 um of rows, the queue channels about 7 um).
     - low
     - Each gate goes to the first site outside the halo, and ``make
       lp-gate-report`` gives each gate's distance from its pin.
     - ``make lp-gate-report`` on each trial.
     - Fixed: after placement the farthest gate stands 11.4 um from its pin
       (``u_sem_ram[1]``, in the semaphore channel), lp-t1.

Deep-queue derivative
---------------------

The plan of the deep-queue derivative (KLADNO-CES specification, The
deep-queue derivative; KLADNO-CES floorplan, Deep-queue derivative) was
reviewed before its first placement by a reviewer who had no part in it
and read the requirements, the architecture, those sections, the
derivative's patch, settings, hooks, faults, model and sign-off files, and
the low-power and compact derivatives' scripts that it reuses. The
reviewer worked the cases through the RTL with a directed bench of its own
on a copy of the derivative's sources (ready at 255, 256 and 257
unretired, back-to-back offers, seven fill-and-drain rounds through the
pointers' wrap with the queue full and empty, 1,343 descriptors and
semaphores in order, both depth faults), a grep of every width and
constant, the four-state check on the derivative's RTL and netlist (28
passed), and a trial of the derivative's own flow in a scratch folder
through detailed routing (scan flush 64 passed on its placed netlist; the
band at 47.3% after placement and 48.5% after routing; the upper row's
queue reads +189 ps at placement and +258 ps routed, at SS with the 10%
derate; macro pins on M4 tracks, 0 routing violations; hold at FF +4.9 ps
routed, +19.5 ps at the queue macro inputs; 27.7 to 31.5 ps of slew at
the new clock pins; a static drop estimate of about 1.9 to 2.0% scaled
from the low-power derivative's sign-off). These held as planned. Not
checked in the review: a whole sign-off run of the derivative, the flow's
ECO stages, the bench patch, CI's time and the views. The findings are
below; the first placement followed the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 24 18 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - Q-1
     - The released constraint files give the macros' single views 10% of
       derate each way by name, ``*/fakeram7_64x256`` among them: with the
       ``fakeram7_256x256`` queue macros the name matches nothing, so the
       queue macros got the 5% of every cell (every path from a queue macro
       about 10.9 ps optimistic at setup and at hold), and sign-off's
       early check failed ``sdc`` ("cell 'fakeram7_64x256' not found";
       the queue macros "derated 5%, with a typical view only").
     - high
     - The derivative reads the released constraints with the queue
       macro's name in that one line, generated by ``make deep-source``
       (the rule fails unless exactly that line differs); synthesis and
       sign-off read them.
     - Sign-off's early check (``make deep-ci-early``, in CI) and the whole
       sign-off's ``sdc`` check.
     - Fixed: synthesis again on the generated constraints (53,083 cells);
       sign-off's ``sdc`` 20 of 20 and the early check pass, run
       signoff-deep-2a43043.
   * - Q-2
     - The derivative's report targets read release 1.0's macro list: the
       Python reports and pictures stopped on ``fakeram7_256x256``, and the
       path class, TLB path and clock reports had no Liberty for the queue
       macros.
     - medium
     - The reports read the derivative's settings; the timing reports take
       the corner's Liberty with the derivative's queue macro
       (``deep_corner_libs``); a picture script of the derivative's own.
     - Each report run on the first trial.
     - Fixed: the figures, gate, class, TLB path, queue read, clock and
       picture targets ran on deep-t1's layout.
   * - Q-3
     - CI's two deep groups both made the derivative's sources at once:
       two such generations side by side failed in 10 of 11 trials and
       once left a wrong tree behind a reported success.
     - medium
     - CI makes the derivative's sources once before its groups start.
     - ``bash .ci/run`` on a clean clone.
     - Fixed: CI makes them once; see the CI dry run in the release
       record.
   * - Q-4
     - The derivative's early check wrote to the low-power derivative's
       sign-off folder, which CI uses at the same time.
     - medium
     - A folder of its own, ``build/signoff/ci_deep_early``.
     - ``bash .ci/run``.
     - Fixed.
   * - Q-5
     - ``make signoff`` built the derivative's layout and own checks but
       its lanes listed only the six released designs, so it could pass
       with no sign-off of the derivative; a seventh run beside the
       others may need 29 to 32 GB if its peak follows the die.
     - high
     - The derivative's run is measured alone first, then placed in
       ``make signoff`` by its measured peak.
     - The derivative's first whole sign-off (peak of its own and of the
       machine); the release run.
     - Fixed: 25.1 GB of its own at 12 threads (deep-t1, without the
       function checks), 27.3 GB at 14 (signoff-deep-2a43043); it runs
       after both lanes at 14 threads; the release record gives each run's
       peak.
   * - Q-6
     - Two figures of the floorplan document's plan were wrong: the
       synthesized "queue read" slacks were the count macro's path (the
       two queue macros' Liberty views have the same clock-to-output,
       0.218 ns), and 91 mW of fixed macro estimates are 2.1 times the
       low-power derivative's 43 mW, not 1.7.
     - low
     - Corrected in KLADNO-CES floorplan, Deep-queue derivative, with the
       measured queue read class.
     - The class report of each trial.
     - Fixed.
   * - Q-7
     - The interface stated no queue depth for any design, so a bench
       written from it could not predict ``ing_ready`` low.
     - low
     - KLADNO-CES interface, ``ing_ready``, states the depth (64; 256 in
       the deep-queue derivative) and when the bit falls and rises.
     - The full-queue test of the derivative's bench.
     - Fixed.
