--- a/tb/README.rst
+++ b/tb/README.rst
@@ -32,8 +32,8 @@
        a random one out of order, completions held on request.
    * - ``ces_mmu_model.sv``
      - Answers translation requests after a random delay and out of order,
-       with faults for chosen pages, and responses for ids with no request
-       outstanding.
+       with faults for chosen pages, write permission from the model, and
+       responses for ids with no request outstanding.
    * - ``ces_sem_receiver.sv``, ``ces_flt_receiver.sv``
      - Semaphore and fault receivers with ready patterns; the fault receiver
        also follows ``flt_halted``.
@@ -43,7 +43,11 @@
 Ready patterns are always high, random at a given percentage, one-cycle
 pulses with one to N low cycles between them, or held low. The page table
 maps each instance and base to physical pages by a bijection, so each
-physical address names one virtual address. When ``rst_n`` falls, every
+physical address names one virtual address. A page is read-only when a test
+marks it so for its instance, and in the random permission mode of the
+``translation`` and ``random`` runs one page in eight of each instance and
+base is read-only until a write fault on it has been reported and repaired.
+``read_ok`` is then random in every response. When ``rst_n`` falls, every
 model drops its work: nothing issued before a reset is answered after it,
 and completions and responses driven during reset are noise.
 
@@ -69,12 +73,18 @@
   again in full after a clear or a base change; a leading run of transfers
   that had completed before the stop may have retired and keeps its bytes.
   Timestamps do not decrease and stay within the cycles since reset.
-- A fault report has code 1 or 2, a virtual address that is the start of a
-  chunk of an open transfer on a page the MMU faulted, and ``flt_halted``
-  high when it is first offered; one report a halt. ``flt_halted`` rises
-  only after a fault response, and falls only after a clear packet, once
-  every chunk offered before has completed and the instance's fault report
-  has been taken. No new chunk of an instance is
+- A chunk's destination page has a translation that the MMU returned with
+  ``write_ok`` set since the instance last resumed, so no chunk is offered to
+  a page that its translation marks read-only. Source pages are not checked.
+- A fault report has code 1 or 2 and a virtual address that is the start of
+  a chunk of an open transfer on a page the MMU faulted, or code 3 and the
+  start of a chunk's destination on a page that the MMU returned read-only
+  since the instance last resumed. ``flt_halted`` is high when the report is
+  first offered; one report a halt. ``flt_halted`` rises only after a fault
+  response or a read-only translation of the instance, never for two
+  instances in one cycle, and falls only after a clear packet, once every
+  chunk offered before has completed and the instance's fault report has
+  been taken. No new chunk of an instance is
   offered after its ``flt_halted`` is seen high, and no semaphore of it is
   written while it is halted.
 - MMU requests name a page of the instance's transfers and its base, with no
@@ -158,7 +168,8 @@
        again. Base changes 2 to 9 cycles after a descriptor moved to an idle
        instance with warm pages, near the grants of its first pieces, eight
        delays on every instance. A miss dropped by a base change while its
-       response is held.
+       response is held. Random permissions until the held-engine case:
+       write faults are repaired and cleared as they come.
    * - ``+test=faults``
      - DR-6, SR-2, SR-3, SR-6, two faulting pages in one transfer, clear
        packets for a running instance, a clear followed by a descriptor. A
@@ -169,7 +180,8 @@
        resumes in 400 cycles, then the reports are taken one at a time and
        each instance resumes only after its own. A base change inside the
        invalidation after a clear packet, and a count event behind 56
-       released completions.
+       released completions. The write-permission cases of revision B
+       (below).
    * - ``+test=completion``
      - DR-1, DR-4, SR-1, random latency out of order on every instance,
        completions held until two engines hold eight chunks each. A
@@ -186,8 +198,9 @@
        transfer complete behind an older one held on an engine, then new
        transfers on the same tags, the one on the younger's tag of 1 MiB.
    * - ``+test=random +seed=1``, ``+seed=2``
-     - Random traffic, configuration, faults, base changes, clear packets and
-       ready patterns for 12,000 cycles, then a drain. A tenth of the
+     - Random traffic, configuration, faults, read-only destination pages,
+       base changes, clear packets and ready patterns for 12,000 cycles, then
+       a drain. A tenth of the
        descriptors that move, at most one an instance in 300 cycles, are
        followed 2 to 8 cycles later by a base change of their instance.
 
@@ -317,6 +330,66 @@
 also checks that the bytes of rounds 2 to 41 equal the credit less the
 carried deficits, and that each carry is below one chunk.
 
+Revision B cases
+----------------
+
+The write-permission cases run in ``+test=faults``, each instance on pages of
+its own. A read-only page is first copied from as a source, which leaves its
+translation in the TLB without a fault; the later lookup of it as a
+destination then hits. The ids ER-1 to ER-3 are those of the design
+review of revision B.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 24 76
+
+   * - Case
+     - Check
+   * - Page boundary
+     - A 48 KiB piece cut into 16 KiB below a destination page boundary and
+       32 KiB above it, only the upper page read-only (a miss, then the
+       refill denied on the repeated lookup). The lower chunk alone is
+       offered, the report has code 3 at the boundary address, and after the
+       page is made writable and cleared the instance does not halt again
+       and the transfer is copied again before its semaphore.
+   * - Chunk offered
+     - Two pieces on engines 0 and 1, both held low: the first piece's chunk
+       is offered, the second piece's destination is denied on a TLB hit.
+       The offered chunk stays offered, the instance is still halted 200
+       cycles after its clear packet, and resumes once the engines take it.
+   * - Shared page
+     - Instance 3's page is read-only, and instance 4 maps the same physical
+       page writable. Instance 4's transfer retires while instance 3 is
+       halted.
+   * - ER-1
+     - A cold source page and a read-only destination in the TLB: the source
+       misses and the destination lookup behind it is denied. The report has
+       code 3 with the chunk's destination address.
+   * - ER-2
+     - An MMU source fault of instance 6 and a write fault of instance 7 on
+       a TLB hit, the second descriptor 0 to 15 cycles behind the first.
+       Both report, and never halt in one cycle. Where both meet, the write
+       fault is dropped and found again by the repeated lookup, three cycles
+       behind the MMU's. The run prints the cycles from instance 6's halt to
+       instance 7's for each delay, and the sweep must carry instance 7's
+       halt from ahead of instance 6's to behind it.
+   * - ER-2, one instance
+     - The same two faults in one instance on two engines: one report, of
+       whichever came first, and both codes seen over the sweep.
+   * - ER-3
+     - A base change 0 to 11 cycles after the descriptor of a write fault on
+       a TLB hit. The instance halts once with code 3, before the base
+       change's rewind or after it under the new base, and both are seen over
+       the sweep. Every MMU request of the instance after the clear carries
+       the new base.
+   * - Reset
+     - A reset of 3 cycles with the report held at the fault port, then the
+       same page faults afresh and is cleared. A reset of 2 cycles in the
+       drain after a clear, with a chunk offered at a held engine. A reset of
+       one cycle 0 to 11 cycles after the descriptor of a write fault on a
+       TLB hit, then the page made writable: the transfer is copied after
+       the reset and no instance halts.
+
 Protocol model counterexamples
 ------------------------------
 
@@ -426,5 +499,3 @@
   may still offer up to 16 of its chunks cut before the change.
 - A response for a ``miss_id`` whose request has not yet moved is ignored,
   as for any id with no request outstanding.
-- A base change is sent to a halted instance only after its clear packet
-  has moved.
--- a/tb/ces_mmu_model.sv
+++ b/tb/ces_mmu_model.sv
@@ -77,6 +77,7 @@
           if (mmu_random_permissions) begin
             response[28:27] = 2'(random.next());
           end
+          response[28] = model.page_writable(i, base, vpn);
           if (model.page_faults(i, vpn)) begin
             response[26:0] = 27'(random.next());
             response[29] = 1'b1;
@@ -122,6 +123,9 @@
         if (entry.response[29]) begin
           model.mmu_fault_response(entry.inst, entry.vpn);
         end
+        else begin
+          model.mmu_translation_response(entry.inst, entry.vpn, entry.response[26:0], entry.response[28]);
+        end
       end
       else if (!next_ready && random.percent(mmu_spurious_percent)) begin
         // a response for an id with no request outstanding, in a cycle in which no request can move
--- a/tb/ces_ref_model_pkg.sv
+++ b/tb/ces_ref_model_pkg.sv
@@ -9,6 +9,7 @@
   // chunks an engine may still offer for an instance after it left the mask: the piece on the
   // piece bus, the one in the chunker and the chunks already cut, at most three a piece
   localparam int CONFIG_GRACE_CHUNKS = 16;
+  localparam logic [3:0] FAULT_WRITE = 4'd3;
 
   function automatic logic [63:0] mix(logic [63:0] value);
     value = value ^ (value >> 30);
@@ -136,6 +137,12 @@
     longint coverage_start;
     int fault_responses;
     bit fault_vpn[longint];
+    int read_only_responses;
+    bit read_only_vpn[longint];
+    bit writable_ppn[longint];
+    bit write_fault_vpn[longint];
+    logic [3:0] report_code;
+    logic [47:0] report_va;
     bit pages[longint];
     longint chunks;
     longint bytes;
@@ -158,6 +165,9 @@
       report_taken = 0;
       coverage_start = 0;
       fault_responses = 0;
+      read_only_responses = 0;
+      report_code = '0;
+      report_va = '0;
       accepted = 0;
       retired = 0;
       chunks = 0;
@@ -214,6 +224,8 @@
     chunk_c offered[8];
     logic [63:0] multiplier_inverse;
     bit fault_pages[longint];
+    bit read_only_pages[longint];
+    bit writable_pages[longint];
 
     // figures and case statistics
     longint last_timestamp;
@@ -353,6 +365,54 @@
       foreach (keys[k]) begin
         fault_pages.delete(keys[k]);
       end
+      repair_write_permission(i);
+    endfunction
+
+    // write permission: pages marked read-only by the test, and in the random mode one page in eight of each
+    // instance and table until a write fault on it has been reported and repaired
+    function bit page_writable(int i, logic [26:0] base, logic [26:0] vpn);
+      logic [63:0] draw;
+      if (read_only_pages.exists(page_key(i, vpn))) begin
+        return 0;
+      end
+      if (mmu_random_permissions && !writable_pages.exists(page_key(i, vpn))) begin
+        draw = mix(table_key(i, base) ^ 64'(vpn) ^ (64'(seed) << 40));
+        return draw[2:0] != 3'd0;
+      end
+      return 1;
+    endfunction
+
+    function void set_read_only_page(int i, logic [26:0] vpn, bit read_only);
+      if (read_only) begin
+        read_only_pages[page_key(i, vpn)] = 1;
+        if (writable_pages.exists(page_key(i, vpn))) begin
+          writable_pages.delete(page_key(i, vpn));
+        end
+      end
+      else begin
+        if (read_only_pages.exists(page_key(i, vpn))) begin
+          read_only_pages.delete(page_key(i, vpn));
+        end
+        writable_pages[page_key(i, vpn)] = 1;
+      end
+    endfunction
+
+    // every page of the instance marked read-only, and every page it reported in a write fault, becomes writable
+    function void repair_write_permission(int i);
+      longint keys[$];
+      foreach (read_only_pages[key]) begin
+        if ((key >> 27) == i) begin
+          keys.push_back(key);
+        end
+      end
+      foreach (keys[k]) begin
+        read_only_pages.delete(keys[k]);
+        writable_pages[keys[k]] = 1;
+      end
+      foreach (inst[i].write_fault_vpn[vpn]) begin
+        writable_pages[page_key(i, 27'(vpn))] = 1;
+      end
+      inst[i].write_fault_vpn.delete();
     endfunction
 
     function int fault_page_count(int i);
@@ -584,6 +644,7 @@
                          offset, length, i, t.seq, t.expected_length(offset)));
         end
       end
+      check_destination_writable(e, i, t, offset, dst_pa);
       if (t.issued_end.exists(offset) && !t.rewind_allowed) begin
         fail($sformatf("bytes %0d to %0d of transfer %0d.%0d issued twice without a fault or base change",
                        offset, offset + length, i, t.seq));
@@ -622,6 +683,15 @@
       end
     endfunction
 
+    // a chunk reaches its destination only through a translation that the MMU returned writable since the
+    // instance last resumed, since the clear invalidates every older one
+    function void check_destination_writable(int e, int i, transfer_c t, longint offset, logic [47:0] dst_pa);
+      if (!inst[i].writable_ppn.exists(longint'(dst_pa[47:21]))) begin
+        fail($sformatf("chunk of transfer %0d.%0d on engine %0d at destination va %h (pa %h): no translation of the page with write permission",
+                       i, t.seq, e, 48'(t.dst + offset), dst_pa));
+      end
+    endfunction
+
     function chunk_c chunk_taken(int e, longint at);
       chunk_c chunk;
       chunk = offered[e];
@@ -745,7 +815,7 @@
       longint offset;
       bit found;
       state = inst[i];
-      if (code != FAULT_SRC && code != FAULT_DST) begin
+      if (code != FAULT_SRC && code != FAULT_DST && code != FAULT_WRITE) begin
         fail($sformatf("fault report of instance %0d with code %0d", i, code));
       end
       if (!halted_now) begin
@@ -755,7 +825,16 @@
         fail($sformatf("second fault report of instance %0d before its clear", i));
       end
       state.reported = 1;
-      if (!state.fault_vpn.exists(longint'(va[47:21]))) begin
+      state.report_code = code;
+      state.report_va = va;
+      if (code == FAULT_WRITE) begin
+        if (!state.read_only_vpn.exists(longint'(va[47:21]))) begin
+          fail($sformatf("write fault report of instance %0d at va %h, a page with no read-only translation since it last resumed",
+                         i, va));
+        end
+        state.write_fault_vpn[longint'(va[47:21])] = 1;
+      end
+      else if (!state.fault_vpn.exists(longint'(va[47:21]))) begin
         fail($sformatf("fault report of instance %0d at va %h, a page the MMU did not fault", i, va));
       end
       found = 0;
@@ -776,8 +855,14 @@
     function void halted_rise(int i, longint at);
       instance_c state;
       state = inst[i];
-      if (state.fault_responses == 0) begin
-        fail($sformatf("flt_halted[%0d] rose with no fault response for the instance", i));
+      if (state.fault_responses == 0 && state.read_only_responses == 0) begin
+        fail($sformatf("flt_halted[%0d] rose with no fault response and no read-only translation for the instance", i));
+      end
+      // one fault a cycle: where an MMU fault and a write fault of another instance meet, the write fault is dropped
+      for (int j = 0; j < 8; j++) begin
+        if (j != i && inst[j].halt_cycle == at) begin
+          fail($sformatf("flt_halted[%0d] and flt_halted[%0d] rose in one cycle", j, i));
+        end
       end
       state.halted = 1;
       state.halt_cycle = at;
@@ -805,6 +890,9 @@
       state.reported = 0;
       state.report_taken = 0;
       state.fault_responses = 0;
+      state.read_only_responses = 0;
+      state.read_only_vpn.delete();
+      state.writable_ppn.delete();
     endfunction
 
     function void fault_taken(int i);
@@ -855,6 +943,16 @@
       inst[i].fault_vpn[longint'(vpn)] = 1;
     endfunction
 
+    function void mmu_translation_response(int i, logic [26:0] vpn, logic [26:0] ppn, bit write_ok);
+      if (write_ok) begin
+        inst[i].writable_ppn[longint'(ppn)] = 1;
+      end
+      else begin
+        inst[i].read_only_responses++;
+        inst[i].read_only_vpn[longint'(vpn)] = 1;
+      end
+    endfunction
+
     // share window over whole rounds of every engine
     function void share_start(longint target, longint at);
       share_active = 1;
--- a/tb/kladno_ces_tb.sv
+++ b/tb/kladno_ces_tb.sv
@@ -1243,6 +1243,7 @@
     mmu_ready_pattern.set(READY_RANDOM, 60);
     mmu_spurious_percent = 20;
     mmu_random_permissions = 1;
+    auto_clear = 1;
 
     // sixteen pages of instance 1 in one TLB set of four ways
     configure(1, 8'hFF, 4, 2);
@@ -1316,7 +1317,9 @@
     set_base(1, 27'h7_0707);
     wait_quiet(60000, "base change beside another instance");
 
-    // a base change on every instance with a complete transfer behind an outstanding one: both copied again
+    // a base change on every instance with a complete transfer behind an outstanding one: both copied again;
+    // pages stay writable here, since a write fault behind a held engine could not drain
+    mmu_random_permissions = 0;
     complete_behind_held(30);
     for (int i = 0; i < 8; i++) begin
       set_base(i, 27'(rng.next()));
@@ -1691,6 +1694,7 @@
 
     base_change_during_invalidate();
     count_event_behind_completions();
+    test_write_permission();
   endtask
 
   // a base change 10 cycles after a clear packet, inside the 32-cycle invalidation: the instance drains and
@@ -1819,6 +1823,434 @@
     mmu_delay_high = 20;
   endtask
 
+  // revision B: a destination page whose translation has write_ok clear faults its instance with code 3
+
+  task automatic wait_reported(int i, longint timeout, string what);
+    longint waited;
+    waited = 0;
+    while (!model.inst[i].reported && error_count == 0) begin
+      tick(1);
+      waited++;
+      if (waited > timeout) begin
+        fail($sformatf("%s: no fault report of instance %0d after %0d cycles", what, i, timeout));
+        hold_on_error();
+      end
+    end
+  endtask
+
+  function automatic void check_report(int i, logic [3:0] code, longint va, string what);
+    if (model.inst[i].report_code != code || longint'(model.inst[i].report_va) != va) begin
+      fail($sformatf("%s: report of instance %0d with code %0d va %h, expected code %0d va %h", what, i,
+                     model.inst[i].report_code, model.inst[i].report_va, code, 48'(va)));
+    end
+  endfunction
+
+  // a read-only page as a source: no fault, and its translation stays in the TLB
+  task automatic warm_read_only(int i, longint read_only_va, longint dst_va, string what);
+    longint seq;
+    longint halts;
+    halts = model.inst[i].halts;
+    seq = send(i, read_only_va, dst_va, 4 * KIB);
+    wait_retired(i, seq, 3000, what);
+    if (model.inst[i].halts != halts) begin
+      fail($sformatf("%s: instance %0d halted on a read-only source page", what, i));
+    end
+  endtask
+
+  // the page made writable, then the clear: the stale read-only word must not hit again, so the instance does
+  // not halt a second time and the transfer is copied again in full before its semaphore
+  task automatic write_fault_clear(int i, longint read_only_va, longint seq, string what);
+    longint halts;
+    halts = model.inst[i].halts;
+    model.set_read_only_page(i, vpn_of(read_only_va), 0);
+    clear_fault(i);
+    wait_halted(i, 0, 3000, what);
+    wait_retired(i, seq, 5000, what);
+    if (model.inst[i].halts != halts) begin
+      fail($sformatf("%s: instance %0d halted again after its page was made writable and cleared", what, i));
+    end
+  endtask
+
+  // a piece cut at a destination page boundary, only the second page read-only: the first chunk issues, the
+  // second faults at the boundary address
+  task automatic write_fault_page_boundary();
+    longint boundary;
+    longint seq;
+    transfer_c t;
+
+    configure(1, 8'h01, 1, 4);
+    boundary = page_va(1, 41, 1);
+    model.set_read_only_page(1, vpn_of(boundary), 1);
+    seq = send(1, page_va(1, 40, 0) + 512, boundary - 16 * KIB, 48 * KIB);
+    wait_halted(1, 1, 2000, "page boundary: write fault");
+    wait_reported(1, 200, "page boundary: report");
+    check_report(1, FAULT_WRITE, boundary, "page boundary");
+    tick(100);
+    t = model.inst[1].history[seq];
+    if (t.chunks_offered != 1 || !t.issued_end.exists(0) || t.issued_end[0] != 16 * KIB) begin
+      fail($sformatf("page boundary: %0d chunks offered before the clear, expected the 16 KiB below the boundary alone",
+                     t.chunks_offered));
+    end
+    write_fault_clear(1, boundary, seq, "page boundary: clear");
+  endtask
+
+  // a read-only destination found on a TLB hit while the transfer's first chunk is offered at a held engine:
+  // the offered chunk stays offered, and the instance resumes only once it has completed
+  task automatic write_fault_with_chunk_offered();
+    longint read_only;
+    longint seq;
+    longint halts;
+    bit offered;
+
+    configure(2, 8'h03, 2, 4);
+    read_only = page_va(2, 43, 0);
+    model.set_read_only_page(2, vpn_of(read_only), 1);
+    warm_read_only(2, read_only, read_only - 64 * KIB, "chunk offered: warm-up");
+    engine_ready_pattern[0].set(READY_NEVER);
+    engine_ready_pattern[1].set(READY_NEVER);
+    seq = send(2, read_only + 256 * KIB, read_only - 64 * KIB, 128 * KIB);
+    wait_halted(2, 1, 2000, "chunk offered: write fault");
+    offered = 0;
+    for (int e = 0; e < 2; e++) begin
+      if (model.offered[e] != null && model.offered[e].transfer == model.inst[2].history[seq]) begin
+        offered = 1;
+      end
+    end
+    if (!offered) begin
+      fail("chunk offered: no chunk of the transfer offered at a port when its instance halted");
+    end
+    wait_reported(2, 200, "chunk offered: report");
+    check_report(2, FAULT_WRITE, read_only, "chunk offered");
+
+    halts = model.inst[2].halts;
+    model.set_read_only_page(2, vpn_of(read_only), 0);
+    clear_fault(2);
+    tick(200);
+    if (!model.inst[2].halted) begin
+      fail("chunk offered: instance 2 resumed while its offered chunk had not been taken");
+    end
+    engine_ready_pattern[0].set(READY_ALWAYS);
+    engine_ready_pattern[1].set(READY_ALWAYS);
+    wait_halted(2, 0, 3000, "chunk offered: resume");
+    wait_retired(2, seq, 5000, "chunk offered: transfer");
+    if (model.inst[2].halts != halts) begin
+      fail("chunk offered: instance 2 halted again after the clear");
+    end
+  endtask
+
+  // one physical page, read-only for instance 3 and writable for instance 4: 4 copies on while 3 is halted
+  task automatic write_fault_shared_page();
+    longint read_only_va;
+    longint writable_va;
+    logic [26:0] ppn;
+    logic [26:0] writable_vpn;
+    longint seq_read_only;
+    longint seq_writable;
+    longint halts_writable;
+
+    configure(3, 8'h0F, 2, 4);
+    configure(4, 8'hF0, 2, 4);
+    read_only_va = page_va(3, 45, 0);
+    ppn = model.translate(3, model.inst[3].base_page, vpn_of(read_only_va));
+    writable_vpn = model.untranslate(4, model.inst[4].base_page, ppn);
+    writable_va = longint'(writable_vpn) << 21;
+    if (model.translate(4, model.inst[4].base_page, writable_vpn) != ppn) begin
+      fail("shared page: the page tables of instances 3 and 4 do not meet on one physical page");
+    end
+    model.set_read_only_page(3, vpn_of(read_only_va), 1);
+    halts_writable = model.inst[4].halts;
+    seq_read_only = send(3, page_va(3, 46, 0), read_only_va, 64 * KIB);
+    seq_writable = send(4, page_va(4, 46, 0), writable_va, 256 * KIB);
+    wait_halted(3, 1, 2000, "shared page: write fault");
+    wait_reported(3, 200, "shared page: report");
+    check_report(3, FAULT_WRITE, read_only_va, "shared page");
+    wait_retired(4, seq_writable, 5000, "shared page: writable instance");
+    if (!model.inst[3].halted || model.inst[4].halts != halts_writable) begin
+      fail("shared page: instance 4 halted, or instance 3 resumed before its clear");
+    end
+    write_fault_clear(3, read_only_va, seq_read_only, "shared page: clear");
+  endtask
+
+  // ER-1: the source misses and the destination, looked up behind it, is denied: code 3 at the destination
+  task automatic write_fault_after_source_miss();
+    longint read_only;
+    longint dst_va;
+    longint seq;
+
+    configure(5, 8'h01, 1, 4);
+    read_only = page_va(5, 47, 0);
+    model.set_read_only_page(5, vpn_of(read_only), 1);
+    warm_read_only(5, read_only, page_va(5, 47, 1), "source miss: warm-up");
+    dst_va = read_only + 8 * KIB;
+    seq = send(5, page_va(5, 48, 0) + 4 * KIB, dst_va, 16 * KIB);
+    wait_halted(5, 1, 2000, "source miss: write fault");
+    wait_reported(5, 200, "source miss: report");
+    check_report(5, FAULT_WRITE, dst_va, "ER-1 source miss then denied destination");
+    write_fault_clear(5, read_only, seq, "source miss: clear");
+  endtask
+
+  // ER-2: an MMU fault of instance 6 and a write fault of instance 7 on a TLB hit, the second descriptor 0 to 15
+  // cycles behind the first, so that one step puts both in one cycle; there the write fault is dropped and
+  // found again by the repeated lookup, three cycles behind the MMU's
+  task automatic write_fault_meets_mmu_fault();
+    longint mmu_va;
+    longint read_only;
+    longint seq_mmu;
+    longint seq_write;
+    longint gap[$];
+    string gaps;
+    bit crossed;
+
+    configure(6, 8'h01, 1, 4);
+    configure(7, 8'h02, 1, 4);
+    mmu_delay_low = 2;
+    mmu_delay_high = 2;
+    for (int k = 0; k < 16; k++) begin
+      mmu_va = page_va(6, 50, k);
+      read_only = page_va(7, 51, k);
+      model.set_read_only_page(7, vpn_of(read_only), 1);
+      warm_read_only(7, read_only, page_va(7, 52, k), "ER-2: warm-up");
+      model.set_fault_page(6, vpn_of(mmu_va), 1);
+      seq_mmu = send(6, mmu_va, page_va(6, 53, k), 4 * KIB);
+      wait_accepted(6, seq_mmu, 200, "ER-2: MMU fault descriptor");
+      tick(k);
+      seq_write = send(7, page_va(7, 52, k) + 64 * KIB, read_only + 64 * KIB, 4 * KIB);
+      wait_halted(6, 1, 2000, "ER-2: MMU fault");
+      wait_halted(7, 1, 2000, "ER-2: write fault");
+      wait_reported(6, 200, "ER-2: MMU fault report");
+      wait_reported(7, 200, "ER-2: write fault report");
+      check_report(6, FAULT_SRC, mmu_va, "ER-2 MMU fault");
+      check_report(7, FAULT_WRITE, read_only + 64 * KIB, "ER-2 write fault");
+      gap.push_back(model.inst[7].halt_cycle - model.inst[6].halt_cycle);
+      model.set_fault_page(6, vpn_of(mmu_va), 0);
+      clear_fault(6);
+      write_fault_clear(7, read_only, seq_write, "ER-2: clear");
+      wait_retired(6, seq_mmu, 5000, "ER-2: MMU fault transfer");
+    end
+    gaps = "";
+    crossed = 0;
+    foreach (gap[k]) begin
+      gaps = {gaps, $sformatf(" %0d", gap[k])};
+      if (k > 0 && gap[k - 1] < 0 && gap[k] > 0) begin
+        crossed = 1;
+      end
+    end
+    note($sformatf("ER-2: cycles from the MMU fault's halt to the write fault's, by delay:%s", gaps));
+    if (!crossed) begin
+      fail("ER-2: the sweep did not carry the write fault from ahead of the MMU fault to behind it");
+    end
+    mmu_delay_low = 2;
+    mmu_delay_high = 20;
+  endtask
+
+  // ER-2 within one instance on two engines: one report, of whichever fault came first, the MMU's where both
+  // meet in one cycle
+  task automatic write_fault_meets_own_mmu_fault();
+    longint mmu_va;
+    longint read_only;
+    longint seq_mmu;
+    longint seq_write;
+    int mmu_first;
+    int write_first;
+
+    configure(6, 8'h03, 4, 4);
+    mmu_delay_low = 2;
+    mmu_delay_high = 2;
+    mmu_first = 0;
+    write_first = 0;
+    for (int k = 0; k < 16; k++) begin
+      mmu_va = page_va(6, 54, k);
+      read_only = page_va(6, 55, k);
+      model.set_read_only_page(6, vpn_of(read_only), 1);
+      warm_read_only(6, read_only, page_va(6, 56, k), "ER-2 one instance: warm-up");
+      model.set_fault_page(6, vpn_of(mmu_va), 1);
+      seq_mmu = send(6, mmu_va, page_va(6, 56, k) + 64 * KIB, 4 * KIB);
+      wait_accepted(6, seq_mmu, 200, "ER-2 one instance: MMU fault descriptor");
+      tick(k);
+      seq_write = send(6, page_va(6, 56, k) + 128 * KIB, read_only + 64 * KIB, 4 * KIB);
+      wait_halted(6, 1, 2000, "ER-2 one instance: fault");
+      wait_reported(6, 200, "ER-2 one instance: report");
+      if (model.inst[6].report_code == FAULT_SRC) begin
+        check_report(6, FAULT_SRC, mmu_va, "ER-2 one instance");
+        mmu_first++;
+      end
+      else begin
+        check_report(6, FAULT_WRITE, read_only + 64 * KIB, "ER-2 one instance");
+        write_first++;
+      end
+      tick(40);
+      model.set_fault_page(6, vpn_of(mmu_va), 0);
+      write_fault_clear(6, read_only, seq_write, "ER-2 one instance: clear");
+    end
+    note($sformatf("ER-2 one instance: %0d reports of the MMU fault, %0d of the write fault", mmu_first, write_first));
+    if (mmu_first == 0 || write_first == 0) begin
+      fail("ER-2 one instance: the sweep did not carry the write fault from ahead of the MMU fault to behind it");
+    end
+    mmu_delay_low = 2;
+    mmu_delay_high = 20;
+  endtask
+
+  // ER-3: a base change 0 to 11 cycles after the descriptor of a write fault on a TLB hit; the fault wins, or is
+  // found again under the new base after the rewind, and the new base is used from the clear on
+  task automatic write_fault_meets_base_change();
+    longint read_only;
+    longint seq;
+    longint halts;
+    longint base_moved;
+    longint clear_moved;
+    logic [26:0] new_base;
+    logic [63:0] request;
+    longint delays[$];
+    string text;
+    bit refault;
+    int base_first;
+    int fault_first;
+
+    configure(4, 8'h01, 1, 4);
+    base_first = 0;
+    fault_first = 0;
+    for (int k = 0; k < 12; k++) begin
+      read_only = page_va(4, 57, k);
+      model.set_read_only_page(4, vpn_of(read_only), 1);
+      warm_read_only(4, read_only, page_va(4, 58, k), "ER-3: warm-up");
+      halts = model.inst[4].halts;
+      clear_port_log();
+      seq = send(4, page_va(4, 58, k) + 64 * KIB, read_only + 64 * KIB, 4 * KIB);
+      wait_accepted(4, seq, 200, "ER-3: descriptor");
+      tick(k);
+      new_base = 27'(rng.next());
+      set_base(4, new_base);
+      wait_moved(20, "ER-3: base change");
+      base_moved = cycle - 1;
+      wait_halted(4, 1, 3000, "ER-3: write fault");
+      wait_reported(4, 200, "ER-3: report");
+      check_report(4, FAULT_WRITE, read_only + 64 * KIB, "ER-3");
+      delays.push_back(model.inst[4].halt_cycle - base_moved);
+      refault = 0;
+      foreach (mmu_log_data[m]) begin
+        request = mmu_log_data[m];
+        if (request[56:54] == 3'd4 && mmu_log_cycle[m] > base_moved && mmu_log_cycle[m] < model.inst[4].halt_cycle) begin
+          refault = 1;
+        end
+      end
+      if (refault) begin
+        base_first++;
+      end
+      else begin
+        fault_first++;
+      end
+      model.set_read_only_page(4, vpn_of(read_only), 0);
+      clear_fault(4);
+      wait_moved(20, "ER-3: clear packet");
+      clear_moved = cycle - 1;
+      wait_halted(4, 0, 3000, "ER-3: resume");
+      wait_retired(4, seq, 5000, "ER-3: transfer");
+      if (model.inst[4].halts != halts + 1) begin
+        fail($sformatf("ER-3: instance 4 halted %0d times, expected once", model.inst[4].halts - halts));
+      end
+      foreach (mmu_log_data[m]) begin
+        request = mmu_log_data[m];
+        if (request[56:54] == 3'd4 && mmu_log_cycle[m] > clear_moved && request[53:27] != new_base) begin
+          fail($sformatf("ER-3: request of instance 4 in cycle %0d with base %h after the clear, expected %h",
+                         mmu_log_cycle[m], request[53:27], new_base));
+        end
+      end
+      port_log = 0;
+    end
+    text = "";
+    foreach (delays[k]) begin
+      text = {text, $sformatf(" %0d", delays[k])};
+    end
+    note($sformatf("ER-3: cycles from the base change to the halt, by delay:%s; %0d halts before the rewind, %0d after it",
+                   text, fault_first, base_first));
+    if (fault_first == 0 || base_first == 0) begin
+      fail("ER-3: the sweep did not carry the write fault from behind the base change to ahead of it");
+    end
+  endtask
+
+  // reset while a write fault's report waits at the port, in the drain after its clear, and for one cycle
+  // around the denied lookup: nothing of it is answered after the reset
+  task automatic write_fault_reset();
+    longint read_only;
+    longint seq;
+
+    // the report held at the port
+    configure(1, 8'h01, 1, 4);
+    read_only = page_va(1, 59, 0);
+    model.set_read_only_page(1, vpn_of(read_only), 1);
+    flt_ready_pattern.set(READY_NEVER);
+    seq = send(1, page_va(1, 60, 0), read_only, 4 * KIB);
+    wait_halted(1, 1, 2000, "reset with the report held: write fault");
+    wait_reported(1, 200, "reset with the report held: report");
+    tick(20);
+    apply_reset(3);
+    flt_ready_pattern.set(READY_ALWAYS);
+    configure(1, 8'h01, 1, 4);
+    seq = send(1, page_va(1, 60, 0), read_only, 4 * KIB);
+    wait_halted(1, 1, 2000, "after the reset: write fault");
+    wait_reported(1, 200, "after the reset: report");
+    check_report(1, FAULT_WRITE, read_only, "after the reset");
+    write_fault_clear(1, read_only, seq, "after the reset: clear");
+
+    // in the drain, with a chunk offered at a held engine
+    configure(2, 8'h03, 2, 4);
+    read_only = page_va(2, 59, 0);
+    model.set_read_only_page(2, vpn_of(read_only), 1);
+    warm_read_only(2, read_only, read_only - 64 * KIB, "reset in drain: warm-up");
+    engine_ready_pattern[0].set(READY_NEVER);
+    engine_ready_pattern[1].set(READY_NEVER);
+    seq = send(2, read_only + 256 * KIB, read_only - 64 * KIB, 128 * KIB);
+    wait_halted(2, 1, 2000, "reset in drain: write fault");
+    wait_reported(2, 200, "reset in drain: report");
+    model.set_read_only_page(2, vpn_of(read_only), 0);
+    clear_fault(2);
+    wait_moved(20, "reset in drain: clear packet");
+    tick(30);
+    if (!model.inst[2].halted) begin
+      fail("reset in drain: instance 2 resumed with a chunk offered at a held engine");
+    end
+    apply_reset(2);
+    engine_ready_pattern[0].set(READY_ALWAYS);
+    engine_ready_pattern[1].set(READY_ALWAYS);
+    configure(2, 8'h03, 2, 4);
+    seq = send(2, read_only + 256 * KIB, read_only - 64 * KIB, 128 * KIB);
+    wait_retired(2, seq, 3000, "after the reset in drain");
+
+    // a one-cycle reset 0 to 11 cycles after the descriptor, once on the denied lookup
+    for (int k = 0; k < 12; k++) begin
+      configure(3, 8'h01, 1, 4);
+      read_only = page_va(3, 61, k);
+      model.set_read_only_page(3, vpn_of(read_only), 1);
+      warm_read_only(3, read_only, page_va(3, 62, k), "one-cycle reset: warm-up");
+      seq = send(3, page_va(3, 62, k) + 64 * KIB, read_only + 64 * KIB, 4 * KIB);
+      wait_accepted(3, seq, 200, "one-cycle reset: descriptor");
+      tick(k);
+      apply_reset(1);
+      tick(2);
+      model.set_read_only_page(3, vpn_of(read_only), 0);
+      configure(3, 8'h01, 1, 4);
+      seq = send(3, page_va(3, 62, k) + 64 * KIB, read_only + 64 * KIB, 4 * KIB);
+      wait_retired(3, seq, 3000, "one-cycle reset: transfer after the reset");
+    end
+  endtask
+
+  task automatic test_write_permission();
+    auto_clear = 0;
+    mmu_random_permissions = 0;
+    mmu_delay_low = 2;
+    mmu_delay_high = 12;
+    write_fault_page_boundary();
+    write_fault_with_chunk_offered();
+    write_fault_shared_page();
+    write_fault_after_source_miss();
+    write_fault_meets_mmu_fault();
+    write_fault_meets_own_mmu_fault();
+    write_fault_meets_base_change();
+    write_fault_reset();
+    wait_quiet(5000, "write permission cases");
+    mmu_delay_high = 20;
+  endtask
+
   // +test=completion: DR-1, DR-4, SR-1, out-of-order and held completions
   task automatic test_completion();
     longint seq;
