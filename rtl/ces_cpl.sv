module ces_cpl import ces_pkg::*; (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic [NUM_ENG-1:0]        eng_cpl_valid,
  // bits 15 to 8 of each completion are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]              eng_cpl_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                      count_ev_valid,
  input  count_event_t              count_ev,
  output logic                      count_ev_ready,
  input  logic                      sem_rec_valid,
  input  sem_record_t               sem_rec,

  input  logic [NUM_ENG-1:0]        issue_valid,
  input  logic [NUM_ENG-1:0][2:0]   issue_inst,
  output logic [NUM_ENG-1:0]        cpl_free,

  input  logic                      fault_valid,
  input  fault_event_t              fault,
  input  logic [NUM_INST-1:0]       cfg_base_write,
  input  logic [NUM_INST-1:0]       cfg_clear_fault,
  output logic                      tlb_inval_valid,
  output logic [2:0]                tlb_inval_inst,
  input  logic                      tlb_inval_done,

  output logic                      retire_valid,
  output logic [2:0]                retire_inst,
  output logic [NUM_INST-1:0]       inst_stop,
  output logic [NUM_INST-1:0]       rewind,

  output logic                      sem_valid,
  output logic [2:0]                sem_inst,
  output logic [47:0]               sem_addr,
  output logic [127:0]              sem_data,
  input  logic                      sem_ready,

  output logic                      flt_valid,
  output logic [2:0]                flt_inst,
  output logic [3:0]                flt_code,
  output logic [47:0]               flt_va,
  output logic [NUM_INST-1:0]       flt_halted,
  input  logic                      flt_ready
);

  typedef enum logic [1:0] {
    STATE_RUN,
    STATE_HALT,
    STATE_DRAIN,
    STATE_INVALIDATE
  } inst_state_t;

  // tag and instance of a completion, as the engine echoes them
  typedef struct packed {
    logic [2:0] inst;
    logic [4:0] tag;
  } completion_t;

  // semaphore record on its way to the port
  typedef struct packed {
    logic [2:0]  inst;
    logic [47:0] addr;
    logic [63:0] payload;
  } sem_entry_t;

  // one-hot round robin, starting after the last winner
  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [2:0] last);
    logic [7:0] above;
    logic [7:0] masked;
    above = 8'hfe << last;
    masked = request & above;
    if (masked != '0) begin
      return masked & (~masked + 8'd1);
    end
    return request & (~request + 8'd1);
  endfunction

  function automatic logic [2:0] onehot_index(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int k = 0; k < 8; k++) begin
      index = index | ({3{onehot[k]}} & 3'(k));
    end
    return index;
  endfunction

  // Count events are applied ahead of completions, so an event never waits
  // and its first piece restarts the count word before any chunk of that
  // piece can complete. Completions wait instead, in their engine queues.
  assign count_ev_ready = 1'b1;

  // completion pin registers
  logic [NUM_ENG-1:0]              pin_valid;
  completion_t [NUM_ENG-1:0]       pin_cpl;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= '0;
    end else begin
      pin_valid <= eng_cpl_valid;
    end
  end

  for (genvar e = 0; e < NUM_ENG; e++) begin : gen_cpl_pin
    always_ff @(posedge clk) begin
      pin_cpl[e] <= completion_t'(eng_cpl_data[16*e +: 8]);
    end
  end

  // completion queues, one for each engine, with the pin register as bypass
  logic [NUM_ENG-1:0]        cpl_head_valid;
  completion_t [NUM_ENG-1:0] cpl_head;
  logic [NUM_ENG-1:0]        cpl_take;

  for (genvar e = 0; e < NUM_ENG; e++) begin : gen_cpl_queue
    completion_t [MAX_OUTSTANDING-1:0] entry;
    logic [2:0] write_ptr_q;
    logic [2:0] read_ptr_q;
    logic [3:0] count_q;
    logic       queue_empty;
    logic       push;
    logic       pop;
    logic       entry_clk;

    assign queue_empty = count_q == '0;
    assign cpl_head_valid[e] = !queue_empty || pin_valid[e];
    assign cpl_head[e] = queue_empty ? pin_cpl[e] : entry[read_ptr_q];
    assign pop = cpl_take[e] && !queue_empty;
    assign push = pin_valid[e] && !(cpl_take[e] && queue_empty);

    always_ff @(posedge clk) begin
      if (rst) begin
        write_ptr_q <= '0;
        read_ptr_q <= '0;
        count_q <= '0;
      end else begin
        if (push) begin
          write_ptr_q <= write_ptr_q + 3'd1;
        end
        if (pop) begin
          read_ptr_q <= read_ptr_q + 3'd1;
        end
        count_q <= count_q + 4'(push) - 4'(pop);
      end
    end

    ces_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (push),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[write_ptr_q] <= pin_cpl[e];
    end
  end

  // update selection: the count event, else a completion by round robin
  logic [NUM_ENG-1:0] cpl_pick;
  logic [2:0]         cpl_last;
  logic               cpl_select;
  completion_t        cpl_selected;
  logic               s0_valid;
  logic [2:0]         s0_inst;
  logic [4:0]         s0_tag;

  assign cpl_pick = round_robin(cpl_head_valid, cpl_last);
  assign cpl_select = !count_ev_valid && (cpl_head_valid != '0);
  assign cpl_take = cpl_select ? cpl_pick : '0;

  always_comb begin
    cpl_selected = '0;
    for (int e = 0; e < NUM_ENG; e++) begin
      cpl_selected = cpl_selected | ({$bits(completion_t){cpl_pick[e]}} & cpl_head[e]);
    end
  end

  assign s0_valid = count_ev_valid || cpl_select;
  assign s0_inst = count_ev_valid ? count_ev.inst : cpl_selected.inst;
  assign s0_tag = count_ev_valid ? count_ev.tag : cpl_selected.tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_last <= '0;
    end else if (cpl_select) begin
      cpl_last <= onehot_index(cpl_pick);
    end
  end

  // update stage registers
  logic       s1_valid;
  logic       s1_event;
  logic [2:0] s1_inst;
  logic [4:0] s1_tag;
  logic [1:0] s1_chunks;
  logic       s1_first;
  logic       s1_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      cpl_free <= '0;
    end else begin
      s1_valid <= s0_valid;
      cpl_free <= cpl_take;
    end
  end

  always_ff @(posedge clk) begin
    s1_event <= count_ev_valid;
    s1_inst <= s0_inst;
    s1_tag <= s0_tag;
    s1_chunks <= count_ev.chunks;
    s1_first <= count_ev.first;
    s1_last <= count_ev.last;
  end

  // count macros: instances 0 to 3, then 4 to 7
  logic [1:0][63:0] count_rdata;
  logic [63:0]      count_wdata;

  for (genvar k = 0; k < 2; k++) begin : gen_cnt
    ces_sram_cnt u_cnt_ram (
      .clk     (clk),
      .rd_en   (s0_valid && (s0_inst[2] == 1'(k))),
      .rd_addr ({s0_inst[1:0], s0_tag}),
      .rd_data (count_rdata[k]),
      .wr_en   (s1_valid && (s1_inst[2] == 1'(k))),
      .wr_addr ({s1_inst[1:0], s1_tag}),
      .wr_data (count_wdata)
    );
  end

  // new count word
  // The macro returns the old word when it is written at the edge of the
  // read, so the previous update's word is taken from a register instead.
  logic        prev_valid;
  logic [2:0]  prev_inst;
  logic [4:0]  prev_tag;
  logic [15:0] prev_count;
  logic        prev_last;
  logic        bypass;
  logic [15:0] old_count;
  logic        old_last;
  logic        restart;
  logic [15:0] base_count;
  logic [15:0] delta;
  logic [15:0] new_count;
  logic        new_last;
  logic        new_complete;

  assign bypass = prev_valid && (prev_inst == s1_inst) && (prev_tag == s1_tag);
  assign old_count = bypass ? prev_count : count_rdata[s1_inst[2]][15:0];
  assign old_last = bypass ? prev_last : count_rdata[s1_inst[2]][16];
  assign restart = s1_event && s1_first;
  assign base_count = restart ? '0 : old_count;
  assign delta = s1_event ? {14'b0, s1_chunks} : 16'hffff;
  assign new_count = base_count + delta;
  assign new_last = (old_last && !restart) || (s1_event && s1_last);
  assign new_complete = new_last && (new_count == '0);
  assign count_wdata = {47'b0, new_last, new_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_valid <= 1'b0;
    end else begin
      prev_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    prev_inst <= s1_inst;
    prev_tag <= s1_tag;
    prev_count <= new_count;
    prev_last <= new_last;
  end

  // fault report queue
  // An instance resumes only after its report has left this queue, so it
  // never holds more than one report of an instance.
  fault_event_t [NUM_INST-1:0] fault_entry;
  logic [2:0]                  fault_write_ptr;
  logic [2:0]                  fault_read_ptr;
  logic [3:0]                  fault_count;
  logic                        fault_push;
  logic                        fault_pop;
  logic                        flt_load;
  fault_event_t                fault_head;

  assign fault_push = fault_valid && !inst_stop[fault.inst];
  assign flt_load = !flt_valid || flt_ready;
  assign fault_pop = flt_load && (fault_count != '0);
  assign fault_head = fault_entry[fault_read_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      fault_write_ptr <= '0;
      fault_read_ptr <= '0;
      fault_count <= '0;
    end else begin
      if (fault_push) begin
        fault_write_ptr <= fault_write_ptr + 3'd1;
      end
      if (fault_pop) begin
        fault_read_ptr <= fault_read_ptr + 3'd1;
      end
      fault_count <= fault_count + 4'(fault_push) - 4'(fault_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fault_push) begin
      fault_entry[fault_write_ptr] <= fault;
    end
  end

  // fault port
  always_ff @(posedge clk) begin
    if (rst) begin
      flt_valid <= 1'b0;
    end else if (flt_load) begin
      flt_valid <= fault_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (flt_load) begin
      flt_inst <= fault_head.inst;
      flt_code <= fault_head.code;
      flt_va <= fault_head.va;
    end
  end

  // report taken, seen one cycle later through a pin register of flt_ready
  logic       flt_ready_pin_q;
  logic       flt_offered_q;
  logic [2:0] flt_offered_inst_q;
  logic       flt_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      flt_ready_pin_q <= 1'b0;
      flt_offered_q <= 1'b0;
    end else begin
      flt_ready_pin_q <= flt_ready;
      flt_offered_q <= flt_valid;
    end
  end

  always_ff @(posedge clk) begin
    flt_offered_inst_q <= flt_inst;
  end

  assign flt_taken = flt_ready_pin_q && flt_offered_q;

  // invalidation, one instance at a time
  logic                inval_active;
  logic [2:0]          inval_inst;
  logic                inval_stale;
  logic                inval_finish;
  logic [NUM_INST-1:0] inval_request;
  logic [NUM_INST-1:0] inval_select;
  logic                inval_start;

  assign inval_finish = inval_active && tlb_inval_done;
  assign inval_select = inval_request & (~inval_request + 8'd1);
  assign inval_start = !inval_active && (inval_request != '0);
  assign tlb_inval_valid = inval_active;
  assign tlb_inval_inst = inval_inst;

  // a base write during the invalidation of its instance asks for another
  always_ff @(posedge clk) begin
    if (rst) begin
      inval_active <= 1'b0;
      inval_stale <= 1'b0;
    end else if (inval_active) begin
      if (tlb_inval_done) begin
        inval_active <= 1'b0;
      end
      if (cfg_base_write[inval_inst]) begin
        inval_stale <= 1'b1;
      end
    end else if (inval_start) begin
      inval_active <= 1'b1;
      inval_stale <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inval_start) begin
      inval_inst <= onehot_index(inval_select);
    end
  end

  // retirement selection
  logic [NUM_INST-1:0] retire_request;
  logic [NUM_INST-1:0] retire_pick;
  logic [2:0]          retire_index;
  logic [2:0]          retire_last;
  logic                retire_go;
  logic [NUM_INST-1:0] retire_now;
  logic [NUM_INST-1:0][4:0] oldest_tag;
  logic                sem_space;

  assign retire_pick = round_robin(retire_request, retire_last);
  assign retire_index = onehot_index(retire_pick);
  assign retire_go = (retire_request != '0) && !sem_rec_valid && sem_space;
  assign retire_now = retire_go ? retire_pick : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_last <= '0;
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= retire_go;
      if (retire_go) begin
        retire_last <= retire_index;
      end
    end
  end

  // the retired tag, for clearing its completion mark a cycle later
  logic [4:0] retire_tag;

  always_ff @(posedge clk) begin
    retire_inst <= retire_index;
    retire_tag <= oldest_tag[retire_index];
  end

  // per-instance state
  for (genvar i = 0; i < NUM_INST; i++) begin : gen_inst
    inst_state_t state_q;
    inst_state_t state_next;
    logic        stop_q;
    logic        halted_q;
    logic        rewind_q;
    logic        fault_here;
    logic        resume;
    logic [3:0]  issue_count;
    logic        cpl_applied;
    logic [6:0]  issued_q;
    logic        event_pending;
    logic        drain_done;
    logic [4:0]  oldest_q;
    logic        complete_clk;
    logic        complete_write;
    logic        complete_clear;
    logic [31:0] complete_q;
    logic        pending_q;

    // chunks issued and not yet counted complete
    always_comb begin
      issue_count = '0;
      for (int e = 0; e < NUM_ENG; e++) begin
        issue_count = issue_count + 4'(issue_valid[e] && (issue_inst[e] == 3'(i)));
      end
    end

    assign cpl_applied = s1_valid && !s1_event && (s1_inst == 3'(i));

    always_ff @(posedge clk) begin
      if (rst) begin
        issued_q <= '0;
      end else begin
        issued_q <= issued_q + 7'(issue_count) - 7'(cpl_applied);
      end
    end

    // Drain is done when no chunk is outstanding, none enters the count in
    // this cycle, and every count event of the instance has been applied,
    // including one still in the register of ces_dq.
    assign event_pending = (count_ev_valid && (count_ev.inst == 3'(i)))
                        || (s1_valid && s1_event && (s1_inst == 3'(i)));
    assign drain_done = (issued_q == '0) && (issue_count == '0) && !event_pending;

    // state machine
    assign fault_here = fault_valid && (fault.inst == 3'(i)) && !stop_q;
    assign resume = rewind_q && !cfg_base_write[i];

    always_comb begin
      state_next = state_q;
      case (state_q)
        STATE_RUN: begin
          if (fault_here) begin
            state_next = STATE_HALT;
          end else if (cfg_base_write[i]) begin
            state_next = STATE_DRAIN;
          end
        end
        STATE_HALT: begin
          if (cfg_clear_fault[i]) begin
            state_next = STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (drain_done && !cfg_base_write[i]) begin
            state_next = STATE_INVALIDATE;
          end
        end
        default: begin
          if (cfg_base_write[i]) begin
            state_next = STATE_DRAIN;
          end else if (rewind_q) begin
            state_next = STATE_RUN;
          end
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        state_q <= STATE_RUN;
        stop_q <= 1'b0;
        halted_q <= 1'b0;
        rewind_q <= 1'b0;
      end else begin
        state_q <= state_next;
        stop_q <= state_next != STATE_RUN;
        if (fault_here) begin
          halted_q <= 1'b1;
        end else if (resume) begin
          halted_q <= 1'b0;
        end
        rewind_q <= inval_finish
                 && (inval_inst == 3'(i))
                 && !inval_stale
                 && (state_q == STATE_INVALIDATE)
                 && !cfg_base_write[i];
      end
    end

    assign inst_stop[i] = stop_q;
    assign flt_halted[i] = halted_q;
    assign rewind[i] = rewind_q;

    // fault report not yet taken at the fault port
    always_ff @(posedge clk) begin
      if (rst) begin
        pending_q <= 1'b0;
      end else if (fault_here) begin
        pending_q <= 1'b1;
      end else if (flt_taken && (flt_offered_inst_q == 3'(i))) begin
        pending_q <= 1'b0;
      end
    end

    assign inval_request[i] = (state_q == STATE_INVALIDATE) && !rewind_q && !pending_q;

    // oldest transfer not retired
    always_ff @(posedge clk) begin
      if (rst) begin
        oldest_q <= '0;
      end else if (retire_now[i]) begin
        oldest_q <= oldest_q + 5'd1;
      end
    end

    assign oldest_tag[i] = oldest_q;

    // completion marks
    // The mark of a retired tag is cleared in the cycle after retirement,
    // when the oldest tag has already moved on and before the tag is reused.
    assign complete_write = s1_valid && (s1_inst == 3'(i));
    assign complete_clear = retire_valid && (retire_inst == 3'(i));

    ces_clock_gate u_complete_gate (
      .clk     (clk),
      .enable  (rst || rewind_q || complete_write || complete_clear),
      .scan_en (scan_en),
      .gclk    (complete_clk)
    );

    always_ff @(posedge complete_clk) begin
      if (rst || rewind_q) begin
        complete_q <= '0;
      end else begin
        if (complete_clear) begin
          complete_q[retire_tag] <= 1'b0;
        end
        if (complete_write) begin
          complete_q[s1_tag] <= new_complete;
        end
      end
    end

    assign retire_request[i] = !stop_q && complete_q[oldest_q];
  end

  // semaphore macros: address, then payload
  // A record written by an opening transfer takes the macros first.
  logic [1:0][63:0] sem_wdata;
  logic [1:0][63:0] sem_rdata;
  logic [7:0]       sem_ram_addr;

  assign sem_wdata[0] = {16'b0, sem_rec.sem_addr};
  assign sem_wdata[1] = sem_rec.sem_payload;
  assign sem_ram_addr = sem_rec_valid ? {sem_rec.inst, sem_rec.tag} : {retire_index, oldest_tag[retire_index]};

  for (genvar k = 0; k < 2; k++) begin : gen_sem
    ces_sram_sem u_sem_ram (
      .clk   (clk),
      .ce    (sem_rec_valid || retire_go),
      .we    (sem_rec_valid),
      .addr  (sem_ram_addr),
      .wdata (sem_wdata[k]),
      .rdata (sem_rdata[k])
    );
  end

  // record read in the previous cycle
  logic       record_valid;
  logic [2:0] record_inst;
  sem_entry_t record;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= retire_go;
    end
  end

  always_ff @(posedge clk) begin
    record_inst <= retire_index;
  end

  assign record.inst = record_inst;
  assign record.addr = sem_rdata[0][47:0];
  assign record.payload = sem_rdata[1];

  // two-entry queue in front of the semaphore port
  sem_entry_t [1:0] sem_entry;
  logic             sem_write_ptr;
  logic             sem_read_ptr;
  logic [1:0]       sem_count;
  logic             sem_load;
  logic             sem_push;
  logic             sem_pop;
  sem_entry_t       sem_next;
  logic [63:0]      cycle_count;

  assign sem_load = !sem_valid || sem_ready;
  assign sem_pop = sem_load && (sem_count != '0);
  assign sem_push = record_valid && !(sem_load && (sem_count == '0));
  assign sem_next = (sem_count != '0) ? sem_entry[sem_read_ptr] : record;

  // a read may start only if the queue can hold it and the one in flight
  assign sem_space = (sem_count == '0) || ((sem_count == 2'd1) && !record_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      sem_write_ptr <= 1'b0;
      sem_read_ptr <= 1'b0;
      sem_count <= '0;
    end else begin
      if (sem_push) begin
        sem_write_ptr <= !sem_write_ptr;
      end
      if (sem_pop) begin
        sem_read_ptr <= !sem_read_ptr;
      end
      sem_count <= sem_count + 2'(sem_push) - 2'(sem_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (sem_push) begin
      sem_entry[sem_write_ptr] <= record;
    end
  end

  // cycles since reset
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 64'd1;
    end
  end

  // semaphore port
  always_ff @(posedge clk) begin
    if (rst) begin
      sem_valid <= 1'b0;
    end else if (sem_load) begin
      sem_valid <= (sem_count != '0) || record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sem_load) begin
      sem_inst <= sem_next.inst;
      sem_addr <= sem_next.addr;
      sem_data <= {cycle_count, sem_next.payload};
    end
  end

endmodule
