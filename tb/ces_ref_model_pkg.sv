package ces_ref_model_pkg;

  import ces_bench_pkg::*;

  localparam logic [63:0] TABLE_MULTIPLIER = 64'h05A3_C2B5;
  localparam int QUEUE_DEPTH = 64;
  localparam int TAG_WINDOW = 32;
  localparam int BASE_WINDOW = 5;
  // chunks an engine may still offer for an instance after it left the mask: the piece on the
  // piece bus, the one in the chunker and the chunks already cut, at most three a piece
  localparam int CONFIG_GRACE_CHUNKS = 16;

  function automatic logic [63:0] mix(logic [63:0] value);
    value = value ^ (value >> 30);
    value = value * 64'hBF58_476D_1CE4_E5B9;
    value = value ^ (value >> 27);
    value = value * 64'h94D0_49BB_1331_11EB;
    value = value ^ (value >> 31);
    return value;
  endfunction

  function automatic longint minimum(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint maximum(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // one descriptor from acceptance to its semaphore write
  class transfer_c;
    int inst;
    longint seq;
    int tag;
    longint src;
    longint dst;
    longint length;
    logic [47:0] sem_address;
    logic [63:0] payload;
    longint chunk_bytes;
    longint largest_chunk;
    bit exact_cut;
    bit rewind_allowed;
    longint accept_cycle;
    longint first_offer_cycle;
    longint last_completion_cycle;
    longint semaphore_cycle;
    longint issued_end[longint];
    longint done_end[longint];
    longint covered;
    int outstanding;
    int chunks_offered;
    int engines_used;

    function new();
      first_offer_cycle = -1;
      last_completion_cycle = -1;
      semaphore_cycle = -1;
      covered = 0;
      outstanding = 0;
      chunks_offered = 0;
      engines_used = 0;
      rewind_allowed = 0;
    endfunction

    // a chunk of this transfer may start at this offset, when its pieces were all cut at one size
    function bit is_chunk_start(longint offset);
      longint piece_start;
      longint src_offset;
      longint dst_offset;
      piece_start = (offset / chunk_bytes) * chunk_bytes;
      src_offset = (src + offset) % PAGE_BYTES;
      dst_offset = (dst + offset) % PAGE_BYTES;
      return (offset == piece_start) || (src_offset == 0) || (dst_offset == 0);
    endfunction

    function longint expected_length(longint offset);
      longint piece_start;
      longint piece_end;
      longint src_offset;
      longint dst_offset;
      piece_start = (offset / chunk_bytes) * chunk_bytes;
      piece_end = minimum(piece_start + chunk_bytes, length);
      src_offset = (src + offset) % PAGE_BYTES;
      dst_offset = (dst + offset) % PAGE_BYTES;
      return minimum(piece_end - offset, minimum(PAGE_BYTES - src_offset, PAGE_BYTES - dst_offset));
    endfunction

    // first byte not covered by completed chunks
    function longint covered_to();
      longint reach;
      reach = 0;
      foreach (done_end[offset]) begin
        if (offset > reach) begin
          break;
        end
        if (done_end[offset] > reach) begin
          reach = done_end[offset];
        end
      end
      return reach;
    endfunction
  endclass

  class chunk_c;
    int engine;
    int inst;
    int tag;
    logic [127:0] data;
    longint length;
    longint offset;
    transfer_c transfer;
    longint offer_cycle;
    longint take_cycle;
    longint due_cycle;
  endclass

  class instance_c;
    transfer_c queue[$];
    transfer_c history[longint];
    longint accepted;
    longint retired;
    logic [7:0] mask;
    int weight;
    int chunk_code;
    logic [26:0] base_page;
    logic [26:0] old_base_page[$];
    longint old_base_cycle[$];
    int grace_chunks[8];
    bit halted;
    longint halt_cycle;
    longint resume_cycle;
    longint clear_cycle;
    bit reported;
    bit report_taken;
    longint coverage_start;
    int fault_responses;
    bit fault_vpn[longint];
    bit pages[longint];
    longint chunks;
    longint bytes;
    longint chunks_taken;
    longint halts;

    function new();
      mask = 8'h00;
      weight = 0;
      chunk_code = 4;
      base_page = '0;
      for (int e = 0; e < 8; e++) begin
        grace_chunks[e] = 0;
      end
      halted = 0;
      halt_cycle = -1;
      resume_cycle = -1;
      clear_cycle = -1;
      reported = 0;
      report_taken = 0;
      coverage_start = 0;
      fault_responses = 0;
      accepted = 0;
      retired = 0;
      chunks = 0;
      bytes = 0;
      chunks_taken = 0;
      halts = 0;
    endfunction

    function bit halted_in(longint at);
      if (halt_cycle < 0) begin
        return 0;
      end
      if (halted) begin
        return at >= halt_cycle;
      end
      return (at >= halt_cycle) && (at < resume_cycle);
    endfunction

    // transfers at the head whose bytes are all done: the block may already have retired them
    function int leading_complete();
      int count;
      count = 0;
      foreach (queue[k]) begin
        if (queue[k].covered < queue[k].length || queue[k].outstanding != 0) begin
          break;
        end
        count++;
      end
      return count;
    endfunction
  endclass

  // copying starts again: only chunks first offered from the start cycle on count towards the coverage of
  // the unretired transfers, except a leading run that completed before the bound and may have retired
  function automatic void restart_coverage(instance_c state, longint start, longint bound);
    bit keep;
    keep = 1;
    foreach (state.queue[k]) begin
      if (keep && state.queue[k].covered >= state.queue[k].length && state.queue[k].outstanding == 0
          && state.queue[k].last_completion_cycle < bound) begin
        continue;
      end
      keep = 0;
      state.queue[k].done_end.delete();
      state.queue[k].covered = 0;
      state.queue[k].last_completion_cycle = -1;
    end
    state.coverage_start = start;
  endfunction

  // transaction-level model of the scheduler: what may be offered at each port, checked as it appears
  class ces_ref_model;
    instance_c inst[8];
    chunk_c offered[8];
    logic [63:0] multiplier_inverse;
    bit fault_pages[longint];

    // figures and case statistics
    longint last_timestamp;
    longint completion_cycle_of[256];
    int completion_count_of[256];
    int same_cycle_completions;
    longint issue_with_completion;
    longint early_last_completions;
    longint clears_without_halt;
    bit log_engine;
    int engine_log[8][$];

    // share window
    bit share_active;
    longint share_target;
    longint share_start_cycle;
    longint share_end_cycle;
    longint share_chunks;
    longint engine_bytes[8];
    longint engine_inst_bytes[8][8];
    bit engine_done[8];

    // deficit round robin of each engine, followed from the pieces it offers
    bit drr_active;
    longint drr_quantum[8];
    longint drr_deficit[8][8];
    longint drr_round_deficit[8][8];
    int drr_round[8];
    int drr_first_round;
    int drr_last_round;
    longint drr_start_cycle[8];
    longint drr_end_cycle[8];
    longint drr_bytes[8][8];
    longint drr_carry[8][8];
    longint drr_offer_cycle[$];
    int drr_piece_chunks[8];
    longint drr_pieces_of[4];
    longint drr_page_cuts;
    longint drr_short_chunks;

    // handshakes since the last reset
    longint epoch_offered;
    longint epoch_taken;
    longint epoch_completed;
    longint epoch_semaphores_offered;
    longint epoch_semaphores_taken;
    longint epoch_faults_offered;
    longint epoch_faults_taken;
    longint epoch_mmu_requests;
    longint epoch_mmu_responses;

    function new();
      logic [63:0] inverse;
      inverse = TABLE_MULTIPLIER;
      for (int k = 0; k < 5; k++) begin
        inverse = inverse * (64'd2 - TABLE_MULTIPLIER * inverse);
      end
      multiplier_inverse = inverse;
      same_cycle_completions = 0;
      issue_with_completion = 0;
      early_last_completions = 0;
      clears_without_halt = 0;
      log_engine = 0;
      share_active = 0;
      drr_active = 0;
      reset(0);
    endfunction

    function void reset(longint at);
      for (int i = 0; i < 8; i++) begin
        inst[i] = new();
      end
      for (int e = 0; e < 8; e++) begin
        offered[e] = null;
      end
      for (int k = 0; k < 256; k++) begin
        completion_cycle_of[k] = -1;
        completion_count_of[k] = 0;
      end
      last_timestamp = 0;
      epoch_offered = 0;
      epoch_taken = 0;
      epoch_completed = 0;
      epoch_semaphores_offered = 0;
      epoch_semaphores_taken = 0;
      epoch_faults_offered = 0;
      epoch_faults_taken = 0;
      epoch_mmu_requests = 0;
      epoch_mmu_responses = 0;
    endfunction

    // page table: for one instance and base, a bijection from virtual to physical page numbers
    function logic [63:0] table_key(int i, logic [26:0] base);
      return mix({29'(i), base, 8'hA5});
    endfunction

    function logic [26:0] translate(int i, logic [26:0] base, logic [26:0] vpn);
      logic [63:0] key;
      logic [63:0] product;
      key = table_key(i, base);
      product = 64'(vpn ^ key[26:0]) * TABLE_MULTIPLIER;
      return product[26:0] ^ key[53:27];
    endfunction

    function logic [26:0] untranslate(int i, logic [26:0] base, logic [26:0] ppn);
      logic [63:0] key;
      logic [63:0] product;
      key = table_key(i, base);
      product = 64'(ppn ^ key[53:27]) * multiplier_inverse;
      return product[26:0] ^ key[26:0];
    endfunction

    function longint page_key(int i, logic [26:0] vpn);
      return (longint'(i) << 27) | longint'(vpn);
    endfunction

    function bit page_faults(int i, logic [26:0] vpn);
      return fault_pages.exists(page_key(i, vpn));
    endfunction

    function void set_fault_page(int i, logic [26:0] vpn, bit faults);
      if (faults) begin
        fault_pages[page_key(i, vpn)] = 1;
      end
      else if (fault_pages.exists(page_key(i, vpn))) begin
        fault_pages.delete(page_key(i, vpn));
      end
    endfunction

    function void repair_instance(int i);
      longint keys[$];
      foreach (fault_pages[key]) begin
        if ((key >> 27) == i) begin
          keys.push_back(key);
        end
      end
      foreach (keys[k]) begin
        fault_pages.delete(keys[k]);
      end
    endfunction

    function int fault_page_count(int i);
      int count;
      count = 0;
      foreach (fault_pages[key]) begin
        if ((key >> 27) == i) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit engine_allowed(int i, int e);
      if (inst[i].mask[e] && inst[i].weight != 0) begin
        return 1;
      end
      if (inst[i].grace_chunks[e] > 0) begin
        inst[i].grace_chunks[e]--;
        return 1;
      end
      return 0;
    endfunction

    // ingress

    function void accept_descriptor(int i, logic [255:0] data, longint at);
      transfer_c t;
      instance_c state;
      int occupancy;
      longint first_page;
      longint last_page;
      state = inst[i];
      t = new();
      t.inst = i;
      t.seq = state.accepted;
      t.tag = int'(state.accepted % TAG_WINDOW);
      t.src = longint'(data[47:0]);
      t.dst = longint'(data[95:48]);
      t.length = longint'(data[127:96]);
      t.sem_address = data[175:128];
      t.payload = data[239:176];
      t.chunk_bytes = chunk_size_of(state.chunk_code);
      t.largest_chunk = t.chunk_bytes;
      t.exact_cut = 1;
      t.accept_cycle = at;

      // queue space
      occupancy = int'(state.accepted - state.retired) - state.leading_complete();
      if (occupancy >= QUEUE_DEPTH) begin
        fail($sformatf("descriptor of instance %0d accepted with %0d descriptors unretired", i, occupancy));
      end

      if (t.length > 0) begin
        first_page = t.src >> 21;
        last_page = (t.src + t.length - 1) >> 21;
        for (longint p = first_page; p <= last_page && p < first_page + 4096; p++) begin
          state.pages[p] = 1;
        end
        first_page = t.dst >> 21;
        last_page = (t.dst + t.length - 1) >> 21;
        for (longint p = first_page; p <= last_page && p < first_page + 4096; p++) begin
          state.pages[p] = 1;
        end
      end

      state.queue.push_back(t);
      state.history[t.seq] = t;
      state.accepted++;
    endfunction

    function void configure(int i, logic [255:0] data, longint at);
      instance_c state;
      longint old_size;
      longint new_size;
      bit old_enabled;
      bit new_enabled;
      state = inst[i];

      if (data[252]) begin
        old_size = chunk_size_of(state.chunk_code);
        new_size = chunk_size_of(int'(data[14:12]));
        for (int e = 0; e < 8; e++) begin
          old_enabled = state.mask[e] && state.weight != 0;
          new_enabled = data[e] && data[11:8] != 0;
          if (old_enabled && !new_enabled) begin
            state.grace_chunks[e] = CONFIG_GRACE_CHUNKS;
          end
        end
        if (new_size != old_size) begin
          foreach (state.queue[k]) begin
            state.queue[k].exact_cut = 0;
            state.queue[k].largest_chunk = maximum(state.queue[k].largest_chunk, new_size);
          end
        end
        state.mask = data[7:0];
        state.weight = int'(data[11:8]);
        state.chunk_code = int'(data[14:12]);
      end

      if (data[253]) begin
        state.old_base_page.push_back(state.base_page);
        state.old_base_cycle.push_back(at);
        if (state.old_base_page.size() > 4) begin
          void'(state.old_base_page.pop_front());
          void'(state.old_base_cycle.pop_front());
        end
        state.base_page = data[63:37];
        foreach (state.queue[k]) begin
          state.queue[k].rewind_allowed = 1;
        end
        restart_coverage(state, at + BASE_WINDOW, at + BASE_WINDOW);
      end

      if (data[254]) begin
        if (state.halted) begin
          state.clear_cycle = at;
          foreach (state.queue[k]) begin
            state.queue[k].rewind_allowed = 1;
          end
        end
        else begin
          clears_without_halt++;
        end
      end
    endfunction

    // engine ports

    function transfer_c find_transfer(int i, int tag, logic [47:0] src_pa, logic [47:0] dst_pa,
                                      longint length, longint at, output longint offset);
      instance_c state;
      logic [26:0] bases[$];
      logic [26:0] vpn;
      longint va;
      longint dva;
      state = inst[i];
      bases.push_back(state.base_page);
      foreach (state.old_base_page[k]) begin
        if (at - state.old_base_cycle[k] < BASE_WINDOW) begin
          bases.push_back(state.old_base_page[k]);
        end
      end
      foreach (state.queue[k]) begin
        if (state.queue[k].tag != tag) begin
          continue;
        end
        foreach (bases[b]) begin
          vpn = untranslate(i, bases[b], src_pa[47:21]);
          va = (longint'(vpn) << 21) | longint'(src_pa[20:0]);
          offset = va - state.queue[k].src;
          if (offset < 0 || offset + length > state.queue[k].length) begin
            continue;
          end
          dva = state.queue[k].dst + offset;
          if (translate(i, bases[b], dva[47:21]) == dst_pa[47:21] && dva[20:0] == longint'(dst_pa[20:0])) begin
            return state.queue[k];
          end
        end
      end
      offset = -1;
      return null;
    endfunction

    function void chunk_offered(int e, logic [127:0] data, longint at);
      chunk_c chunk;
      transfer_c t;
      instance_c state;
      longint offset;
      int i;
      int tag;
      int key;
      longint length;
      logic [47:0] src_pa;
      logic [47:0] dst_pa;

      chunk = new();
      chunk.engine = e;
      chunk.data = data;
      chunk.offer_cycle = at;
      offered[e] = chunk;
      epoch_offered++;
      if ($isunknown(data)) begin
        fail($sformatf("engine %0d chunk has unknown bits: %h", e, data));
        return;
      end
      i = int'(data[119:117]);
      tag = int'(data[116:112]);
      length = longint'(data[111:96]) + 1;
      src_pa = data[47:0];
      dst_pa = data[95:48];
      chunk.inst = i;
      chunk.tag = tag;
      chunk.length = length;
      state = inst[i];
      state.chunks++;
      state.bytes += length;

      if (data[127:120] != 0) begin
        fail($sformatf("engine %0d chunk reserved bits %h", e, data[127:120]));
      end
      if (!engine_allowed(i, e)) begin
        fail($sformatf("chunk of instance %0d on engine %0d, outside mask %h or at weight %0d",
                       i, e, state.mask, state.weight));
      end
      if (state.halted_in(at - 1)) begin
        fail($sformatf("new chunk of instance %0d on engine %0d after flt_halted rose", i, e));
      end
      if (longint'(src_pa[20:0]) + length > PAGE_BYTES || longint'(dst_pa[20:0]) + length > PAGE_BYTES) begin
        fail($sformatf("chunk on engine %0d crosses a 2 MiB page: src %h dst %h len %0d", e, src_pa, dst_pa, length));
      end

      t = find_transfer(i, tag, src_pa, dst_pa, length, at, offset);
      if (t == null) begin
        fail($sformatf("chunk on engine %0d (inst %0d tag %0d src %h dst %h len %0d) lies in no open transfer under the page table",
                       e, i, tag, src_pa, dst_pa, length));
        return;
      end
      chunk.transfer = t;
      chunk.offset = offset;
      drr_chunk(e, i, t, offset, length, at);

      if (length > t.largest_chunk) begin
        fail($sformatf("chunk of %0d bytes longer than the chunk size %0d of instance %0d", length, t.largest_chunk, i));
      end
      if (t.exact_cut) begin
        if (!t.is_chunk_start(offset) || length != t.expected_length(offset)) begin
          fail($sformatf("chunk at offset %0d of %0d bytes of transfer %0d.%0d, expected a cut at %0d bytes",
                         offset, length, i, t.seq, t.expected_length(offset)));
        end
      end
      if (t.issued_end.exists(offset) && !t.rewind_allowed) begin
        fail($sformatf("bytes %0d to %0d of transfer %0d.%0d issued twice without a fault or base change",
                       offset, offset + length, i, t.seq));
      end
      t.issued_end[offset] = offset + length;
      if (t.seq >= state.retired + state.leading_complete() + TAG_WINDOW) begin
        fail($sformatf("transfer %0d.%0d open with %0d transfers unretired ahead", i, t.seq, t.seq - state.retired));
      end
      t.outstanding++;
      t.chunks_offered++;
      t.engines_used |= (1 << e);
      if (t.first_offer_cycle < 0) begin
        t.first_offer_cycle = at;
      end

      // statistics
      key = i * 32 + tag;
      if (completion_cycle_of[key] == at) begin
        issue_with_completion++;
      end
      if (log_engine) begin
        engine_log[e].push_back(i);
      end
      if (share_active && !engine_done[e]) begin
        engine_bytes[e] += length;
        engine_inst_bytes[e][i] += length;
        if (engine_bytes[e] >= share_target) begin
          engine_done[e] = 1;
          if (share_end_cycle < 0) begin
            share_end_cycle = at;
          end
        end
        if (share_end_cycle < 0 || share_end_cycle == at) begin
          share_chunks++;
        end
      end
    endfunction

    function chunk_c chunk_taken(int e, longint at);
      chunk_c chunk;
      chunk = offered[e];
      offered[e] = null;
      epoch_taken++;
      if (chunk == null) begin
        fail($sformatf("engine %0d took a chunk that was never offered", e));
        return null;
      end
      chunk.take_cycle = at;
      if (chunk.transfer != null) begin
        inst[chunk.inst].chunks_taken++;
      end
      return chunk;
    endfunction

    function void chunk_completed(chunk_c chunk, longint at);
      transfer_c t;
      int key;
      epoch_completed++;
      t = chunk.transfer;
      if (t == null) begin
        return;
      end
      t.outstanding--;

      // a chunk offered before the instance's copying started again covers nothing
      if (chunk.offer_cycle >= inst[chunk.inst].coverage_start) begin
        if (!t.done_end.exists(chunk.offset)) begin
          t.covered += chunk.length;
          t.done_end[chunk.offset] = chunk.offset + chunk.length;
        end
        else if (t.done_end[chunk.offset] < chunk.offset + chunk.length) begin
          t.done_end[chunk.offset] = chunk.offset + chunk.length;
        end
      end
      if (at > t.last_completion_cycle) begin
        t.last_completion_cycle = at;
      end
      if (chunk.offset + chunk.length == t.length && t.covered < t.length) begin
        early_last_completions++;
      end
      key = chunk.inst * 32 + chunk.tag;
      if (completion_cycle_of[key] == at) begin
        completion_count_of[key]++;
      end
      else begin
        completion_cycle_of[key] = at;
        completion_count_of[key] = 1;
      end
      if (completion_count_of[key] > same_cycle_completions) begin
        same_cycle_completions = completion_count_of[key];
      end
    endfunction

    function int outstanding_of(int i);
      int count;
      count = 0;
      foreach (inst[i].queue[k]) begin
        count += inst[i].queue[k].outstanding;
      end
      return count;
    endfunction

    // semaphore port

    function void semaphore_offered(int i, logic [47:0] address, logic [127:0] data, bit port_busy, longint at);
      transfer_c t;
      instance_c state;
      longint timestamp;
      longint since_reset;
      longint reach;
      if ($isunknown({i, address, data})) begin
        fail($sformatf("semaphore write has unknown bits: inst %0d addr %h data %h", i, address, data));
        return;
      end
      state = inst[i];
      if (state.queue.size() == 0) begin
        fail($sformatf("semaphore write of instance %0d (addr %h) with no unretired transfer", i, address));
        return;
      end
      t = state.queue[0];
      if (address != t.sem_address || data[63:0] != t.payload) begin
        fail($sformatf("semaphore write of instance %0d: addr %h payload %h, expected transfer %0d with addr %h payload %h",
                       i, address, data[63:0], t.seq, t.sem_address, t.payload));
      end

      timestamp = longint'(data[127:64]);
      since_reset = at - reset_release_cycle;
      if (timestamp < last_timestamp) begin
        fail($sformatf("semaphore timestamp %0d below the previous %0d", timestamp, last_timestamp));
      end
      if (timestamp > since_reset + 1 || timestamp < since_reset - 6) begin
        fail($sformatf("semaphore timestamp %0d, expected about %0d cycles since reset", timestamp, since_reset));
      end
      last_timestamp = timestamp;

      if (t.outstanding != 0) begin
        fail($sformatf("semaphore of transfer %0d.%0d with %0d chunks offered or taken and not completed",
                       i, t.seq, t.outstanding));
      end
      reach = t.covered_to();
      if (reach < t.length) begin
        fail($sformatf("semaphore of transfer %0d.%0d before byte %0d of %0d was copied", i, t.seq, reach, t.length));
      end
      if (t.last_completion_cycle >= at) begin
        fail($sformatf("semaphore of transfer %0d.%0d in the cycle of its last completion", i, t.seq));
      end
      if (state.halted_in(at - 1) && state.halted_in(at - 2) && !port_busy) begin
        fail($sformatf("semaphore of instance %0d written while flt_halted is high", i));
      end
      t.semaphore_cycle = at;
      void'(state.queue.pop_front());
      state.retired++;
    endfunction

    // fault port

    function void fault_offered(int i, logic [3:0] code, logic [47:0] va, bit halted_now, longint at);
      instance_c state;
      longint offset;
      bit found;
      state = inst[i];
      if (code != FAULT_SRC && code != FAULT_DST) begin
        fail($sformatf("fault report of instance %0d with code %0d", i, code));
      end
      if (!halted_now) begin
        fail($sformatf("fault report of instance %0d offered while flt_halted[%0d] is low", i, i));
      end
      if (state.reported) begin
        fail($sformatf("second fault report of instance %0d before its clear", i));
      end
      state.reported = 1;
      if (!state.fault_vpn.exists(longint'(va[47:21]))) begin
        fail($sformatf("fault report of instance %0d at va %h, a page the MMU did not fault", i, va));
      end
      found = 0;
      foreach (state.queue[k]) begin
        offset = longint'(va) - ((code == FAULT_SRC) ? state.queue[k].src : state.queue[k].dst);
        if (offset >= 0 && offset < state.queue[k].length) begin
          if (!state.queue[k].exact_cut || state.queue[k].is_chunk_start(offset)) begin
            found = 1;
          end
        end
      end
      if (!found) begin
        fail($sformatf("fault report of instance %0d code %0d va %h is the start of no chunk of an open transfer",
                       i, code, va));
      end
    endfunction

    function void halted_rise(int i, longint at);
      instance_c state;
      state = inst[i];
      if (state.fault_responses == 0) begin
        fail($sformatf("flt_halted[%0d] rose with no fault response for the instance", i));
      end
      state.halted = 1;
      state.halt_cycle = at;
      state.halts++;
    endfunction

    function void halted_fall(int i, longint at);
      instance_c state;
      state = inst[i];
      if (state.clear_cycle < state.halt_cycle || state.clear_cycle >= at) begin
        fail($sformatf("flt_halted[%0d] fell with no clear packet since it rose", i));
      end
      if (!state.reported) begin
        fail($sformatf("flt_halted[%0d] fell with no fault report offered", i));
      end
      else if (!state.report_taken) begin
        fail($sformatf("flt_halted[%0d] fell before the fault report of the instance was taken", i));
      end
      if (outstanding_of(i) != 0) begin
        fail($sformatf("instance %0d resumed with %0d chunks offered and not completed", i, outstanding_of(i)));
      end
      restart_coverage(state, at, state.halt_cycle);
      state.halted = 0;
      state.resume_cycle = at;
      state.reported = 0;
      state.report_taken = 0;
      state.fault_responses = 0;
    endfunction

    function void fault_taken(int i);
      instance_c state;
      state = inst[i];
      if (!state.reported) begin
        fail($sformatf("fault report of instance %0d taken with none offered", i));
      end
      state.report_taken = 1;
    endfunction

    // MMU port

    function bit mmu_request(logic [63:0] data, longint at);
      int i;
      logic [26:0] vpn;
      logic [26:0] base;
      bit base_ok;
      instance_c state;
      if ($isunknown(data)) begin
        fail($sformatf("MMU request has unknown bits: %h", data));
        return 0;
      end
      if (data[63:60] != 0) begin
        fail($sformatf("MMU request reserved bits %h", data[63:60]));
      end
      i = int'(data[56:54]);
      vpn = data[26:0];
      base = data[53:27];
      state = inst[i];
      if (!state.pages.exists(longint'(vpn))) begin
        fail($sformatf("MMU request of instance %0d for page %h of no transfer", i, vpn));
      end
      base_ok = (base == state.base_page);
      foreach (state.old_base_page[k]) begin
        if (base == state.old_base_page[k] && at - state.old_base_cycle[k] < 1000) begin
          base_ok = 1;
        end
      end
      if (!base_ok) begin
        fail($sformatf("MMU request of instance %0d with base %h, configured %h", i, base, state.base_page));
      end
      return 1;
    endfunction

    function void mmu_fault_response(int i, logic [26:0] vpn);
      inst[i].fault_responses++;
      inst[i].fault_vpn[longint'(vpn)] = 1;
    endfunction

    // share window over whole rounds of every engine
    function void share_start(longint target, longint at);
      share_active = 1;
      share_target = target;
      share_start_cycle = at;
      share_end_cycle = -1;
      share_chunks = 0;
      for (int e = 0; e < 8; e++) begin
        engine_done[e] = 0;
        engine_bytes[e] = 0;
        for (int i = 0; i < 8; i++) begin
          engine_inst_bytes[e][i] = 0;
        end
      end
    endfunction

    function bit share_finished();
      for (int e = 0; e < 8; e++) begin
        if (!engine_done[e]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Each engine's arbiter is followed from the pieces it offers, with every instance backlogged on it. A piece
    // starts at a multiple of its chunk size inside its transfer and is charged its length. A piece whose
    // instance has no credit left shows that the credit was raised since the engine's last piece: every other
    // instance must then be out of credit too, and every instance is raised by its quantum. Rounds are counted
    // from these raises, and the bytes of rounds first to last - 1 are summed for each engine and instance.
    function void drr_start(longint quantum[8], longint deficit[8][8], int first_round, int last_round);
      drr_active = 1;
      drr_first_round = first_round;
      drr_last_round = last_round;
      drr_offer_cycle.delete();
      drr_page_cuts = 0;
      drr_short_chunks = 0;
      for (int k = 0; k < 4; k++) begin
        drr_pieces_of[k] = 0;
      end
      for (int i = 0; i < 8; i++) begin
        drr_quantum[i] = quantum[i];
      end
      for (int e = 0; e < 8; e++) begin
        drr_round[e] = 0;
        drr_piece_chunks[e] = 0;
        drr_start_cycle[e] = -1;
        drr_end_cycle[e] = -1;
        for (int i = 0; i < 8; i++) begin
          drr_deficit[e][i] = deficit[e][i];
          drr_round_deficit[e][i] = 0;
          drr_bytes[e][i] = 0;
          drr_carry[e][i] = 0;
        end
      end
    endfunction

    function void drr_chunk(int e, int i, transfer_c t, longint offset, longint length, longint at);
      bit raise;
      if (!drr_active) begin
        return;
      end
      if (!t.exact_cut) begin
        fail($sformatf("engine %0d: transfer %0d.%0d changed chunk size while its deficits were followed", e, i, t.seq));
        return;
      end
      if (offset % t.chunk_bytes == 0) begin
        if (drr_deficit[e][i] <= 0) begin
          raise = 1;
          for (int j = 0; j < 8; j++) begin
            if (drr_deficit[e][j] > 0) begin
              raise = 0;
              fail($sformatf("engine %0d: piece of instance %0d at deficit %0d while instance %0d still holds %0d",
                             e, i, drr_deficit[e][i], j, drr_deficit[e][j]));
            end
          end
          if (raise) begin
            drr_round[e]++;
            for (int j = 0; j < 8; j++) begin
              drr_round_deficit[e][j] = drr_deficit[e][j];
              drr_deficit[e][j] += drr_quantum[j];
            end
            if (drr_round[e] == drr_first_round) begin
              drr_start_cycle[e] = at;
              for (int j = 0; j < 8; j++) begin
                drr_carry[e][j] = drr_round_deficit[e][j];
              end
            end
            if (drr_round[e] == drr_last_round) begin
              drr_end_cycle[e] = at;
              for (int j = 0; j < 8; j++) begin
                drr_carry[e][j] -= drr_round_deficit[e][j];
              end
            end
          end
        end
        drr_deficit[e][i] -= minimum(t.chunk_bytes, t.length - offset);
      end
      if (drr_round[e] >= drr_first_round && drr_round[e] < drr_last_round) begin
        drr_bytes[e][i] += length;

        // cuts: chunks of each piece, chunks that start at a page, chunks below the chunk size
        if (offset % t.chunk_bytes == 0) begin
          drr_pieces_of[minimum(drr_piece_chunks[e], 3)]++;
          drr_piece_chunks[e] = 0;
        end
        else begin
          drr_page_cuts++;
        end
        drr_piece_chunks[e]++;
        if (length < t.chunk_bytes) begin
          drr_short_chunks++;
        end
      end
      drr_offer_cycle.push_back(at);
    endfunction

    function bit drr_finished();
      for (int e = 0; e < 8; e++) begin
        if (drr_round[e] < drr_last_round) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function longint unretired();
      longint count;
      count = 0;
      for (int i = 0; i < 8; i++) begin
        count += inst[i].queue.size();
      end
      return count;
    endfunction
  endclass

  ces_ref_model model;

endpackage
