module ces_tlb import ces_pkg::*; (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [NUM_INST-1:0][26:0] cfg_pt_base_page,
  input  logic [NUM_INST-1:0]       inst_stop,
  input  logic [NUM_ENG-1:0]        lk_req_valid,
  input  lookup_req_t [NUM_ENG-1:0] lk_req,
  output logic [NUM_ENG-1:0]        lk_gnt,
  output logic                      lk_rsp_valid,
  output lookup_rsp_t               lk_rsp,
  output logic [NUM_ENG-1:0]        miss_busy,
  output logic                      fault_valid,
  output fault_event_t              fault,
  input  logic                      tlb_inval_valid,
  input  logic [2:0]                tlb_inval_inst,
  output logic                      tlb_inval_done,
  output logic                      mmu_req_valid,
  output logic [63:0]               mmu_req_data,
  input  logic                      mmu_req_ready,
  input  logic                      mmu_rsp_valid,
  input  logic [63:0]               mmu_rsp_data
);

  typedef enum logic [2:0] {
    STATE_CLEAR,
    STATE_IDLE,
    STATE_READ,
    STATE_WRITE,
    STATE_INVAL
  } tlb_state_t;

  typedef struct packed {
    logic [2:0]  miss_id;
    logic        fault;
    logic        write_ok;
    logic        read_ok;
    logic [26:0] ppn;
  } response_t;

  localparam int RSP_DEPTH = 8;

  // one-hot pick of the first request above the last granted one, else the first request
  function automatic logic [NUM_ENG-1:0] round_robin(
    input logic [NUM_ENG-1:0] request,
    input logic [NUM_ENG-1:0] above_last
  );
    logic [NUM_ENG-1:0] request_above;
    request_above = request & above_last;
    if (request_above != '0) begin
      return request_above & (~request_above + 1'b1);
    end
    return request & (~request + 1'b1);
  endfunction

  // engines above the one given as one-hot
  function automatic logic [NUM_ENG-1:1] above(input logic [NUM_ENG-2:0] one_hot);
    logic [NUM_ENG-1:1] mask;
    mask[1] = one_hot[0];
    for (int e = 2; e < NUM_ENG; e++) begin
      mask[e] = mask[e - 1] | one_hot[e - 1];
    end
    return mask;
  endfunction

  function automatic logic [ENG_W-1:0] encode(input logic [NUM_ENG-1:0] one_hot);
    logic [ENG_W-1:0] index;
    index = '0;
    for (int e = 0; e < NUM_ENG; e++) begin
      index |= one_hot[e] ? ENG_W'(e) : '0;
    end
    return index;
  endfunction

  tlb_state_t state_q;
  tlb_state_t state_d;
  logic [7:0] wipe_count_q;
  logic [2:0] inval_inst_q;
  logic       inval_start;
  logic       inval_done_q;
  logic       wipe_active;

  // lookup grant and request register
  logic [NUM_ENG-1:0] lookup_request;
  logic               out_of_reset;
  logic [NUM_ENG-1:0] lookup_dst_request;
  logic [NUM_ENG-1:0] lookup_priority;
  logic [NUM_ENG-1:0] lookup_grant;
  logic               lookup_grant_any;
  logic [NUM_ENG-1:1] lookup_above_q;
  logic [2:0]         grant_inst;
  logic               grant_is_dst;
  logic [VA_W-1:0]    grant_va;
  logic [VA_W-1:0]    lookup_va_d;
  logic [NUM_ENG-1:0] lookup_grant_q;
  logic [ENG_W-1:0]   lookup_engine_q;
  logic [2:0]         lookup_inst_q;
  logic               lookup_is_dst_q;
  logic [VA_W-1:0]    lookup_va_q;

  // macros
  logic [1:0]           ram_ce;
  logic [1:0]           ram_we;
  logic [1:0]           ram_write;
  logic [7:0]           ram_addr;
  logic [7:0]           ram_addr_owned;
  logic [1:0][127:0]    ram_wdata;
  logic [1:0][127:0]    ram_rdata;
  tlb_way_t [3:0]       read_way;
  logic [3:0]           way_hit;
  logic                 lookup_hit;
  logic [26:0]          select_ppn;
  logic                 select_read_ok;
  logic                 select_write_ok;
  logic                 lookup_write_denied;

  // result register
  logic               lookup_rsp_valid_q;
  logic [ENG_W-1:0]   lookup_rsp_engine_q;
  logic               lookup_hit_q;
  logic [26:0]        lookup_ppn_q;
  logic               lookup_read_ok_q;
  logic               lookup_write_ok_q;

  // miss entries
  logic [NUM_ENG-1:0]        entry_load;
  logic [NUM_ENG-1:0]        entry_alloc;
  logic [NUM_ENG-1:0]        entry_free;
  logic [NUM_ENG-1:0]        entry_answer;
  logic [NUM_ENG-1:0]        entry_stopped;
  logic [NUM_ENG-1:0]        entry_in_port;
  logic [NUM_ENG-1:0]        entry_leaving;
  logic [NUM_ENG-1:0]        entry_outstanding;
  logic                      req_ready_pin_q;
  logic                      req_offered_q;
  logic [ENG_W-1:0]          req_offered_id_q;
  logic [NUM_ENG-1:0]        entry_busy_q;
  logic [NUM_ENG-1:0]        entry_sent_q;
  logic [NUM_ENG-1:0]        entry_dropped_q;
  logic [NUM_ENG-1:0]        entry_answered_q;
  logic [NUM_ENG-1:0]        entry_queued_q;
  logic [NUM_ENG-1:0]        entry_queue_push;
  logic [NUM_ENG-1:0][2:0]   entry_inst_q;
  logic [NUM_ENG-1:0]        entry_is_dst_q;
  logic [NUM_ENG-1:0][47:0]  entry_va_q;

  // request port
  logic [NUM_ENG-1:0] send_candidate;
  logic [NUM_ENG-1:0] send_grant;
  logic [NUM_ENG-1:1] send_above_q;
  logic [2:0]         send_inst;
  logic [26:0]        send_vpn;
  logic               mmu_req_load;
  logic               mmu_req_valid_q;
  logic [2:0]         mmu_req_miss_id_q;
  logic [2:0]         mmu_req_inst_q;
  logic [26:0]        mmu_req_base_q;
  logic [26:0]        mmu_req_vpn_q;
  mmu_req_t           mmu_req;

  // response pins and queue
  logic                         rsp_pin_valid_q;
  response_t                    rsp_pin_q;
  response_t [RSP_DEPTH-1:0]    rsp_queue_q;
  logic [2:0]                   rsp_write_ptr_q;
  logic [2:0]                   rsp_read_ptr_q;
  logic [3:0]                   rsp_count_q;
  logic                         rsp_push;
  logic                         rsp_pop;
  response_t                    rsp_head;
  logic [ENG_W-1:0]             head_id;
  logic                         head_outstanding;
  logic                         head_dropped;
  logic                         rsp_discard;
  logic                         rsp_fault;
  logic                         rsp_refill;

  // refill
  logic [ENG_W-1:0] refill_id_q;
  logic [7:0]       refill_set_q;
  logic [21:0]      refill_tag_q;
  logic [26:0]      refill_ppn_q;
  logic             refill_read_ok_q;
  logic             refill_write_ok_q;
  logic             refill_present;
  logic [1:0]       refill_victim;
  logic [1:0]       victim_count_q;
  tlb_way_t         refill_way;

  // fault report
  logic         fault_valid_q;
  logic         write_fault;
  logic [2:0]   fault_inst_q;
  logic         fault_is_dst_q;
  logic [47:0]  fault_va_q;

  // state sequence
  assign wipe_active = (state_q == STATE_CLEAR) || (state_q == STATE_INVAL);

  assign inval_start = ((state_q == STATE_IDLE) || (state_q == STATE_WRITE)) && tlb_inval_valid && !inval_done_q;

  always_comb begin
    state_d = state_q;
    case (state_q)
      STATE_CLEAR: begin
        if (wipe_count_q == 8'(TLB_CLEAR_WORDS - 1)) begin
          state_d = STATE_IDLE;
        end
      end
      STATE_IDLE,
      STATE_WRITE: begin
        state_d = STATE_IDLE;
        if (rsp_refill) begin
          state_d = STATE_READ;
        end
        if (inval_start) begin
          state_d = STATE_INVAL;
        end
      end
      STATE_READ: begin
        state_d = STATE_WRITE;
      end
      STATE_INVAL: begin
        if (wipe_count_q[4:0] == 5'd31) begin
          state_d = STATE_IDLE;
        end
      end
      default: begin
        state_d = STATE_CLEAR;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_CLEAR;
      wipe_count_q <= '0;
      inval_done_q <= 1'b0;
      victim_count_q <= '0;
    end else begin
      state_q <= state_d;
      wipe_count_q <= wipe_active ? wipe_count_q + 8'd1 : '0;
      inval_done_q <= (state_q == STATE_INVAL) && (wipe_count_q[4:0] == 5'd31);
      victim_count_q <= victim_count_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (inval_start) begin
      inval_inst_q <= tlb_inval_inst;
    end
  end

  assign tlb_inval_done = inval_done_q;

  // lookup grant
  assign lookup_request = lk_req_valid & ~entry_busy_q & {NUM_ENG{state_q == STATE_IDLE}};

  // A chunker's destination lookup goes ahead of other chunkers' source lookups, so that a chunk's two
  // lookups stay in consecutive cycles when several pieces start together.
  always_comb begin
    lookup_dst_request = '0;
    for (int e = 0; e < NUM_ENG; e++) begin
      lookup_dst_request[e] = lookup_request[e] && lk_req[e].is_dst;
    end
  end

  assign lookup_priority = (lookup_dst_request != '0) ? lookup_dst_request : lookup_request;

  assign lookup_grant = round_robin(lookup_priority, {lookup_above_q, 1'b0});

  assign lookup_grant_any = |lookup_request;

  assign lk_gnt = lookup_grant;

  // macro read, tag compare and hit select in the one cycle after the grant
  // Started from all ones, the synchronized reset is still low at the first
  // two edges while the result register holds its start value, which no grant
  // made. The check reads the history of a signal that is low before the
  // first edge, so it waits for two sampled edges out of reset.
  assign out_of_reset = !rst;

  lookup_takes_one_cycle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ($past(out_of_reset, 1) && $past(out_of_reset, 2)) |-> ($past(lookup_grant_any, 2) == lookup_rsp_valid_q));

  always_comb begin
    grant_inst = '0;
    grant_is_dst = 1'b0;
    grant_va = '0;
    for (int e = 0; e < NUM_ENG; e++) begin
      grant_inst |= {3{lookup_grant[e]}} & lk_req[e].inst;
      grant_is_dst |= lookup_grant[e] & lk_req[e].is_dst;
      grant_va |= {VA_W{lookup_grant[e]}} & lk_req[e].va;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_above_q <= '0;
      lookup_grant_q <= '0;
    end else begin
      if (lookup_grant_any) begin
        lookup_above_q <= above(lookup_grant[NUM_ENG-2:0]);
      end
      lookup_grant_q <= lookup_grant;
    end
  end

  // the refill read loads its tag here so that the lookup compare finds a present page
  always_comb begin
    lookup_va_d = grant_va;
    if (state_q == STATE_READ) begin
      lookup_va_d[47:26] = refill_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    lookup_engine_q <= encode(lookup_grant);
    lookup_inst_q <= grant_inst;
    lookup_is_dst_q <= grant_is_dst;
    lookup_va_q <= lookup_va_d;
  end

  // macro address and controls
  always_comb begin
    case (state_q)
      STATE_CLEAR: ram_addr_owned = wipe_count_q;
      STATE_INVAL: ram_addr_owned = {inval_inst_q, wipe_count_q[4:0]};
      STATE_READ,
      STATE_WRITE: ram_addr_owned = refill_set_q;
      default: ram_addr_owned = '0;
    endcase
  end

  // grants are only given while the macros are not owned by a clear, an invalidation or a refill
  assign ram_addr = {grant_inst, grant_va[25:21]} | ram_addr_owned;

  for (genvar r = 0; r < 2; r++) begin : gen_ram

    assign ram_write[r] = wipe_active || ((state_q == STATE_WRITE) && !refill_present && (refill_victim[1] == 1'(r)));

    assign ram_ce[r] = lookup_grant_any || (state_q == STATE_READ) || ram_write[r];

    assign ram_we[r] = ram_write[r];

    // the partner way is written back as it was read
    always_comb begin
      ram_wdata[r] = {read_way[2 * r + 1], read_way[2 * r]};
      if (refill_victim == 2'(2 * r)) begin
        ram_wdata[r][63:0] = refill_way;
      end
      if (refill_victim == 2'(2 * r + 1)) begin
        ram_wdata[r][127:64] = refill_way;
      end
      if (state_q != STATE_WRITE) begin
        ram_wdata[r] = '0;
      end
    end

    ces_sram_tlb u_tlb_ram (
      .clk   (clk),
      .ce    (ram_ce[r]),
      .we    (ram_we[r]),
      .addr  (ram_addr),
      .wdata (ram_wdata[r]),
      .rdata (ram_rdata[r])
    );

  end

  // tag compare and hit select
  assign read_way[0] = tlb_way_t'(ram_rdata[0][63:0]);
  assign read_way[1] = tlb_way_t'(ram_rdata[0][127:64]);
  assign read_way[2] = tlb_way_t'(ram_rdata[1][63:0]);
  assign read_way[3] = tlb_way_t'(ram_rdata[1][127:64]);

  always_comb begin
    select_ppn = '0;
    select_read_ok = 1'b0;
    select_write_ok = 1'b0;
    for (int w = 0; w < 4; w++) begin
      way_hit[w] = read_way[w].valid && (read_way[w].tag == lookup_va_q[47:26]);
      select_ppn |= {27{way_hit[w]}} & read_way[w].ppn;
      select_read_ok |= way_hit[w] & read_way[w].read_ok;
      select_write_ok |= way_hit[w] & read_way[w].write_ok;
    end
  end

  assign lookup_hit = |way_hit;

  // a destination hit without write permission is denied: no hit, no miss entry, a write fault
  assign lookup_write_denied = (|lookup_grant_q) && lookup_is_dst_q && lookup_hit && !select_write_ok;

  // result register
  // A lookup read in a reset cycle must not fault after it, so the write
  // permission resets too.
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_rsp_valid_q <= 1'b0;
      lookup_write_ok_q <= 1'b1;
    end else begin
      lookup_rsp_valid_q <= |lookup_grant_q;
      lookup_write_ok_q <= !lookup_write_denied;
    end
  end

  always_ff @(posedge clk) begin
    lookup_rsp_engine_q <= lookup_engine_q;
    lookup_hit_q <= lookup_hit && !lookup_write_denied;
    lookup_ppn_q <= select_ppn;
    lookup_read_ok_q <= select_read_ok;
  end

  assign lk_rsp_valid = lookup_rsp_valid_q;
  assign lk_rsp.engine = lookup_rsp_engine_q;
  assign lk_rsp.hit = lookup_rsp_valid_q && lookup_hit_q;
  assign lk_rsp.miss = lookup_rsp_valid_q && !lookup_hit_q && lookup_write_ok_q;
  assign lk_rsp.ppn = lookup_ppn_q;
  assign lk_rsp.read_ok = lookup_read_ok_q;
  assign lk_rsp.write_ok = lookup_write_ok_q;

  // refill victim and new way
  assign refill_present = lookup_hit;

  always_comb begin
    refill_victim = victim_count_q;
    for (int w = 3; w >= 0; w--) begin
      if (!read_way[w].valid) begin
        refill_victim = 2'(w);
      end
    end
  end

  always_comb begin
    refill_way = '0;
    refill_way.valid = 1'b1;
    refill_way.tag = refill_tag_q;
    refill_way.ppn = refill_ppn_q;
    refill_way.read_ok = refill_read_ok_q;
    refill_way.write_ok = refill_write_ok_q;
  end

  // miss entry events
  for (genvar e = 0; e < NUM_ENG; e++) begin : gen_entry

    logic        entry_clk;
    logic [2:0]  inst_q;
    logic        is_dst_q;
    logic [47:0] va_q;

    assign entry_load[e] = lookup_grant_q[e] && !entry_busy_q[e];

    assign entry_alloc[e] = entry_load[e] && !lookup_hit;

    assign entry_stopped[e] = inst_stop[entry_inst_q[e]];

    assign entry_in_port[e] = mmu_req_valid_q && (mmu_req_miss_id_q == ENG_W'(e));

    assign entry_leaving[e] = req_ready_pin_q && req_offered_q && (req_offered_id_q == ENG_W'(e));

    assign entry_answer[e] = (rsp_fault || rsp_refill) && (head_id == ENG_W'(e));

    // an entry dropped before its request left frees at once, since no response will come
    assign entry_free[e] = ((state_q == STATE_WRITE) && (refill_id_q == ENG_W'(e)))
                         || (rsp_discard && (head_id == ENG_W'(e)))
                         || (entry_dropped_q[e] && !entry_sent_q[e] && !entry_in_port[e] && !entry_leaving[e])
                         || (entry_answered_q[e] && entry_stopped[e]);

    // the entry data loads on every lookup of its free chunker, which keeps the tag compare off the gate enable
    ces_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_load[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      inst_q <= lookup_inst_q;
      is_dst_q <= lookup_is_dst_q;
      va_q <= lookup_va_q;
    end

    assign entry_inst_q[e] = inst_q;
    assign entry_is_dst_q[e] = is_dst_q;
    assign entry_va_q[e] = va_q;

  end

  // miss entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_busy_q <= '0;
      entry_sent_q <= '0;
      entry_dropped_q <= '0;
      entry_answered_q <= '0;
      entry_queued_q <= '0;
    end else begin
      for (int e = 0; e < NUM_ENG; e++) begin
        if (entry_alloc[e]) begin
          entry_busy_q[e] <= 1'b1;
          entry_sent_q[e] <= 1'b0;
          entry_dropped_q[e] <= 1'b0;
          entry_answered_q[e] <= 1'b0;
          entry_queued_q[e] <= 1'b0;
        end else begin
          if (entry_free[e]) begin
            entry_busy_q[e] <= 1'b0;
          end
          if (entry_leaving[e]) begin
            entry_sent_q[e] <= 1'b1;
          end
          if (entry_busy_q[e] && entry_stopped[e]) begin
            entry_dropped_q[e] <= 1'b1;
          end
          if (entry_answer[e]) begin
            entry_answered_q[e] <= 1'b1;
          end
          if (entry_queue_push[e]) begin
            entry_queued_q[e] <= 1'b1;
          end
        end
      end
    end
  end

  assign miss_busy = entry_busy_q;

  // request selection
  assign send_candidate = entry_busy_q & ~entry_sent_q & ~entry_dropped_q & ~entry_in_port & ~entry_leaving;

  assign send_grant = round_robin(send_candidate, {send_above_q, 1'b0});

  always_comb begin
    send_inst = '0;
    send_vpn = '0;
    for (int e = 0; e < NUM_ENG; e++) begin
      send_inst |= {3{send_grant[e]}} & entry_inst_q[e];
      send_vpn |= {27{send_grant[e]}} & entry_va_q[e][47:21];
    end
  end

  // request port register
  // The ready pin drives only the valid register and its own pin register, because the fabric leaves 235 ps
  // inside the block. The fields load only while no request is offered, so the valid register falls for one
  // cycle after each transfer. The entry counts as sent one cycle after the handshake, from the pin register,
  // and stays out of the selection until then.
  assign mmu_req_load = !mmu_req_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready_pin_q <= 1'b0;
      req_offered_q <= 1'b0;
    end else begin
      req_ready_pin_q <= mmu_req_ready;
      req_offered_q <= mmu_req_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    req_offered_id_q <= mmu_req_miss_id_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mmu_req_valid_q <= 1'b0;
      send_above_q <= '0;
    end else begin
      if (mmu_req_load) begin
        mmu_req_valid_q <= |send_candidate;
      end else if (mmu_req_ready) begin
        mmu_req_valid_q <= 1'b0;
      end
      if (mmu_req_valid_q) begin
        send_above_q <= above(entry_in_port[NUM_ENG-2:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mmu_req_load) begin
      mmu_req_miss_id_q <= encode(send_grant);
      mmu_req_inst_q <= send_inst;
      mmu_req_base_q <= cfg_pt_base_page[send_inst];
      mmu_req_vpn_q <= send_vpn;
    end
  end

  always_comb begin
    mmu_req = '0;
    mmu_req.miss_id = mmu_req_miss_id_q;
    mmu_req.inst = mmu_req_inst_q;
    mmu_req.pt_base_page = mmu_req_base_q;
    mmu_req.vpn = mmu_req_vpn_q;
  end

  assign mmu_req_valid = mmu_req_valid_q;
  assign mmu_req_data = mmu_req;

  // response pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_pin_valid_q <= 1'b0;
    end else begin
      rsp_pin_valid_q <= mmu_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_pin_q <= response_t'(mmu_rsp_data[32:0]);
  end

  // response queue
  // a response counts only for a request that had moved before it arrived
  assign entry_outstanding = entry_busy_q & entry_sent_q & ~entry_answered_q;

  // The first response queued for a request is its answer; a second one, while the first waits in the
  // queue, has no outstanding request and is ignored, so the queue never holds more than one a request.
  assign rsp_push = rsp_pin_valid_q && entry_outstanding[rsp_pin_q.miss_id] && !entry_queued_q[rsp_pin_q.miss_id]
                  && (rsp_count_q != 4'(RSP_DEPTH));

  always_comb begin
    entry_queue_push = '0;
    entry_queue_push[rsp_pin_q.miss_id] = rsp_push;
  end

  // Responses wait while an invalidation is asked for. A refill already taken from the queue finishes first,
  // and a queued response of the invalidated instance is discarded later because its entry is dropped.
  assign rsp_pop = (rsp_count_q != '0) && ((state_q == STATE_IDLE) || (state_q == STATE_WRITE)) && !tlb_inval_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_write_ptr_q <= '0;
      rsp_read_ptr_q <= '0;
      rsp_count_q <= '0;
    end else begin
      if (rsp_push) begin
        rsp_write_ptr_q <= rsp_write_ptr_q + 3'd1;
      end
      if (rsp_pop) begin
        rsp_read_ptr_q <= rsp_read_ptr_q + 3'd1;
      end
      rsp_count_q <= rsp_count_q + 4'(rsp_push) - 4'(rsp_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_push) begin
      rsp_queue_q[rsp_write_ptr_q] <= rsp_pin_q;
    end
  end

  // response head decode
  assign rsp_head = rsp_queue_q[rsp_read_ptr_q];

  assign head_id = rsp_head.miss_id;

  assign head_outstanding = entry_outstanding[head_id];

  assign head_dropped = entry_dropped_q[head_id] || entry_stopped[head_id];

  assign rsp_discard = rsp_pop && head_outstanding && head_dropped;

  assign rsp_fault = rsp_pop && head_outstanding && !head_dropped && rsp_head.fault;

  assign rsp_refill = rsp_pop && head_outstanding && !head_dropped && !rsp_head.fault;

  // refill registers
  always_ff @(posedge clk) begin
    if (rsp_refill) begin
      refill_id_q <= head_id;
      refill_set_q <= {entry_inst_q[head_id], entry_va_q[head_id][25:21]};
      refill_tag_q <= entry_va_q[head_id][47:26];
      refill_ppn_q <= rsp_head.ppn;
      refill_read_ok_q <= rsp_head.read_ok;
      refill_write_ok_q <= rsp_head.write_ok;
    end
  end

  // fault report
  always_ff @(posedge clk) begin
    if (rst) begin
      fault_valid_q <= 1'b0;
    end else begin
      fault_valid_q <= rsp_fault;
    end
  end

  // Without an MMU fault the registers take the lookup in its read cycle, so
  // a denied result finds its instance and address here one cycle later.
  always_ff @(posedge clk) begin
    if (rsp_fault) begin
      fault_inst_q <= entry_inst_q[head_id];
      fault_is_dst_q <= entry_is_dst_q[head_id];
      fault_va_q <= entry_va_q[head_id];
    end else begin
      fault_inst_q <= lookup_inst_q;
      fault_is_dst_q <= lookup_is_dst_q;
      fault_va_q <= lookup_va_q;
    end
  end

  // an MMU fault goes first; the denied lookup is repeated and found again
  assign write_fault = !lookup_write_ok_q && !fault_valid_q;

  assign fault_valid = fault_valid_q || write_fault;
  assign fault.inst = fault_inst_q;

  always_comb begin
    if (!fault_valid_q) begin
      fault.code = FAULT_DST_WRITE;
    end else if (fault_is_dst_q) begin
      fault.code = FAULT_DST_TRANSLATION;
    end else begin
      fault.code = FAULT_SRC_TRANSLATION;
    end
  end

  assign fault.va = fault_va_q;

endmodule
