`timescale 1ns/1ps

module kladno_ces_tb;

  import ces_bench_pkg::*;
  import ces_ref_model_pkg::*;

  logic          clk;
  logic          rst_n;
  logic          scan_en;
  logic [63:0]   scan_in;
  logic [63:0]   scan_out;

  logic          ing_valid;
  logic          ing_priv;
  logic [2:0]    ing_inst;
  logic [255:0]  ing_data;
  logic [7:0]    ing_ready;
  logic          ing_cfg_ready;

  logic [7:0]    eng_chunk_valid;
  logic [1023:0] eng_chunk_data;
  logic [7:0]    eng_chunk_ready;
  logic [7:0]    eng_cpl_valid;
  logic [127:0]  eng_cpl_data;

  logic          mmu_req_valid;
  logic [63:0]   mmu_req_data;
  logic          mmu_req_ready;
  logic          mmu_rsp_valid;
  logic [63:0]   mmu_rsp_data;

  logic          sem_valid;
  logic [2:0]    sem_inst;
  logic [47:0]   sem_addr;
  logic [127:0]  sem_data;
  logic          sem_ready;

  logic          flt_valid;
  logic [2:0]    flt_inst;
  logic [3:0]    flt_code;
  logic [47:0]   flt_va;
  logic [7:0]    flt_halted;
  logic          flt_ready;

  kladno_ces dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ing_valid       (ing_valid),
    .ing_priv        (ing_priv),
    .ing_inst        (ing_inst),
    .ing_data        (ing_data),
    .ing_ready       (ing_ready),
    .ing_cfg_ready   (ing_cfg_ready),
    .eng_chunk_valid (eng_chunk_valid),
    .eng_chunk_data  (eng_chunk_data),
    .eng_chunk_ready (eng_chunk_ready),
    .eng_cpl_valid   (eng_cpl_valid),
    .eng_cpl_data    (eng_cpl_data),
    .mmu_req_valid   (mmu_req_valid),
    .mmu_req_data    (mmu_req_data),
    .mmu_req_ready   (mmu_req_ready),
    .mmu_rsp_valid   (mmu_rsp_valid),
    .mmu_rsp_data    (mmu_rsp_data),
    .sem_valid       (sem_valid),
    .sem_inst        (sem_inst),
    .sem_addr        (sem_addr),
    .sem_data        (sem_data),
    .sem_ready       (sem_ready),
    .flt_valid       (flt_valid),
    .flt_inst        (flt_inst),
    .flt_code        (flt_code),
    .flt_va          (flt_va),
    .flt_halted      (flt_halted),
    .flt_ready       (flt_ready)
  );

  ces_host_driver u_host (
    .clk           (clk),
    .rst_n         (rst_n),
    .ing_valid     (ing_valid),
    .ing_priv      (ing_priv),
    .ing_inst      (ing_inst),
    .ing_data      (ing_data),
    .ing_ready     (ing_ready),
    .ing_cfg_ready (ing_cfg_ready)
  );

  for (genvar e = 0; e < 8; e++) begin : gen_engine
    ces_engine_model u_engine (
      .engine      (e),
      .clk         (clk),
      .rst_n       (rst_n),
      .chunk_valid (eng_chunk_valid[e]),
      .chunk_data  (eng_chunk_data[128*e +: 128]),
      .chunk_ready (eng_chunk_ready[e]),
      .cpl_valid   (eng_cpl_valid[e]),
      .cpl_data    (eng_cpl_data[16*e +: 16])
    );
  end

  ces_mmu_model u_mmu (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (mmu_req_valid),
    .req_data  (mmu_req_data),
    .req_ready (mmu_req_ready),
    .rsp_valid (mmu_rsp_valid),
    .rsp_data  (mmu_rsp_data)
  );

  ces_sem_receiver u_sem (
    .clk       (clk),
    .sem_valid (sem_valid),
    .sem_inst  (sem_inst),
    .sem_addr  (sem_addr),
    .sem_data  (sem_data),
    .sem_ready (sem_ready)
  );

  ces_flt_receiver u_flt (
    .clk        (clk),
    .flt_valid  (flt_valid),
    .flt_inst   (flt_inst),
    .flt_code   (flt_code),
    .flt_va     (flt_va),
    .flt_halted (flt_halted),
    .flt_ready  (flt_ready)
  );

  real period_ns;
  logic reset_drive;
  int cpl_latency;
  int chunk_kib;
  int rounds;
  longint watchdog_cycles;
  logic [3:0] reset_history;
  bit finishing;
  bench_random rng;
  longint sent[8];
  longint sem_serial;
  bit feeding;
  bit auto_clear;
  int resets_applied;
  longint head_to_chunk_max;
  longint cpl_to_sem_max;
  int latency_samples;
  localparam int ROTATION_SKIP = 32;
  localparam int ROTATION_CHUNKS = 64;
  longint older_seq[8];
  longint younger_seq[8];
  bit port_log;
  logic [63:0] mmu_log_data[$];
  longint mmu_log_cycle[$];
  logic [127:0] take_log_data[$];
  longint take_log_cycle[$];
  longint halted_fall_cycle[8][$];
  logic [7:0] halted_seen;

  // clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // reset pin, driven after the rising edge from the value the tests set at the falling edge
  always @(posedge clk) begin
    rst_n <= reset_drive;
  end

  // time base and reset state, updated between rising edges
  always @(negedge clk) begin
    cycle = cycle + 1;
    reset_history = {reset_history[2:0], rst_n === 1'b1};
    reset_window = (reset_history != 4'b1111);
    reset_outputs_low = !reset_history[3];
    if (reset_outputs_low) begin
      checks_on = 1;
    end
    if (reset_history[1:0] == 2'b01) begin
      reset_release_cycle = cycle;
    end
    if (reset_history[1:0] == 2'b10) begin
      trace(TRACE_RESET, 0, '0);
    end
    if (!reset_history[0] && model != null) begin
      model.reset(cycle);
    end
  end

  // outputs while the logic is in reset, and the configuration ready out of it
  always @(posedge clk) begin
    if (!reset_history[2] && (ing_ready !== '0 || ing_cfg_ready !== 1'b0)) begin
      fail($sformatf("ready in the first cycle of internal reset: ing_ready %b ing_cfg_ready %b",
                     ing_ready, ing_cfg_ready));
    end
    if (reset_outputs_low) begin
      if (eng_chunk_valid !== '0 || mmu_req_valid !== 1'b0 || sem_valid !== 1'b0 || flt_valid !== 1'b0) begin
        fail($sformatf("valid output during reset: eng %b mmu %b sem %b flt %b",
                       eng_chunk_valid, mmu_req_valid, sem_valid, flt_valid));
      end
      if (ing_ready !== '0 || ing_cfg_ready !== 1'b0 || flt_halted !== '0) begin
        fail($sformatf("ready or halted output during reset: ing_ready %b ing_cfg_ready %b flt_halted %b",
                       ing_ready, ing_cfg_ready, flt_halted));
      end
    end
    else if (!reset_window && checks_on && cycle >= reset_release_cycle + 5) begin
      if (ing_cfg_ready !== 1'b1) begin
        fail("ing_cfg_ready low out of reset");
      end
    end
    if (error_count > 0 && !finishing) begin
      finishing = 1;
      trace_dump();
      $display("BENCH FAIL test %s seed %0d: %0d errors, first at or before cycle %0d", test_name, seed, error_count, cycle);
      $error("kladno_ces_tb: %0d errors", error_count);
      $finish;
    end
  end

  // MMU requests, chunks taken and falls of flt_halted, logged for the directed cases
  always @(posedge clk) begin
    if (port_log && !reset_window && checks_on) begin
      if (mmu_req_valid === 1'b1 && mmu_req_ready === 1'b1) begin
        mmu_log_data.push_back(mmu_req_data);
        mmu_log_cycle.push_back(cycle);
      end
      for (int e = 0; e < 8; e++) begin
        if (eng_chunk_valid[e] === 1'b1 && eng_chunk_ready[e] === 1'b1) begin
          take_log_data.push_back(eng_chunk_data[128*e +: 128]);
          take_log_cycle.push_back(cycle);
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (halted_seen[i] === 1'b1 && flt_halted[i] === 1'b0) begin
          halted_fall_cycle[i].push_back(cycle);
        end
      end
    end
    halted_seen <= flt_halted;
  end

  function automatic void clear_port_log();
    mmu_log_data.delete();
    mmu_log_cycle.delete();
    take_log_data.delete();
    take_log_cycle.delete();
    for (int i = 0; i < 8; i++) begin
      halted_fall_cycle[i].delete();
    end
    port_log = 1;
  endfunction

  // stimulus helpers

  function automatic longint page_va(int i, int region, longint page);
    return ((longint'(i) << 24) | (longint'(region) << 16) | page) << 21;
  endfunction

  function automatic logic [26:0] vpn_of(longint va);
    return va[47:21];
  endfunction

  function automatic longint send(int i, longint src, longint dst, longint length,
                                   bit own_payload = 0, logic [63:0] payload = '0);
    packet_t packet;
    logic [47:0] sem_address;
    logic [63:0] sem_payload;
    sem_serial++;
    sem_address = {16'(rng.next()), 32'(sem_serial)};
    sem_payload = rng.next();
    if (own_payload) begin
      sem_payload = payload;
    end
    packet.priv = 1'b0;
    packet.inst = 3'(i);
    packet.data = make_descriptor(src, dst, length, sem_address, sem_payload, 16'(rng.next()));
    host_descriptors[i].push_back(packet);
    sent[i]++;
    return sent[i] - 1;
  endfunction

  function automatic logic [255:0] junk();
    return {rng.next(), rng.next(), rng.next(), rng.next()};
  endfunction

  function automatic void push_config(int i, logic [255:0] data);
    packet_t packet;
    packet.priv = 1'b1;
    packet.inst = 3'(i);
    packet.data = data;
    host_configs.push_back(packet);
  endfunction

  function automatic void configure(int i, logic [7:0] mask, int weight, int code);
    push_config(i, make_config(mask, weight, code, rng.next(), 1, 0, 0, junk()));
  endfunction

  function automatic void set_base(int i, logic [26:0] base_page);
    logic [255:0] fields;
    fields = junk();
    push_config(i, make_config(fields[7:0], int'(fields[11:8]), int'(fields[14:12]),
                               {base_page, 21'(rng.next())}, 0, 1, 0, fields));
  endfunction

  function automatic void clear_fault(int i);
    logic [255:0] fields;
    fields = junk();
    push_config(i, make_config(fields[7:0], int'(fields[11:8]), int'(fields[14:12]), rng.next(), 0, 0, 1, fields));
  endfunction

  function automatic void idle_config(int i);
    logic [255:0] fields;
    fields = junk();
    push_config(i, make_config(8'h00, 0, 0, rng.next(), 0, 0, 0, fields));
  endfunction

  // the tests act at the falling edge, away from the port models at the rising edge
  task automatic tick(int count);
    repeat (count) @(negedge clk);
    hold_on_error();
  endtask

  // after an error the test stops where it is, and the run ends at the next rising edge
  task automatic hold_on_error();
    if (error_count != 0) begin
      forever begin
        @(negedge clk);
      end
    end
  endtask

  function automatic bit host_empty();
    if (host_configs.size() != 0) begin
      return 0;
    end
    for (int i = 0; i < 8; i++) begin
      if (host_descriptors[i].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit quiet();
    if (!host_empty() || mmu_outstanding != 0) begin
      return 0;
    end
    for (int i = 0; i < 8; i++) begin
      if (model.inst[i].accepted != sent[i] || model.inst[i].queue.size() != 0) begin
        return 0;
      end
    end
    for (int e = 0; e < 8; e++) begin
      if (engine_outstanding[e] != 0 || model.offered[e] != null) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_quiet(longint timeout, string what);
    longint waited;
    waited = 0;
    while (!quiet() && error_count == 0) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        for (int i = 0; i < 8; i++) begin
          if (model.inst[i].queue.size() != 0 || model.inst[i].accepted != sent[i]) begin
            note($sformatf("instance %0d: sent %0d accepted %0d retired %0d halted %0d mask %h weight %0d",
                           i, sent[i], model.inst[i].accepted, model.inst[i].retired,
                           model.inst[i].halted, model.inst[i].mask, model.inst[i].weight));
          end
        end
        fail($sformatf("%s: not finished after %0d cycles", what, timeout));
        hold_on_error();
      end
    end
    tick(4);
    hold_on_error();
  endtask

  task automatic wait_moved(longint timeout, string what);
    longint waited;
    waited = 0;
    while (!host_empty() && error_count == 0) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: packets not taken after %0d cycles", what, timeout));
        hold_on_error();
      end
    end
    hold_on_error();
  endtask

  task automatic wait_retired(int i, longint seq, longint timeout, string what);
    longint waited;
    waited = 0;
    while (model.inst[i].retired <= seq && error_count == 0) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: transfer %0d.%0d not retired after %0d cycles", what, i, seq, timeout));
        hold_on_error();
      end
    end
    hold_on_error();
  endtask

  task automatic wait_halted(int i, bit level, longint timeout, string what);
    longint waited;
    waited = 0;
    while (model.inst[i].halted != level && error_count == 0) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: flt_halted[%0d] not %0d after %0d cycles", what, i, level, timeout));
        hold_on_error();
      end
    end
    hold_on_error();
  endtask

  task automatic apply_reset(int low_cycles);
    @(negedge clk);
    reset_drive = 1'b0;
    resets_applied++;
    for (int i = 0; i < 8; i++) begin
      sent[i] = 0;
    end
    repeat (low_cycles) @(negedge clk);
    reset_drive = 1'b1;
  endtask

  // keeps every instance backlogged with aligned transfers on four source and four destination pages
  task automatic feed(longint transfer_bytes, int backlog);
    longint issued[8];
    longint page;
    longint offset;
    for (int i = 0; i < 8; i++) begin
      issued[i] = 0;
    end
    while (feeding) begin
      for (int i = 0; i < 8; i++) begin
        if (sent[i] - model.inst[i].retired < backlog && host_descriptors[i].size() < 2) begin
          page = issued[i] % 4;
          offset = ((issued[i] / 4) % (PAGE_BYTES / transfer_bytes)) * transfer_bytes;
          void'(send(i, page_va(i, 1, page) + offset, page_va(i, 2, (page + 1) % 4) + offset, transfer_bytes));
          issued[i]++;
        end
      end
      @(negedge clk);
    end
  endtask

  // a random transfer on a pool of twelve pages, five of them in one TLB set
  function automatic longint random_page(int i);
    longint pick;
    pick = rng.below(12);
    if (pick < 5) begin
      return pick * 32 + 9;
    end
    return pick;
  endfunction

  function automatic longint random_length();
    longint roll;
    roll = rng.below(100);
    if (roll < 5) begin
      return 0;
    end
    if (roll < 35) begin
      return rng.range(1, 4 * KIB);
    end
    if (roll < 85) begin
      return rng.range(4 * KIB, 256 * KIB);
    end
    return rng.range(256 * KIB, 2560 * KIB);
  endfunction

  function automatic longint random_send(int i);
    longint length;
    length = random_length();
    return send(i, page_va(i, 1, random_page(i)) + rng.below(PAGE_BYTES), page_va(i, 2, random_page(i)) + rng.below(PAGE_BYTES), length);
  endfunction

  function automatic void random_config(int i, bit allow_off);
    logic [7:0] mask;
    int weight;
    mask = 8'(rng.next());
    if (mask == 0 && !allow_off) begin
      mask = 8'h01 << rng.below(8);
    end
    weight = int'(rng.range(allow_off ? 0 : 1, 15));
    configure(i, mask, weight, int'(rng.below(8)));
  endfunction

  function automatic void random_ready(ready_pattern pattern);
    longint roll;
    roll = rng.below(3);
    if (roll == 0) begin
      pattern.set(READY_ALWAYS);
    end
    else if (roll == 1) begin
      pattern.set(READY_RANDOM, int'(rng.range(20, 90)));
    end
    else begin
      pattern.set(READY_PULSE, 50, int'(rng.range(1, 4)));
    end
  endfunction

  // halted instances get their pages repaired and a clear packet after a random delay
  task automatic fault_service();
    longint due[8];
    bit cleared[8];
    for (int i = 0; i < 8; i++) begin
      due[i] = -1;
      cleared[i] = 0;
    end
    forever begin
      @(negedge clk);
      for (int i = 0; i < 8; i++) begin
        if (auto_clear && model.inst[i].halted && model.inst[i].reported) begin
          if (due[i] < 0) begin
            due[i] = cycle + rng.range(10, 150);
          end
          else if (cycle >= due[i] && !cleared[i]) begin
            model.repair_instance(i);
            clear_fault(i);
            cleared[i] = 1;
          end
        end
        else if (!model.inst[i].halted) begin
          due[i] = -1;
          cleared[i] = 0;
        end
      end
    end
  endtask

  task automatic wait_accepted(int i, longint seq, longint timeout, string what);
    longint waited;
    waited = 0;
    while (model.inst[i].accepted <= seq && error_count == 0) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: descriptor %0d.%0d not accepted after %0d cycles", what, i, seq, timeout));
        hold_on_error();
      end
    end
    hold_on_error();
  endtask

  // on every instance an older 64 KiB transfer taken by a held engine (0 to 3) and a younger 1 MiB one
  // completed on another engine (4 to 7): the younger transfer is complete and cannot retire yet
  task automatic complete_behind_held(int region);
    longint waited;
    bit done;
    for (int e = 0; e < 4; e++) begin
      engine_hold[e] = 1;
    end
    for (int i = 0; i < 8; i++) begin
      configure(i, 8'(1 << (i % 4)), 2, 4);
      older_seq[i] = send(i, page_va(i, region, 0), page_va(i, region + 1, 0), 64 * KIB);
    end
    waited = 0;
    done = 0;
    while (!done && error_count == 0) begin
      tick(1);
      waited++;
      done = 1;
      for (int e = 0; e < 4; e++) begin
        if (engine_outstanding[e] != 2) begin
          done = 0;
        end
      end
      if (waited > 8000) begin
        fail("older transfers not taken by the held engines");
        hold_on_error();
      end
    end

    for (int i = 0; i < 8; i++) begin
      configure(i, 8'(1 << (4 + i % 4)), 2, 4);
      younger_seq[i] = send(i, page_va(i, region, 1), page_va(i, region + 1, 1), MIB);
    end
    waited = 0;
    done = 0;
    while (!done && error_count == 0) begin
      tick(1);
      waited++;
      done = 1;
      for (int i = 0; i < 8; i++) begin
        if (!model.inst[i].history.exists(younger_seq[i])) begin
          done = 0;
        end
        else if (model.inst[i].history[younger_seq[i]].covered < MIB || model.inst[i].history[younger_seq[i]].outstanding != 0) begin
          done = 0;
        end
      end
      if (waited > 8000) begin
        fail("younger transfers not complete beside the held engines");
        hold_on_error();
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (model.inst[i].retired > older_seq[i]) begin
        fail($sformatf("transfer %0d.%0d retired with a chunk outstanding", i, older_seq[i]));
      end
    end
  endtask

  // after a rewind the younger transfer is copied again in full: its 16 chunks issued a second time
  function automatic void check_copied_again(string what);
    transfer_c t;
    for (int i = 0; i < 8; i++) begin
      t = model.inst[i].history[younger_seq[i]];
      if (t.chunks_offered < 32) begin
        fail($sformatf("%s: complete transfer %0d.%0d issued %0d chunks, expected its 16 again after the rewind",
                       what, i, younger_seq[i], t.chunks_offered));
      end
    end
  endfunction

  // each engine alone with all eight instances at weight 2, two pieces of one chunk an instance and round:
  // picks by round robin from the instance after the last granted one rotate 0, 1, ..., 7, 0, ...
  // (at weight 1 the deficits alone force that order, so a damaged pointer only shows with two pieces)
  task automatic check_round_robin(int code);
    int order[$];
    longint waited;
    for (int e = 0; e < 8; e++) begin
      for (int i = 0; i < 8; i++) begin
        configure(i, 8'(1 << e), 2, code);
      end
      model.engine_log[e].delete();
      model.log_engine = 1;
      feeding = 1;
      fork
        feed(4 * chunk_size_of(code), 3);
      join_none
      waited = 0;
      while (model.engine_log[e].size() < ROTATION_SKIP + ROTATION_CHUNKS && error_count == 0) begin
        tick(1);
        waited++;
        if (waited > 40000) begin
          fail($sformatf("round robin: engine %0d issued %0d chunks", e, model.engine_log[e].size()));
          hold_on_error();
        end
      end
      feeding = 0;
      model.log_engine = 0;
      order = model.engine_log[e];
      for (int k = ROTATION_SKIP + 1; k < ROTATION_SKIP + ROTATION_CHUNKS; k++) begin
        if (order[k] != (order[k - 1] + 1) % 8) begin
          fail($sformatf("round robin: engine %0d chunk %0d of instance %0d follows instance %0d, expected %0d",
                         e, k, order[k], order[k - 1], (order[k - 1] + 1) % 8));
          break;
        end
      end
      wait_quiet(40000, "round robin drain");
    end
  endtask

  function automatic void record_latency(int i, longint seq, bit head);
    transfer_c t;
    longint head_cycles;
    longint cpl_cycles;
    t = model.inst[i].history[seq];
    head_cycles = t.first_offer_cycle - (t.accept_cycle + 2);
    cpl_cycles = t.semaphore_cycle - t.last_completion_cycle;
    if (head) begin
      head_to_chunk_max = maximum(head_to_chunk_max, head_cycles);
    end
    cpl_to_sem_max = maximum(cpl_to_sem_max, cpl_cycles);
    latency_samples++;
    if (head && head_cycles > 9) begin
      fail($sformatf("transfer %0d.%0d: %0d cycles from queue head to first chunk", i, seq, head_cycles));
    end
    if (cpl_cycles > 8) begin
      fail($sformatf("transfer %0d.%0d: %0d cycles from last completion to semaphore", i, seq, cpl_cycles));
    end
  endfunction

  // +test=latency: queue head to first chunk, last completion to semaphore
  task automatic test_latency();
    longint seq;

    // one instance on its own engine at a time, pages warm
    for (int i = 0; i < 8; i++) begin
      configure(i, 8'(1 << i), 1 + i % 3, 4);
    end
    for (int i = 0; i < 8; i++) begin
      void'(send(i, page_va(i, 1, 3), page_va(i, 2, 5), 4 * KIB));
    end
    wait_quiet(5000, "warm-up transfers");
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 8; i++) begin
        tick(12);
        seq = send(i, page_va(i, 1, 3) + 64 * KIB * (round + 1) + 8 * i, page_va(i, 2, 5) + 64 * KIB * (round + 1),
                   (round == 0) ? 4 * KIB : ((round == 1) ? 100 * KIB : 1));
        wait_retired(i, seq, 3000, "latency transfer");
        record_latency(i, seq, 1);
      end
    end

    $display("FIGURE head_to_chunk_cycles %0d", head_to_chunk_max);
    $display("FIGURE cpl_to_sem_cycles %0d", cpl_to_sem_max);
  endtask

  // one aligned window: eight instances backlogged on eight engines at weights 8,1,...,1, pieces of whole chunks
  task automatic aligned_window(int code, int latency, bit round_robin);
    int weights[8];
    int weight_sum;
    longint transfer_bytes;
    int backlog;
    longint waited;
    longint total;
    longint instance_bytes[8];
    real share;
    real expected;
    real error_pct;
    real worst;
    real cycles_per_chunk;
    string shares;
    string what;

    what = $sformatf("aligned %0d KiB, latency %0d", chunk_size_of(code) / KIB, latency);
    for (int e = 0; e < 8; e++) begin
      engine_latency[e] = latency;
    end
    transfer_bytes = (code == 4) ? MIB : 256 * KIB;
    backlog = (code == 4) ? 6 : 4;
    weight_sum = 0;
    for (int i = 0; i < 8; i++) begin
      weights[i] = (i == 0) ? 8 : 1;
      weight_sum += weights[i];
      configure(i, 8'hFF, weights[i], code);
    end

    // warm TLB: every page the window uses
    for (int i = 0; i < 8; i++) begin
      for (int page = 0; page < 4; page++) begin
        void'(send(i, page_va(i, 1, page), page_va(i, 2, page), 4 * KIB));
      end
    end
    wait_quiet(10000, "aligned warm-up");

    // round robin order on each engine alone, then the window's configuration again
    if (round_robin) begin
      check_round_robin(code);
      for (int i = 0; i < 8; i++) begin
        configure(i, 8'hFF, weights[i], code);
      end
    end

    feeding = 1;
    fork
      feed(transfer_bytes, backlog);
    join_none
    tick(800);

    model.share_start(longint'(rounds) * weight_sum * 64 * KIB, cycle);
    waited = 0;
    while (!model.share_finished() && error_count == 0) begin
      tick(1);
      waited++;
      if (waited > 2_000_000) begin
        fail($sformatf("%s: share window not finished", what));
      end
    end
    model.share_active = 0;
    feeding = 0;

    total = 0;
    for (int i = 0; i < 8; i++) begin
      instance_bytes[i] = 0;
      for (int e = 0; e < 8; e++) begin
        instance_bytes[i] += model.engine_inst_bytes[e][i];
      end
      total += instance_bytes[i];
    end
    worst = 0.0;
    shares = "";
    for (int i = 0; i < 8; i++) begin
      share = real'(instance_bytes[i]) / real'(total);
      expected = real'(weights[i]) / real'(weight_sum);
      error_pct = 100.0 * ((share > expected) ? share - expected : expected - share) / expected;
      if (error_pct > worst) begin
        worst = error_pct;
      end
      shares = {shares, $sformatf(" %0.4f", share)};
    end
    cycles_per_chunk = real'(model.share_end_cycle - model.share_start_cycle + 1) / real'(model.share_chunks);
    note($sformatf("%s: shares%s over %0d cycles, %0d chunks in the throughput window", what,
                   shares, model.share_end_cycle - model.share_start_cycle + 1, model.share_chunks));
    note($sformatf("%s: %0.3f cycles a chunk, share error %0.3f%%, %0d rounds", what, cycles_per_chunk, worst, rounds));
    if (model.share_end_cycle - model.share_start_cycle + 1 < 2000) begin
      fail($sformatf("%s: throughput window shorter than 2,000 cycles", what));
    end
    if (cycles_per_chunk > 3.0) begin
      fail($sformatf("%s: %0.3f cycles per chunk, limit 3.0", what, cycles_per_chunk));
    end
    if (worst > 5.0) begin
      fail($sformatf("%s: share error %0.3f%%, limit 5%%", what, worst));
    end
    wait_quiet(200000, $sformatf("%s: drain", what));
  endtask

  // +test=aligned: 64 KiB chunks at 64 and 100 cycles of completion latency, then 4 KiB chunks (DR-2, DR-3);
  // +chunk_kib or +cpl_latency on the command line runs that case alone
  task automatic test_aligned();
    int code;

    if ($test$plusargs("chunk_kib=") || $test$plusargs("cpl_latency=")) begin
      code = 4;
      for (int k = 0; k < 4; k++) begin
        if ((4 << k) == chunk_kib) begin
          code = k;
        end
      end
      aligned_window(code, cpl_latency, 1);
    end
    else begin
      aligned_window(4, 64, 1);
      aligned_window(4, 100, 0);
      aligned_window(0, 64, 0);
    end
  endtask

  // settings of the workload, drawn from the seed
  int workload_code[8];
  int workload_weight[8];
  longint workload_low[8];
  longint workload_high[8];
  localparam int WORKLOAD_PAGES = 8;
  localparam int WORKLOAD_UNSTARTED = 6;
  localparam int WORKLOAD_FIRST_ROUND = 2;

  // A transfer's length is drawn from its instance's range and is never a multiple of the chunk size. Each end
  // starts anywhere in its eight pages, or in one case of four less than one chunk below a page end.
  function automatic void workload_send(int i);
    longint chunk;
    longint length;
    longint room;
    longint src;
    longint dst;
    chunk = chunk_size_of(workload_code[i]);
    do begin
      length = rng.range(workload_low[i], workload_high[i]);
    end while (length % chunk == 0);
    room = longint'(WORKLOAD_PAGES) * PAGE_BYTES - length;
    src = rng.below(room + 1);
    dst = rng.below(room + 1);
    if (rng.percent(25)) begin
      src = (src / PAGE_BYTES + 1) * PAGE_BYTES - rng.range(1, chunk - 1);
    end
    if (rng.percent(25)) begin
      dst = (dst / PAGE_BYTES + 1) * PAGE_BYTES - rng.range(1, chunk - 1);
    end
    src = minimum(src, room);
    dst = minimum(dst, room);
    void'(send(i, page_va(i, 1, 0) + src, page_va(i, 2, 0) + dst, length));
  endfunction

  // transfers of instance i not yet started at the engines: in the host queue, queued, or at the cursor
  function automatic int workload_unstarted(int i);
    int count;
    count = host_descriptors[i].size();
    for (int k = model.inst[i].queue.size() - 1; k >= 0; k--) begin
      if (model.inst[i].queue[k].first_offer_cycle >= 0) begin
        break;
      end
      count++;
    end
    return count;
  endfunction

  // keeps every instance backlogged: six transfers not yet started, the queue below its 64 entries
  task automatic workload_feed();
    while (feeding) begin
      for (int i = 0; i < 8; i++) begin
        if (host_descriptors[i].size() < 2 && workload_unstarted(i) < WORKLOAD_UNSTARTED
            && sent[i] - model.inst[i].retired < 56) begin
          workload_send(i);
        end
      end
      @(negedge clk);
    end
  endtask

  // +test=workload: eight instances backlogged on all eight engines, with chunk sizes, weights and transfer
  // ranges drawn from the seed, completions 64 to 100 cycles after the take and the TLB warm
  task automatic test_workload();
    int order[8];
    int swap;
    int pick;
    int weight_sum;
    longint quantum[8];
    longint deficit[8][8];
    longint warm_length;
    longint waited;
    longint requests_before;
    longint waits_before;
    longint window_start;
    longint window_end;
    longint window_chunks;
    longint bytes[8];
    longint total;
    longint expected_bytes;
    real share;
    real expected;
    real error_pct;
    real bound_pct;
    real carry_total;
    real worst;
    real cycles_per_chunk;
    realtime start_time;

    // draws: every chunk code once, one weight from each of 1, 2-3, 4-5, ..., 14-15, and a length range
    for (int k = 0; k < 8; k++) begin
      order[k] = k;
    end
    for (int k = 7; k > 0; k--) begin
      pick = int'(rng.below(k + 1));
      swap = order[k];
      order[k] = order[pick];
      order[pick] = swap;
    end
    for (int i = 0; i < 8; i++) begin
      workload_code[i] = order[i];
    end
    for (int k = 7; k > 0; k--) begin
      pick = int'(rng.below(k + 1));
      swap = order[k];
      order[k] = order[pick];
      order[pick] = swap;
    end
    weight_sum = 0;
    for (int i = 0; i < 8; i++) begin
      workload_weight[i] = (order[i] == 0) ? 1 : int'(rng.range(2 * order[i], 2 * order[i] + 1));
      weight_sum += workload_weight[i];
      quantum[i] = longint'(workload_weight[i]) * 64 * KIB;
      workload_low[i] = rng.range(100, 48 * KIB);
      workload_high[i] = rng.range(512 * KIB, 3 * MIB);
    end
    note($sformatf("workload seed %0d: %0d rounds an engine from round %0d, weights summing to %0d",
                   seed, rounds, WORKLOAD_FIRST_ROUND, weight_sum));
    for (int i = 0; i < 8; i++) begin
      note($sformatf("instance %0d: chunk code %0d (%0d KiB), weight %0d, lengths %0d to %0d bytes", i,
                     workload_code[i], chunk_size_of(workload_code[i]) / KIB, workload_weight[i],
                     workload_low[i], workload_high[i]));
    end
    engine_random_latency = 1;
    engine_latency_low = 64;
    engine_latency_high = 100;

    // Every page of the window is warmed with each instance on one engine at a time, so that each engine sees
    // one instance alone. Its first piece there raises that instance's deficit once, from zero after reset,
    // and the deficit is then the quantum less that piece.
    for (int k = 0; k < WORKLOAD_PAGES; k++) begin
      for (int i = 0; i < 8; i++) begin
        configure(i, 8'(1 << ((i + k) % 8)), workload_weight[i], workload_code[i]);
      end
      for (int i = 0; i < 8; i++) begin
        warm_length = 64 + 8 * i + k;
        void'(send(i, page_va(i, 1, k) + 256 * i, page_va(i, 2, k) + 512 * k, warm_length));
        deficit[(i + k) % 8][i] = quantum[i] - warm_length;
      end
      wait_quiet(5000, "workload warm-up");
    end

    // queues filled with every instance off, then all enabled in consecutive cycles: each deficit is above zero,
    // so no engine can raise credit before every instance is backlogged on it
    for (int i = 0; i < 8; i++) begin
      configure(i, 8'h00, workload_weight[i], workload_code[i]);
    end
    feeding = 1;
    fork
      workload_feed();
    join_none
    waited = 0;
    for (int i = 0; i < 8; i++) begin
      while (model.inst[i].queue.size() < WORKLOAD_UNSTARTED && error_count == 0) begin
        tick(1);
        waited++;
        if (waited > 1000) begin
          fail($sformatf("workload: instance %0d queued %0d transfers", i, model.inst[i].queue.size()));
          hold_on_error();
        end
      end
    end
    requests_before = count_mmu_requests;
    model.drr_start(quantum, deficit, WORKLOAD_FIRST_ROUND, WORKLOAD_FIRST_ROUND + rounds);
    for (int i = 0; i < 8; i++) begin
      configure(i, 8'hFF, workload_weight[i], workload_code[i]);
    end

    waited = 0;
    while (!model.drr_finished() && error_count == 0) begin
      tick(1);
      waited++;
      if (waited > 2_000_000) begin
        fail("workload: rounds not finished");
        hold_on_error();
      end
    end
    if (count_mmu_requests != requests_before) begin
      fail($sformatf("workload: %0d MMU requests with every page warm", count_mmu_requests - requests_before));
    end

    // Each round raises every backlogged instance by its weight x 64 KiB, and every byte issued is charged, so
    // instance i issues weight i over the sum of the weights of the bytes of whole rounds, whatever its chunk
    // size. Only the deficits carried across the window's two ends differ. At a raise no deficit is above
    // zero, and none is below minus one piece, so the carry of one engine is less than one chunk. Over n rounds
    // an instance's bytes then lie within chunk / (n x weight x 64 KiB) of their credit, and the total within
    // the sum of the chunks over (n x sum of weights x 64 KiB), which bounds the share error.
    carry_total = 0.0;
    for (int i = 0; i < 8; i++) begin
      carry_total += real'(chunk_size_of(workload_code[i])) / (real'(rounds) * real'(weight_sum) * 64.0 * real'(KIB));
    end
    total = 0;
    for (int i = 0; i < 8; i++) begin
      bytes[i] = 0;
      for (int e = 0; e < 8; e++) begin
        bytes[i] += model.drr_bytes[e][i];
        expected_bytes = longint'(rounds) * quantum[i] + model.drr_carry[e][i];
        if (model.drr_bytes[e][i] != expected_bytes) begin
          fail($sformatf("workload: engine %0d issued %0d bytes of instance %0d over its rounds, %0d credited less the carry",
                         e, model.drr_bytes[e][i], i, expected_bytes));
        end
        if (model.drr_carry[e][i] <= -chunk_size_of(workload_code[i]) || model.drr_carry[e][i] >= chunk_size_of(workload_code[i])) begin
          fail($sformatf("workload: engine %0d carried %0d bytes of instance %0d across the window",
                         e, model.drr_carry[e][i], i));
        end
      end
      total += bytes[i];
    end
    worst = 0.0;
    for (int i = 0; i < 8; i++) begin
      share = real'(bytes[i]) / real'(total);
      expected = real'(workload_weight[i]) / real'(weight_sum);
      error_pct = 100.0 * ((share > expected) ? share - expected : expected - share) / expected;
      bound_pct = real'(chunk_size_of(workload_code[i])) / (real'(rounds) * real'(quantum[i]));
      bound_pct = 100.0 * (bound_pct + carry_total) / (1.0 - carry_total);
      if (error_pct > worst) begin
        worst = error_pct;
      end
      note($sformatf("instance %0d: %0d bytes, share %0.5f, expected %0.5f, error %0.3f%%, carry bound %0.3f%%",
                     i, bytes[i], share, expected, error_pct, bound_pct));
      if (error_pct > 5.0) begin
        fail($sformatf("workload: instance %0d share error %0.3f%%, limit 5%%", i, error_pct));
      end
      if (error_pct > bound_pct) begin
        fail($sformatf("workload: instance %0d share error %0.3f%% above its carry bound %0.3f%%", i, error_pct, bound_pct));
      end
    end

    // throughput while every engine is inside its rounds
    window_start = model.drr_start_cycle[0];
    window_end = model.drr_end_cycle[0];
    for (int e = 1; e < 8; e++) begin
      window_start = maximum(window_start, model.drr_start_cycle[e]);
      window_end = minimum(window_end, model.drr_end_cycle[e]);
    end
    window_chunks = 0;
    foreach (model.drr_offer_cycle[k]) begin
      if (model.drr_offer_cycle[k] >= window_start && model.drr_offer_cycle[k] < window_end) begin
        window_chunks++;
      end
    end
    cycles_per_chunk = real'(window_end - window_start) / real'(maximum(window_chunks, 1));
    note($sformatf("throughput window cycles %0d to %0d, %0d chunks", window_start, window_end, window_chunks));
    note($sformatf("pieces of one, two and three chunks %0d, %0d, %0d; %0d chunks cut at a page, %0d below the chunk size",
                   model.drr_pieces_of[1], model.drr_pieces_of[2], model.drr_pieces_of[3], model.drr_page_cuts,
                   model.drr_short_chunks));
    start_time = $realtime - real'(cycle - window_start) * period_ns;
    $display("FIGURE cycles_per_chunk %0.3f", cycles_per_chunk);
    $display("FIGURE share_error_pct %0.3f", worst);
    $display("FIGURE rounds %0d", rounds);
    $display("FIGURE window_cycles %0d", window_end - window_start);
    $display("FIGURE window_start_ns %0.1f", start_time);
    $display("FIGURE window_end_ns %0.1f", start_time + real'(window_end - window_start) * period_ns);
    if (window_end - window_start < 2000) begin
      fail("workload: throughput window shorter than 2,000 cycles");
    end
    if (cycles_per_chunk > 3.0) begin
      fail($sformatf("workload: %0.3f cycles per chunk, limit 3.0", cycles_per_chunk));
    end

    // engine back-pressure after the window, the arbiters still followed
    for (int e = 0; e < 8; e++) begin
      if (e % 2 == 0) begin
        engine_ready_pattern[e].set(READY_RANDOM, int'(rng.range(5, 30)));
      end
      else begin
        engine_ready_pattern[e].set(READY_PULSE, 50, int'(rng.range(8, 32)));
      end
    end
    waits_before = count_chunk_waits;
    tick(4000);
    note($sformatf("back-pressure: %0d cycles of a chunk offered and not taken", count_chunk_waits - waits_before));
    if (count_chunk_waits == waits_before) begin
      fail("workload: no chunk waited for an engine under back-pressure");
    end
    model.drr_active = 0;
    for (int e = 0; e < 8; e++) begin
      engine_ready_pattern[e].set(READY_ALWAYS);
    end
    feeding = 0;
    wait_quiet(200000, "workload drain");
  endtask

  // +test=pages: chunk sizes, page cuts, zero-length transfers, masks, weight 0, DR-8
  task automatic test_pages();
    longint size;
    longint src;
    longint dst;
    longint seq;
    longint spread_head_cycles;
    transfer_c t;
    longint start_count;

    // every chunk code, with ranges that cross pages on both sides
    for (int code = 0; code < 8; code++) begin
      configure(0, 8'hFF, 3, code);
      size = chunk_size_of(code);
      src = page_va(0, 1, code * 2);
      dst = page_va(0, 2, code * 2);
      void'(send(0, src + PAGE_BYTES - size - size / 2 + 7, dst + PAGE_BYTES - size / 3 - 5, 3 * size + 11));
      void'(send(0, src + 100, dst + 200, 0));
      void'(send(0, src + PAGE_BYTES - 1, dst + PAGE_BYTES, 1));
      void'(send(0, src + PAGE_BYTES - size / 2, dst + PAGE_BYTES - size / 2, size));
      void'(send(0, src + 5, dst + 3, size - 1));
      void'(send(0, src + 4 * KIB, dst + 8 * KIB, size + 1));
      if (code == 2 || code == 4) begin
        void'(send(0, src, dst, PAGE_BYTES));
      end
      wait_quiet(20000, "chunk code transfers");
    end

    // zero-length transfers at the head, in a row and between others
    configure(1, 8'h0F, 2, 4);
    void'(send(1, page_va(1, 1, 0), page_va(1, 2, 0), 0));
    void'(send(1, page_va(1, 1, 0), page_va(1, 2, 0), 0));
    void'(send(1, page_va(1, 1, 0), page_va(1, 2, 0), 0));
    void'(send(1, page_va(1, 1, 0) + 3, page_va(1, 2, 0) + 5, 70000));
    void'(send(1, page_va(1, 1, 0), page_va(1, 2, 0), 0));
    void'(send(1, page_va(1, 1, 0) + 9, page_va(1, 2, 0) + 1, 100));
    void'(send(1, page_va(1, 1, 0), page_va(1, 2, 0), 0));
    wait_quiet(10000, "zero-length transfers");

    // the top of the address space
    configure(2, 8'hF0, 2, 3);
    void'(send(2, (64'd1 << 48) - 100000, page_va(2, 2, 0) + 17, 100000));
    void'(send(2, page_va(2, 1, 0), (64'd1 << 48) - 65539, 65539));
    wait_quiet(10000, "transfers at the top of the address space");

    // engine masks
    configure(3, 8'b0010_0100, 3, 4);
    configure(4, 8'b1000_0001, 5, 2);
    for (int k = 0; k < 4; k++) begin
      void'(send(3, page_va(3, 1, k), page_va(3, 2, k) + 77, 300 * KIB + k));
      void'(send(4, page_va(4, 1, k) + 5, page_va(4, 2, k), 200 * KIB + k));
    end
    wait_quiet(30000, "engine masks");

    // weight 0 and mask 0 hold an instance back
    configure(5, 8'hFF, 0, 4);
    configure(6, 8'h00, 7, 4);
    for (int k = 0; k < 2; k++) begin
      void'(send(5, page_va(5, 1, k), page_va(5, 2, k), 128 * KIB));
      void'(send(6, page_va(6, 1, k), page_va(6, 2, k), 128 * KIB));
    end
    tick(600);
    if (model.inst[5].chunks != 0 || model.inst[6].chunks != 0 || model.inst[5].accepted != 2 || model.inst[6].accepted != 2) begin
      fail("weight 0 or mask 0: instance issued or did not queue its descriptors");
    end
    configure(5, 8'hFF, 2, 4);
    configure(6, 8'h18, 7, 4);
    wait_quiet(20000, "instances enabled after weight 0 and mask 0");

    // a configuration packet with no write bit changes nothing
    configure(7, 8'h01, 1, 4);
    idle_config(7);
    void'(send(7, page_va(7, 1, 0), page_va(7, 2, 0), 192 * KIB));
    wait_quiet(10000, "configuration packet without write bits");

    // mask, chunk size and weight changed while a transfer is in flight
    configure(5, 8'h0F, 3, 4);
    seq = send(5, page_va(5, 3, 0) + 999, page_va(5, 4, 0), 6 * MIB);
    tick(300);
    configure(5, 8'hF0, 9, 1);
    tick(400);
    configure(5, 8'hF0, 0, 1);
    tick(350);
    start_count = model.inst[5].chunks;
    tick(300);
    if (model.inst[5].chunks != start_count) begin
      fail("instance issued chunks long after its weight was set to 0");
    end
    configure(5, 8'h3C, 4, 4);
    wait_retired(5, seq, 100000, "transfer with configuration changes");
    wait_quiet(10000, "configuration changes");

    // DR-8: one instance on all eight engines
    configure(3, 8'hFF, 4, 4);
    src = page_va(3, 3, 10) + 'h1_2345;
    dst = page_va(3, 4, 20) + 'h1F_0011;
    void'(send(3, src, dst, 512));
    wait_quiet(5000, "DR-8 warm-up");
    tick(12);
    seq = send(3, src, dst, 4 * MIB + 4321);
    wait_retired(3, seq, 40000, "DR-8 transfer");
    record_latency(3, seq, 0);
    t = model.inst[3].history[seq];
    spread_head_cycles = t.first_offer_cycle - (t.accept_cycle + 2);
    note($sformatf("DR-8: %0d cycles from queue head to first chunk with the instance on eight engines", spread_head_cycles));
    if (t.engines_used != 8'hFF) begin
      fail($sformatf("DR-8: transfer used engines %b, expected all eight", t.engines_used[7:0]));
    end
    if (spread_head_cycles > 9) begin
      fail($sformatf("DR-8: %0d cycles from queue head to first chunk, limit 9", spread_head_cycles));
    end
  endtask

  // +test=translation: TLB sets, misses, refills, MMU order and ready, base changes
  task automatic test_translation();
    longint start_count;
    longint seq;

    base_change_timing_per_instance();

    mmu_delay_low = 1;
    mmu_delay_high = 60;
    mmu_ready_pattern.set(READY_RANDOM, 60);
    mmu_spurious_percent = 20;
    mmu_random_permissions = 1;

    // sixteen pages of instance 1 in one TLB set of four ways
    configure(1, 8'hFF, 4, 2);
    for (int k = 0; k < 16; k++) begin
      void'(send(1, page_va(1, 1, (k % 8) * 32 + 7) + k * 4096, page_va(1, 2, ((k + 3) % 8) * 32 + 7) + 333, 96 * KIB));
    end

    // one cold page pair missed by every chunker
    configure(2, 8'hFF, 2, 4);
    void'(send(2, page_va(2, 1, 40), page_va(2, 2, 41), MIB));

    // two instances with the same virtual pages
    configure(3, 8'h0F, 2, 3);
    configure(4, 8'hF0, 2, 3);
    for (int k = 0; k < 4; k++) begin
      void'(send(3, page_va(0, 9, k) + 64, page_va(0, 10, k), 200 * KIB));
      void'(send(4, page_va(0, 9, k) + 64, page_va(0, 10, k), 200 * KIB));
    end
    wait_quiet(60000, "TLB sets and shared pages");

    // MMU ready held low with misses waiting, then one-cycle pulses
    mmu_spurious_percent = 0;
    mmu_ready_pattern.set(READY_NEVER);
    configure(5, 8'hFF, 3, 4);
    void'(send(5, page_va(5, 1, 1), page_va(5, 2, 2), 512 * KIB));
    void'(send(5, page_va(5, 1, 3), page_va(5, 2, 4), 512 * KIB));
    tick(300);
    start_count = count_mmu_requests;
    tick(100);
    if (count_mmu_requests != start_count) begin
      fail("MMU request moved while mmu_req_ready was low");
    end
    mmu_ready_pattern.set(READY_PULSE, 50, 5);
    mmu_spurious_percent = 30;
    wait_quiet(40000, "MMU ready pulses");

    // DR-5: base changes in mid-traffic, every address after the window from the new table
    mmu_ready_pattern.set(READY_ALWAYS);
    mmu_spurious_percent = 5;
    mmu_delay_high = 30;
    configure(6, 8'hFF, 4, 4);
    for (int k = 0; k < 8; k++) begin
      void'(send(6, page_va(6, 1, k % 4) + (k / 4) * MIB, page_va(6, 2, k % 4) + (k / 4) * MIB, MIB));
    end
    tick(300);
    set_base(6, 27'h12345);
    tick(60);
    set_base(6, 27'h23456);
    tick(400);
    set_base(6, 27'h0);
    wait_quiet(80000, "base changes in mid-traffic");

    // SR-4: a base change with chunks buffered behind a stalled engine
    configure(7, 8'h01, 2, 4);
    engine_ready_pattern[0].set(READY_NEVER);
    void'(send(7, page_va(7, 1, 0), page_va(7, 2, 0), MIB));
    tick(250);
    set_base(7, 27'h55555);
    tick(40);
    engine_ready_pattern[0].set(READY_ALWAYS);
    wait_quiet(40000, "base change behind a stalled engine");

    // a base change while another instance misses on the same sets
    configure(1, 8'hFF, 3, 4);
    configure(2, 8'hFF, 3, 4);
    for (int k = 0; k < 6; k++) begin
      void'(send(1, page_va(1, 3, k * 32), page_va(1, 4, k * 32), 256 * KIB));
      void'(send(2, page_va(2, 3, k * 32), page_va(2, 4, k * 32), 256 * KIB));
    end
    tick(200);
    set_base(1, 27'h7_0707);
    wait_quiet(60000, "base change beside another instance");

    // a base change on every instance with a complete transfer behind an outstanding one: both copied again
    complete_behind_held(30);
    for (int i = 0; i < 8; i++) begin
      set_base(i, 27'(rng.next()));
    end
    tick(150);
    for (int i = 0; i < 8; i++) begin
      if (model.inst[i].retired > older_seq[i]) begin
        fail($sformatf("instance %0d retired a transfer while its base change waited for a held engine", i));
      end
    end
    for (int e = 0; e < 4; e++) begin
      engine_hold[e] = 0;
    end
    wait_quiet(40000, "complete transfers copied again after a base change");
    check_copied_again("base change");

    // base changes 2 to 9 cycles after a descriptor moved to an idle instance with warm pages, so that
    // they stop it around the grants of its first pieces, before any chunk reaches a port
    for (int i = 0; i < 8; i++) begin
      configure(i, 8'hFF, 4, 4);
    end
    for (int delay = 0; delay < 8; delay++) begin
      for (int i = 0; i < 8; i++) begin
        seq = send(i, page_va(i, 32, delay), page_va(i, 33, delay), 4 * KIB);
        wait_retired(i, seq, 2000, "warm-up before a base change");
        seq = send(i, page_va(i, 32, delay) + 4 * KIB * i, page_va(i, 33, delay) + 100, 192 * KIB);
        wait_accepted(i, seq, 200, "descriptor before a base change");
        tick(delay);
        set_base(i, 27'(rng.next()));
        tick(1);
      end
      wait_quiet(40000, "base changes after grants");
    end

    dropped_miss_then_new_miss();
  endtask

  // the same base change on each instance in turn, 0 to 7 cycles after its descriptor moved, on engine 0 with
  // warm pages: at one delay it stops the instance in the cycle of its first grant, so that the drain waits for
  // that piece's count event, and every instance makes its first MMU request after it at the same cycle
  // (this runs first in its run, because the instances' deficits must still be equal, as reset left them)
  task automatic base_change_timing_per_instance();
    longint seq;
    longint moved;
    longint restart[8][8];
    logic [63:0] request;

    for (int i = 0; i < 8; i++) begin
      configure(i, 8'h01, 15, 4);
    end
    wait_moved(100, "base change timing: configuration");
    for (int delay = 0; delay < 8; delay++) begin
      for (int i = 0; i < 8; i++) begin
        seq = send(i, page_va(i, 40, 0), page_va(i, 41, 0), 4 * KIB);
        wait_retired(i, seq, 3000, "base change timing: warm-up");
        wait_quiet(3000, "base change timing: idle");
        clear_port_log();
        seq = send(i, page_va(i, 40, 0) + 64 * KIB, page_va(i, 41, 0) + 64 * KIB, 192 * KIB);
        wait_accepted(i, seq, 200, "base change timing: descriptor");
        tick(delay);
        set_base(i, 27'(rng.next()));
        wait_moved(20, "base change timing: base change");
        moved = cycle - 1;
        wait_retired(i, seq, 5000, "base change timing: transfer");
        wait_quiet(5000, "base change timing: drain");
        port_log = 0;

        // the first request after the base change is the first miss of the invalidated pages
        restart[delay][i] = -1;
        foreach (mmu_log_data[k]) begin
          request = mmu_log_data[k];
          if (restart[delay][i] < 0 && request[56:54] == 3'(i) && mmu_log_cycle[k] > moved) begin
            restart[delay][i] = mmu_log_cycle[k] - moved;
          end
        end
        if (restart[delay][i] < 0) begin
          fail($sformatf("base change timing: no MMU request of instance %0d after its base change", i));
        end
        else if (restart[delay][i] != restart[delay][0]) begin
          fail($sformatf("base change timing: at delay %0d instance %0d requested %0d cycles after its base change, instance 0 after %0d",
                         delay, i, restart[delay][i], restart[delay][0]));
        end
      end
      note($sformatf("base change timing: delay %0d, first MMU request %0d cycles after the base change",
                     delay, restart[delay][0]));
    end
  endtask

  // a miss dropped by a base change while its response is held: the chunker sends no second request on
  // its miss_id until the response, then misses again under the new base, and the stale response refills
  // nothing
  task automatic dropped_miss_then_new_miss();
    longint seq;
    longint waited;
    longint held_cycle;
    longint src_va;
    logic [26:0] new_base;
    logic [63:0] request;
    logic [127:0] chunk;
    bit new_request_seen;
    int chunks_of_a;

    mmu_spurious_percent = 0;
    mmu_random_permissions = 0;
    mmu_ready_pattern.set(READY_ALWAYS);
    configure(0, 8'h01, 1, 4);
    wait_moved(100, "dropped miss: configuration");
    wait_quiet(2000, "dropped miss: idle");
    clear_port_log();

    // respond to the first request only after 200 cycles
    mmu_delay_low = 200;
    mmu_delay_high = 200;
    src_va = page_va(0, 48, 3);
    seq = send(0, src_va, page_va(0, 49, 3), 4 * KIB);
    waited = 0;
    while (mmu_log_data.size() == 0 && error_count == 0) begin
      tick(1);
      waited++;
      if (waited > 500) begin
        fail("dropped miss: no MMU request for descriptor A");
        hold_on_error();
      end
    end
    request = mmu_log_data[0];
    held_cycle = mmu_log_cycle[0];
    if (request[59:57] != 3'd0 || request[56:54] != 3'd0 || request[26:0] != vpn_of(src_va)) begin
      fail($sformatf("dropped miss: first request id %0d inst %0d vpn %h, expected id 0 inst 0 vpn %h",
                     request[59:57], request[56:54], request[26:0], vpn_of(src_va)));
    end
    mmu_delay_low = 2;
    mmu_delay_high = 12;
    new_base = 27'h4_2424;
    set_base(0, new_base);
    wait_retired(0, seq, 3000, "dropped miss: descriptor A");
    wait_quiet(3000, "dropped miss: drain");

    // no request on miss_id 0 while the held one is open, and a new one for A's source page under the new base
    new_request_seen = 0;
    foreach (mmu_log_data[k]) begin
      request = mmu_log_data[k];
      if (k > 0 && request[59:57] == 3'd0 && mmu_log_cycle[k] <= held_cycle + 200) begin
        fail($sformatf("dropped miss: request with miss_id 0 in cycle %0d while the request of cycle %0d was unanswered",
                       mmu_log_cycle[k], held_cycle));
      end
      if (k > 0 && request[56:54] == 3'd0 && request[26:0] == vpn_of(src_va)) begin
        if (request[53:27] != new_base) begin
          fail($sformatf("dropped miss: request for A's source page in cycle %0d with base %h, expected %h",
                         mmu_log_cycle[k], request[53:27], new_base));
        end
        else if (mmu_log_cycle[k] > held_cycle + 200) begin
          new_request_seen = 1;
        end
      end
    end
    if (!new_request_seen) begin
      fail("dropped miss: A's source page not requested again under the new base after the held response");
    end

    // A's chunk carries the new base's translation
    chunks_of_a = 0;
    foreach (take_log_data[k]) begin
      chunk = take_log_data[k];
      if (chunk[119:117] == 3'd0) begin
        chunks_of_a++;
        if (chunk[47:21] != model.translate(0, new_base, vpn_of(src_va))) begin
          fail($sformatf("dropped miss: A's chunk with source page %h, expected %h under the new base",
                         chunk[47:21], model.translate(0, new_base, vpn_of(src_va))));
        end
      end
    end
    if (chunks_of_a != 1 || model.inst[0].history[seq].semaphore_cycle < 0) begin
      fail($sformatf("dropped miss: %0d chunks of A taken, expected 1 and its semaphore", chunks_of_a));
    end
    port_log = 0;
  endtask

  // +test=faults: DR-6, SR-2, SR-3, SR-6
  task automatic test_faults();
    int a;
    int b;
    longint seq;
    longint seq_first;
    longint start_count;
    logic [26:0] page;
    logic [26:0] page_other;

    mmu_delay_high = 20;
    auto_clear = 0;

    // DR-6: a destination fault across four engines while another instance keeps issuing; again with engine 0 stalled
    for (int pass = 0; pass < 2; pass++) begin
      a = 1 + 2 * pass;
      b = 2 + 2 * pass;
      configure(a, 8'h0F, 3, 4);
      configure(b, 8'hFF, 3, 4);
      if (pass == 1) begin
        engine_ready_pattern[0].set(READY_NEVER);
      end
      for (int k = 0; k < 12; k++) begin
        void'(send(b, page_va(b, 1, k % 3) + (k % 4) * 512 * KIB, page_va(b, 2, k % 3) + (k % 4) * 512 * KIB, 512 * KIB));
      end
      page = vpn_of(page_va(a, 2, 1));
      model.set_fault_page(a, page, 1);
      seq = send(a, page_va(a, 1, 0), page_va(a, 2, 0) + PAGE_BYTES - 512 * KIB, MIB);
      wait_halted(a, 1, 8000, "DR-6 fault");
      start_count = model.inst[b].chunks;
      tick(300);
      if (model.inst[b].chunks <= start_count) begin
        fail($sformatf("DR-6: instance %0d stopped issuing while instance %0d was halted", b, a));
      end
      if (pass == 1) begin
        engine_ready_pattern[0].set(READY_ALWAYS);
      end
      model.set_fault_page(a, page, 0);
      clear_fault(a);
      wait_halted(a, 0, 8000, "DR-6 resume");
      wait_retired(a, seq, 20000, "DR-6 faulted transfer");
      wait_quiet(60000, "DR-6 traffic");
    end

    // SR-2: a fault on a later chunk while earlier chunks of the transfer wait in a stalled engine's buffer
    configure(5, 8'h03, 4, 4);
    engine_ready_pattern[0].set(READY_NEVER);
    page = vpn_of(page_va(5, 1, 1));
    model.set_fault_page(5, page, 1);
    seq = send(5, page_va(5, 1, 0) + PAGE_BYTES - 640 * KIB, page_va(5, 2, 0), MIB);
    wait_halted(5, 1, 8000, "fault behind a stalled engine");
    tick(30);
    engine_ready_pattern[0].set(READY_ALWAYS);
    model.set_fault_page(5, page, 0);
    clear_fault(5);
    wait_halted(5, 0, 8000, "resume after a fault behind a stalled engine");
    wait_retired(5, seq, 20000, "transfer with dropped buffered chunks");

    // SR-3: a fault on a single-piece transfer after the next transfer has opened
    configure(6, 8'hFF, 2, 4);
    page = vpn_of(page_va(6, 2, 7));
    model.set_fault_page(6, page, 1);
    seq_first = send(6, page_va(6, 1, 0) + 1000, page_va(6, 2, 7) + 5000, 32 * KIB);
    void'(send(6, page_va(6, 1, 1), page_va(6, 2, 1), 200 * KIB));
    void'(send(6, page_va(6, 1, 1), page_va(6, 2, 1), 0));
    wait_halted(6, 1, 8000, "single-piece fault");
    seq = send(6, page_va(6, 1, 2) + 7, page_va(6, 2, 2) + 9, 70 * KIB);
    tick(100);
    if (model.inst[6].accepted != 4 || model.inst[6].retired != seq_first) begin
      fail("single-piece fault: descriptor not queued while halted, or a transfer retired while halted");
    end
    model.set_fault_page(6, page, 0);
    clear_fault(6);
    wait_halted(6, 0, 8000, "resume after single-piece fault");
    wait_retired(6, seq, 20000, "transfers after a single-piece fault");

    // SR-6: a chunk offered when its instance faults stays offered, and the instance waits for its completion
    configure(7, 8'h03, 3, 4);
    engine_ready_pattern[0].set(READY_NEVER);
    page = vpn_of(page_va(7, 1, 1));
    model.set_fault_page(7, page, 1);
    seq = send(7, page_va(7, 1, 0) + PAGE_BYTES - 128 * KIB, page_va(7, 2, 0), 512 * KIB);
    wait_halted(7, 1, 8000, "fault with a chunk offered");
    if (model.offered[0] == null || model.offered[0].inst != 7) begin
      fail("fault with a chunk offered: engine 0 holds no chunk of instance 7");
    end
    model.set_fault_page(7, page, 0);
    clear_fault(7);
    tick(200);
    if (!model.inst[7].halted) begin
      fail("instance 7 resumed while its offered chunk had not been taken");
    end
    engine_ready_pattern[0].set(READY_ALWAYS);
    wait_halted(7, 0, 8000, "resume after the offered chunk completed");
    wait_retired(7, seq, 20000, "transfer with an offered chunk at the fault");

    // two faults of one instance: one report; a clear with one page still faulting halts it again
    configure(0, 8'hFF, 4, 4);
    page = vpn_of(page_va(0, 2, 1));
    page_other = vpn_of(page_va(0, 1, 3));
    model.set_fault_page(0, page, 1);
    model.set_fault_page(0, page_other, 1);
    seq = send(0, page_va(0, 1, 2) + PAGE_BYTES - 768 * KIB, page_va(0, 2, 0) + PAGE_BYTES - 256 * KIB, MIB);
    void'(send(0, page_va(0, 1, 0), page_va(0, 2, 0), 0));
    wait_halted(0, 1, 8000, "first of two faults");
    tick(100);
    model.set_fault_page(0, page, 0);
    clear_fault(0);
    wait_halted(0, 0, 8000, "resume with a page still faulting");
    wait_halted(0, 1, 8000, "second fault after the clear");
    tick(50);
    model.set_fault_page(0, page_other, 0);
    clear_fault(0);
    wait_halted(0, 0, 8000, "resume after the second fault");
    wait_retired(0, seq + 1, 20000, "transfer with two faulting pages");

    // a clear packet for a running instance has no effect
    configure(1, 8'hFF, 5, 2);
    for (int k = 0; k < 4; k++) begin
      void'(send(1, page_va(1, 3, k), page_va(1, 4, k) + 3, 300 * KIB));
    end
    tick(200);
    clear_fault(1);
    tick(100);
    clear_fault(1);
    wait_quiet(40000, "clear packets for a running instance");
    if (model.clears_without_halt < 2) begin
      fail("clear packets for a running instance were not sent");
    end

    // a fault, a clear and a descriptor for the same instance in one stream
    configure(2, 8'hFF, 3, 3);
    page = vpn_of(page_va(2, 5, 0));
    model.set_fault_page(2, page, 1);
    void'(send(2, page_va(2, 5, 0) + 300, page_va(2, 6, 0), 100 * KIB));
    wait_halted(2, 1, 8000, "fault start_count a clear and a descriptor");
    model.set_fault_page(2, page, 0);
    clear_fault(2);
    void'(send(2, page_va(2, 5, 1), page_va(2, 6, 1), 40 * KIB));
    wait_quiet(20000, "clear followed by a descriptor");

    // a fault on every instance with a complete transfer behind an outstanding one: both copied again
    complete_behind_held(24);
    for (int i = 0; i < 8; i++) begin
      model.set_fault_page(i, vpn_of(page_va(i, 25, 5)), 1);
      void'(send(i, page_va(i, 24, 5), page_va(i, 25, 5), 64 * KIB));
    end
    for (int i = 0; i < 8; i++) begin
      wait_halted(i, 1, 8000, "fault behind a complete transfer");
    end
    for (int i = 0; i < 8; i++) begin
      model.repair_instance(i);
      clear_fault(i);
    end
    tick(200);
    for (int i = 0; i < 8; i++) begin
      if (!model.inst[i].halted) begin
        fail($sformatf("instance %0d resumed with a chunk outstanding on a held engine", i));
      end
    end
    for (int e = 0; e < 4; e++) begin
      engine_hold[e] = 0;
    end
    wait_quiet(40000, "complete transfers copied again after a clear");
    check_copied_again("fault");

    // every instance faults with the fault port held low: no instance resumes after its clear packet
    // until its own report has been taken
    flt_ready_pattern.set(READY_NEVER);
    for (int i = 0; i < 8; i++) begin
      configure(i, 8'hFF, 3, 4);
      model.set_fault_page(i, vpn_of(page_va(i, 27, 0)), 1);
      void'(send(i, page_va(i, 26, 0), page_va(i, 27, 0), 256 * KIB));
      void'(send(i, page_va(i, 26, 1), page_va(i, 28, 1), 128 * KIB));
    end
    for (int i = 0; i < 8; i++) begin
      wait_halted(i, 1, 8000, "fault with the fault port held low");
    end
    for (int i = 0; i < 8; i++) begin
      model.repair_instance(i);
      clear_fault(i);
    end
    tick(400);
    for (int i = 0; i < 8; i++) begin
      if (!model.inst[i].halted) begin
        fail($sformatf("instance %0d resumed while the fault port was held low", i));
      end
    end
    if (count_faults_taken != count_faults_offered - 1) begin
      fail("fault report taken while flt_ready was low");
    end
    flt_ready_pattern.set(READY_PULSE, 50, 40);
    wait_quiet(40000, "reports taken one by one");
    flt_ready_pattern.set(READY_ALWAYS);

    base_change_during_invalidate();
    count_event_behind_completions();
  endtask

  // a base change 10 cycles after a clear packet, inside the 32-cycle invalidation: the instance drains and
  // invalidates again before it runs, and copies A once under the new base
  task automatic base_change_during_invalidate();
    longint seq;
    longint src_va;
    longint clear_moved;
    longint base_moved;
    logic [26:0] new_base;
    logic [63:0] request;
    logic [127:0] chunk;
    longint faults_before;
    bit new_request_seen;
    int chunks_of_a;

    configure(0, 8'h01, 1, 4);
    wait_moved(100, "base change in invalidate: configuration");
    wait_quiet(2000, "base change in invalidate: idle");
    faults_before = count_faults_offered;
    clear_port_log();
    src_va = page_va(0, 50, 2);
    model.set_fault_page(0, vpn_of(src_va), 1);
    seq = send(0, src_va, page_va(0, 51, 2), 4 * KIB);
    wait_halted(0, 1, 2000, "base change in invalidate: fault");
    while (!model.inst[0].report_taken && error_count == 0) begin
      tick(1);
    end
    model.set_fault_page(0, vpn_of(src_va), 0);
    clear_fault(0);
    wait_moved(20, "base change in invalidate: clear packet");
    clear_moved = cycle - 1;
    tick(8);
    new_base = 27'h5_0505;
    set_base(0, new_base);
    wait_moved(20, "base change in invalidate: base change");
    base_moved = cycle - 1;
    wait_retired(0, seq, 3000, "base change in invalidate: transfer A");
    wait_quiet(3000, "base change in invalidate");

    if (count_faults_offered != faults_before + 1) begin
      fail($sformatf("base change in invalidate: %0d fault reports, expected 1", count_faults_offered - faults_before));
    end
    if (halted_fall_cycle[0].size() != 1) begin
      fail($sformatf("base change in invalidate: flt_halted[0] fell %0d times, expected once", halted_fall_cycle[0].size()));
    end
    else if (halted_fall_cycle[0][0] < base_moved + 32) begin
      fail($sformatf("base change in invalidate: clear in cycle %0d, base change in cycle %0d, flt_halted[0] fell in cycle %0d, before a second invalidation of 32 cycles",
                     clear_moved, base_moved, halted_fall_cycle[0][0]));
    end
    new_request_seen = 0;
    foreach (mmu_log_data[k]) begin
      request = mmu_log_data[k];
      if (request[56:54] == 3'd0 && request[26:0] == vpn_of(src_va) && mmu_log_cycle[k] > base_moved) begin
        if (request[53:27] == new_base) begin
          new_request_seen = 1;
        end
      end
    end
    if (!new_request_seen) begin
      fail("base change in invalidate: A's source page not requested under the new base");
    end
    chunks_of_a = 0;
    foreach (take_log_data[k]) begin
      chunk = take_log_data[k];
      if (chunk[119:117] == 3'd0) begin
        chunks_of_a++;
        if (chunk[47:21] != model.translate(0, new_base, vpn_of(src_va))) begin
          fail($sformatf("base change in invalidate: A's chunk with source page %h, expected %h under the new base",
                         chunk[47:21], model.translate(0, new_base, vpn_of(src_va))));
        end
      end
    end
    if (chunks_of_a != 1) begin
      fail($sformatf("base change in invalidate: %0d chunks of A taken, expected 1", chunks_of_a));
    end
    port_log = 0;
  endtask

  // A's first chunk completes at once, its second faults; after the clear, seven engines release 56 held
  // completions ahead of A's new completions: A's semaphore waits for both of its chunks
  task automatic count_event_behind_completions();
    longint seq;
    longint dst_va;
    int offered_before;
    transfer_c t;

    mmu_delay_low = 2;
    mmu_delay_high = 2;
    configure(0, 8'h01, 1, 0);
    configure(1, 8'hFE, 15, 0);
    wait_moved(100, "count event: configuration");
    for (int e = 1; e < 8; e++) begin
      engine_hold[e] = 1;
    end
    for (int k = 0; k < 28; k++) begin
      void'(send(1, page_va(1, 11, k % 4) + (k / 4) * 8 * KIB, page_va(1, 12, k % 4) + (k / 4) * 8 * KIB, 8 * KIB));
    end
    wait_held_settled("count event");

    engine_latency[0] = 1;
    dst_va = page_va(0, 13, 1) - 4 * KIB;
    model.set_fault_page(0, vpn_of(dst_va + 4 * KIB), 1);
    seq = send(0, page_va(0, 14, 0), dst_va, 8 * KIB);
    wait_halted(0, 1, 2000, "count event: fault on the second page");
    while (!model.inst[0].report_taken && error_count == 0) begin
      tick(1);
    end
    model.set_fault_page(0, vpn_of(dst_va + 4 * KIB), 0);
    t = model.inst[0].history[seq];
    offered_before = t.chunks_offered;
    clear_fault(0);
    wait_moved(20, "count event: clear packet");
    tick(19);
    for (int e = 1; e < 8; e++) begin
      engine_hold[e] = 0;
    end
    wait_retired(0, seq, 3000, "count event: transfer A");
    if (t.chunks_offered < offered_before + 2) begin
      fail($sformatf("count event: %0d chunks of A offered after the clear packet, expected 2",
                     t.chunks_offered - offered_before));
    end
    wait_quiet(5000, "count event behind completions");
    engine_latency[0] = cpl_latency;
    mmu_delay_low = 2;
    mmu_delay_high = 20;
  endtask

  // +test=completion: DR-1, DR-4, SR-1, out-of-order and held completions
  task automatic test_completion();
    longint seq;
    longint taken;
    longint start_count;
    longint seen;
    longint between;
    int seen_a;
    int engine_log[$];
    transfer_c t;

    completion_mark_after_retirement();

    // DR-1: A at weight 1 and B at weight 8 share engine 0
    configure(1, 8'h01, 1, 4);
    configure(2, 8'h01, 8, 4);
    for (int k = 0; k < 6; k++) begin
      void'(send(2, page_va(2, 1, k), page_va(2, 2, k), MIB));
    end
    while (model.inst[2].chunks < 4 && error_count == 0) begin
      tick(1);
    end
    model.engine_log[0].delete();
    model.log_engine = 1;
    seq = send(1, page_va(1, 5, 0), page_va(1, 6, 0), 192 * KIB);
    wait_retired(1, seq, 40000, "DR-1 transfer of A");
    model.log_engine = 0;
    t = model.inst[1].history[seq];
    if (t.chunks_offered != 3) begin
      fail($sformatf("DR-1: A's 192 KiB transfer issued in %0d chunks, expected 3", t.chunks_offered));
    end
    seen_a = 0;
    between = 0;
    engine_log = model.engine_log[0];
    foreach (engine_log[k]) begin
      if (engine_log[k] == 1) begin
        seen_a++;
      end
      else if (seen_a == 1 || seen_a == 2) begin
        between++;
      end
    end
    if (seen_a != 3 || between < 8) begin
      fail($sformatf("DR-1: %0d chunks of B between A's first and third chunk, expected at least 8", between));
    end
    wait_quiet(40000, "DR-1 traffic");

    // DR-4: completions of one transfer from eight engines in one cycle and in consecutive cycles
    configure(0, 8'hFF, 4, 4);
    void'(send(0, page_va(0, 1, 0), page_va(0, 2, 0), 4 * KIB));
    wait_quiet(5000, "DR-4 warm-up");
    for (int e = 0; e < 8; e++) begin
      engine_hold[e] = 1;
    end
    taken = model.inst[0].chunks_taken;
    seq = send(0, page_va(0, 1, 0), page_va(0, 2, 0), MIB);
    while (model.inst[0].chunks_taken < taken + 16 && error_count == 0) begin
      tick(1);
    end
    tick(cpl_latency + 10);
    model.same_cycle_completions = 0;
    for (int e = 0; e < 8; e++) begin
      engine_hold[e] = 0;
    end
    wait_retired(0, seq, 5000, "DR-4 eight engines");
    if (model.same_cycle_completions < 8) begin
      fail($sformatf("DR-4: at most %0d completions of the transfer in one cycle, expected 8", model.same_cycle_completions));
    end

    // the same from two engines
    configure(1, 8'h03, 4, 4);
    void'(send(1, page_va(1, 1, 0), page_va(1, 2, 0), 4 * KIB));
    wait_quiet(5000, "DR-4 warm-up for two engines");
    engine_hold[0] = 1;
    engine_hold[1] = 1;
    taken = model.inst[1].chunks_taken;
    seq = send(1, page_va(1, 1, 0), page_va(1, 2, 0), 256 * KIB);
    while (model.inst[1].chunks_taken < taken + 4 && error_count == 0) begin
      tick(1);
    end
    tick(cpl_latency + 10);
    model.same_cycle_completions = 0;
    engine_hold[0] = 0;
    engine_hold[1] = 0;
    wait_retired(1, seq, 5000, "DR-4 two engines");
    if (model.same_cycle_completions < 2) begin
      fail("DR-4: completions of two engines not seen in one cycle");
    end

    // an issue and a completion of one tag in one cycle
    configure(2, 8'hFF, 4, 0);
    start_count = model.issue_with_completion;
    seq = send(2, page_va(2, 1, 0), page_va(2, 2, 0), 2 * MIB);
    wait_retired(2, seq, 20000, "issue and completion together");
    if (model.issue_with_completion == start_count) begin
      fail("DR-4: no chunk offered in the cycle of a completion of its transfer");
    end

    // SR-1: the last chunk completes on a fast engine while an earlier one waits on a slow engine
    engine_latency[0] = 500;
    engine_latency[1] = 3;
    configure(3, 8'h03, 4, 4);
    start_count = model.early_last_completions;
    for (int k = 0; k < 6; k++) begin
      void'(send(3, page_va(3, 1, k), page_va(3, 2, k), 64 * KIB * (2 + k % 3)));
    end
    wait_quiet(20000, "last chunk on a fast engine");
    if (model.early_last_completions == start_count) begin
      fail("no last chunk completed ahead of an earlier chunk on a slow engine");
    end
    engine_latency[0] = cpl_latency;
    engine_latency[1] = cpl_latency;

    // ... or ahead of an earlier chunk waiting for a TLB miss
    configure(4, 8'h03, 4, 4);
    void'(send(4, page_va(4, 1, 1), page_va(4, 2, 1), 4 * KIB));
    wait_quiet(5000, "miss case warm-up");
    mmu_delay_low = 300;
    mmu_delay_high = 350;
    start_count = model.early_last_completions;
    seq = send(4, page_va(4, 1, 1) - 64 * KIB, page_va(4, 2, 1) - 64 * KIB, 128 * KIB);
    wait_retired(4, seq, 5000, "last chunk ahead of a miss");
    if (model.early_last_completions == start_count) begin
      fail("no last chunk completed ahead of an earlier chunk waiting for a miss");
    end
    mmu_delay_low = 2;
    mmu_delay_high = 12;

    // random latency, out of order, on every instance
    engine_random_latency = 1;
    engine_latency_low = 1;
    engine_latency_high = 150;
    for (int i = 0; i < 8; i++) begin
      random_config(i, 0);
    end
    for (int k = 0; k < 60; k++) begin
      void'(random_send(int'(rng.below(8))));
    end
    wait_quiet(100000, "out-of-order completions");
    engine_random_latency = 0;

    // completions held on two engines until each holds eight chunks, while the others go on
    configure(5, 8'hFF, 4, 2);
    engine_hold[2] = 1;
    engine_hold[5] = 1;
    for (int k = 0; k < 4; k++) begin
      void'(send(5, page_va(5, 1, k), page_va(5, 2, k), MIB));
    end
    seen = 0;
    while (!(engine_outstanding[2] == 8 && engine_outstanding[5] == 8) && error_count == 0) begin
      tick(1);
      seen++;
      if (seen > 5000) begin
        fail("held completions: engines 2 and 5 did not reach eight outstanding chunks");
        break;
      end
    end
    start_count = model.inst[5].chunks;
    tick(300);
    if (model.inst[5].chunks == start_count) begin
      fail("held completions: the other engines stopped issuing");
    end
    engine_hold[2] = 0;
    engine_hold[5] = 0;
    wait_quiet(40000, "held completions released");

    consecutive_updates_one_tag();
    drain_waits_for_applied_completions();
  endtask

  // 32 zero-length transfers retire, then the 33rd, on the tag of the first, waits for its own completion
  task automatic completion_mark_after_retirement();
    longint seq;
    transfer_c t;

    configure(0, 8'h01, 1, 4);
    for (int k = 0; k < 32; k++) begin
      seq = send(0, page_va(0, 3, 0), page_va(0, 4, 0), 0, 1, 64'(k));
    end
    wait_retired(0, seq, 5000, "zero-length transfers");
    engine_latency[0] = 100;
    seq = send(0, page_va(0, 3, 0), page_va(0, 4, 0), 4 * KIB, 1, 64'd32);
    wait_retired(0, seq, 5000, "transfer on the tag of a retired one");
    t = model.inst[0].history[seq];
    if (t.tag != model.inst[0].history[0].tag) begin
      fail("completion mark: transfer 32 not on the tag of transfer 0");
    end
    if (t.semaphore_cycle <= t.last_completion_cycle || t.last_completion_cycle < 0) begin
      fail($sformatf("completion mark: semaphore of transfer 0.%0d in cycle %0d, its completion in cycle %0d",
                     seq, t.semaphore_cycle, t.last_completion_cycle));
    end
    engine_latency[0] = cpl_latency;
    wait_quiet(5000, "transfer on the tag of a retired one");
  endtask

  // four completions of one transfer from two engines in one cycle and the next, then one completion
  // 1 to 5 cycles after its take
  task automatic consecutive_updates_one_tag();
    longint seq;
    longint taken;
    longint waited;
    transfer_c t;

    configure(1, 8'h03, 1, 0);
    void'(send(1, page_va(1, 7, 0), page_va(1, 8, 0), 4 * KIB));
    wait_quiet(5000, "consecutive updates: warm-up");
    engine_hold[0] = 1;
    engine_hold[1] = 1;
    taken = model.inst[1].chunks_taken;
    seq = send(1, page_va(1, 7, 0) + 8 * KIB, page_va(1, 8, 0) + 8 * KIB, 16 * KIB);
    waited = 0;
    while (model.inst[1].chunks_taken < taken + 4 && error_count == 0) begin
      tick(1);
      waited++;
      if (waited > 2000) begin
        fail("consecutive updates: four chunks not taken by engines 0 and 1");
        hold_on_error();
      end
    end
    tick(cpl_latency + 2);
    if (engine_outstanding[0] == 0 || engine_outstanding[1] == 0) begin
      note($sformatf("consecutive updates: chunks split %0d and %0d over engines 0 and 1",
                     engine_outstanding[0], engine_outstanding[1]));
    end
    engine_hold[0] = 0;
    engine_hold[1] = 0;
    wait_retired(1, seq, 1000, "consecutive updates of one tag");
    t = model.inst[1].history[seq];
    if (t.semaphore_cycle - t.last_completion_cycle > 8) begin
      fail($sformatf("consecutive updates: semaphore %0d cycles after the fourth completion",
                     t.semaphore_cycle - t.last_completion_cycle));
    end

    for (int latency = 1; latency <= 5; latency++) begin
      engine_latency[0] = latency;
      engine_latency[1] = latency;
      seq = send(1, page_va(1, 7, 0) + latency * 4 * KIB, page_va(1, 8, 0) + latency * 4 * KIB, 4 * KIB);
      wait_retired(1, seq, 1000, "completion right after the take");
      t = model.inst[1].history[seq];
      if (t.semaphore_cycle - t.last_completion_cycle > 8) begin
        fail($sformatf("consecutive updates: semaphore %0d cycles after a completion %0d cycles after its take",
                       t.semaphore_cycle - t.last_completion_cycle, latency));
      end
    end
    engine_latency[0] = cpl_latency;
    engine_latency[1] = cpl_latency;
    wait_quiet(5000, "consecutive updates");
  endtask

  // engines 1 to 7 hold their completions: waits until they hold eight chunks each, or until no more is taken
  // (28 transfers of two chunks, since at most 32 transfers of an instance are open)
  task automatic wait_held_settled(string what);
    longint waited;
    longint still;
    int held;
    int previous;
    waited = 0;
    still = 0;
    previous = -1;
    while (still < 100 && error_count == 0) begin
      tick(1);
      waited++;
      held = 0;
      for (int e = 1; e < 8; e++) begin
        held += engine_outstanding[e];
      end
      if (held == 56) begin
        break;
      end
      still = (held == previous) ? still + 1 : 0;
      previous = held;
      if (waited > 4000) begin
        fail($sformatf("%s: engines 1 to 7 still taking chunks after %0d cycles", what, waited));
        hold_on_error();
      end
    end
    if (held < 56) begin
      note($sformatf("%s: engines 1 to 7 hold %0d chunks", what, held));
    end
  endtask

  // a base change while completions of seven engines queue ahead of one of the instance's own: the
  // instance restarts only once that completion is applied, and its transfer is copied again
  task automatic drain_waits_for_applied_completions();
    longint seq;
    longint waited;
    int offered_before;
    transfer_c t;

    configure(0, 8'h01, 1, 0);
    configure(1, 8'hFE, 15, 0);
    wait_moved(100, "drain: configuration");
    for (int e = 0; e < 8; e++) begin
      engine_hold[e] = 1;
    end
    for (int k = 0; k < 28; k++) begin
      void'(send(1, page_va(1, 9, k % 4) + (k / 4) * 8 * KIB, page_va(1, 10, k % 4) + (k / 4) * 8 * KIB, 8 * KIB));
    end
    wait_held_settled("drain");
    seq = send(0, page_va(0, 9, 0), page_va(0, 10, 0), 8 * KIB);
    waited = 0;
    while (engine_outstanding[0] == 0 && error_count == 0) begin
      tick(1);
      waited++;
      if (waited > 2000) begin
        fail("drain: engine 0 took no chunk of A");
        hold_on_error();
      end
    end
    tick(cpl_latency + 2);

    // seven engines release eight completions each, one a cycle; the base change follows, then engine 0
    for (int e = 1; e < 8; e++) begin
      engine_hold[e] = 0;
    end
    tick(1);
    set_base(0, 27'h3_1313);
    wait_moved(20, "drain: base change");
    t = model.inst[0].history[seq];
    offered_before = t.chunks_offered;
    engine_latency[0] = 1;
    engine_hold[0] = 0;
    wait_retired(0, seq, 3000, "drain: transfer A");
    if (t.chunks_offered < offered_before + 2) begin
      fail($sformatf("drain: %0d chunks of A offered after the base change, expected its 2 again",
                     t.chunks_offered - offered_before));
    end
    engine_latency[0] = cpl_latency;
    wait_quiet(5000, "drain with a completion queued");
  endtask

  // +test=backpressure: DR-9, semaphore and fault ports held low
  task automatic test_backpressure();
    longint start_count;

    // DR-9: one-cycle ready pulses on every output port, with faults
    for (int e = 0; e < 8; e++) begin
      engine_ready_pattern[e].set(READY_PULSE, 50, 3);
    end
    mmu_ready_pattern.set(READY_PULSE, 50, 4);
    sem_ready_pattern.set(READY_PULSE, 50, 3);
    flt_ready_pattern.set(READY_PULSE, 50, 5);
    mmu_delay_low = 1;
    mmu_delay_high = 30;
    host_gap_percent = 10;
    host_blocked_offer_percent = 20;
    auto_clear = 1;
    for (int i = 0; i < 6; i++) begin
      random_config(i, 0);
    end
    model.set_fault_page(2, vpn_of(page_va(2, 1, 9 + 32)), 1);
    model.set_fault_page(4, vpn_of(page_va(4, 2, 3)), 1);
    for (int k = 0; k < 60; k++) begin
      void'(random_send(int'(rng.below(6))));
      tick(int'(rng.below(40)));
    end
    wait_quiet(150000, "ready pulses on every port");

    // the semaphore port held low while transfers complete
    for (int e = 0; e < 8; e++) begin
      engine_ready_pattern[e].set(READY_ALWAYS);
    end
    mmu_ready_pattern.set(READY_ALWAYS);
    sem_ready_pattern.set(READY_NEVER);
    for (int k = 0; k < 24; k++) begin
      void'(send(k % 3, page_va(k % 3, 1, k % 4), page_va(k % 3, 2, k % 4), 8 * KIB * (k + 1)));
    end
    tick(500);
    start_count = count_semaphores_taken;
    tick(100);
    if (count_semaphores_taken != start_count) begin
      fail("semaphore write moved while sem_ready was low");
    end
    sem_ready_pattern.set(READY_ALWAYS);
    wait_quiet(40000, "semaphore port released");

    // the fault port held low while two instances fault
    flt_ready_pattern.set(READY_NEVER);
    auto_clear = 1;
    model.set_fault_page(1, vpn_of(page_va(1, 6, 0)), 1);
    model.set_fault_page(3, vpn_of(page_va(3, 6, 0)), 1);
    configure(1, 8'h0F, 2, 4);
    configure(3, 8'hF0, 2, 4);
    void'(send(1, page_va(1, 6, 0), page_va(1, 7, 0), 256 * KIB));
    void'(send(3, page_va(3, 5, 0), page_va(3, 6, 0), 256 * KIB));
    tick(600);
    if (count_faults_offered == count_faults_taken) begin
      fail("no fault report waiting while flt_ready was low");
    end
    flt_ready_pattern.set(READY_PULSE, 50, 2);
    wait_quiet(40000, "fault port released");
    host_gap_percent = 0;
    host_blocked_offer_percent = 0;
    flt_ready_pattern.set(READY_ALWAYS);
    auto_clear = 0;

    semaphore_record_overwritten(1);
    semaphore_record_overwritten(0);
    semaphore_port_holds_last_write();
  endtask

  // 33 zero-length transfers of instance 0, the last on the tag of the first, and 20 of instance 1 that open
  // while instance 0's retire: every semaphore carries its own descriptor's address and payload
  task automatic semaphore_record_overwritten(bit hold_port);
    longint seq_first;
    longint seq;
    longint waited;
    longint start_count;

    configure(0, 8'h01, 1, 4);
    configure(1, 8'h01, 1, 4);
    wait_moved(100, "semaphore records: configuration");
    wait_quiet(2000, "semaphore records: idle");
    if (hold_port) begin
      sem_ready_pattern.set(READY_NEVER);
    end
    start_count = count_semaphores_offered;
    seq_first = sent[0];
    for (int k = 0; k < 33; k++) begin
      seq = send(0, page_va(0, 15, 0), page_va(0, 16, 0), 0);
    end
    if (hold_port) begin
      tick(200);
      sem_ready_pattern.set(READY_ALWAYS);
    end
    else begin
      waited = 0;
      while (count_semaphores_offered == start_count && error_count == 0) begin
        tick(1);
        waited++;
        if (waited > 1000) begin
          fail("semaphore records: no semaphore of instance 0");
          hold_on_error();
        end
      end
    end

    // instance 1 opens its transfers while instance 0 retires
    for (int k = 0; k < 20; k++) begin
      void'(send(1, page_va(1, 15, 0), page_va(1, 16, 0), 0));
    end
    wait_retired(0, seq, 3000, "semaphore records: instance 0");
    wait_quiet(3000, "semaphore records");
    if (model.inst[0].history[seq].tag != model.inst[0].history[seq_first].tag) begin
      fail("semaphore records: the last transfer of instance 0 not on the tag of its first");
    end
  endtask

  // instance 3 retires while instance 0's oldest transfer waits for a held completion: while sem_valid is
  // low, sem_addr and sem_data[63:0] keep the last write, not instance 0's record in the semaphore macros
  task automatic semaphore_port_holds_last_write();
    longint seq_open;
    longint seq_done;
    longint waited;
    transfer_c t;

    configure(0, 8'h01, 1, 4);
    configure(3, 8'h02, 1, 4);
    wait_moved(100, "idle semaphore port: configuration");
    wait_quiet(3000, "idle semaphore port: idle");
    engine_hold[0] = 1;
    seq_open = send(0, page_va(0, 17, 0), page_va(0, 18, 0), 4 * KIB);
    waited = 0;
    while (engine_outstanding[0] == 0 && error_count == 0) begin
      tick(1);
      waited++;
      if (waited > 2000) begin
        fail("idle semaphore port: engine 0 took no chunk of instance 0");
        hold_on_error();
      end
    end
    seq_done = send(3, page_va(3, 17, 0), page_va(3, 18, 0), 4 * KIB);
    wait_retired(3, seq_done, 3000, "idle semaphore port: transfer of instance 3");
    t = model.inst[3].history[seq_done];

    for (int k = 0; k < 200 && error_count == 0; k++) begin
      tick(1);
      if (sem_valid === 1'b0 && (sem_addr !== t.sem_address || sem_data[63:0] !== t.payload)) begin
        fail($sformatf("idle semaphore port: sem_addr %h payload %h, expected the last write's %h and %h",
                       sem_addr, sem_data[63:0], t.sem_address, t.payload));
      end
    end
    if (model.inst[0].retired > seq_open) begin
      fail("idle semaphore port: instance 0 retired with its completion held");
    end
    engine_hold[0] = 0;
    wait_retired(0, seq_open, 3000, "idle semaphore port: transfer of instance 0");
    wait_quiet(3000, "idle semaphore port");
  endtask

  // +test=reset: DR-7, DR-10, SR-5
  task automatic test_reset();
    longint waited;
    longint busy_engines;
    int younger_tag[8];

    junk_in_reset = 1;
    mmu_delay_low = 40;
    mmu_delay_high = 150;
    engine_ready_pattern[3].set(READY_RANDOM, 50);

    // traffic with engines and MMU busy, then reset
    for (int pass = 0; pass < 3; pass++) begin
      for (int i = 0; i < 8; i++) begin
        configure(i, 8'hFF, 1 + i, i % 5);
      end
      for (int i = 0; i < 8; i++) begin
        for (int k = 0; k < 3; k++) begin
          void'(send(i, page_va(i, 1 + pass, 4 * k + pass), page_va(i, 4 + pass, 4 * k + pass) + 100, 300 * KIB));
        end
      end
      if (pass == 2) begin
        // reset while the TLB still clears after the previous one
        tick(100);
      end
      else begin
        waited = 0;
        busy_engines = 0;
        while ((mmu_outstanding == 0 || busy_engines < 2) && error_count == 0) begin
          tick(1);
          waited++;
          busy_engines = 0;
          for (int e = 0; e < 8; e++) begin
            if (engine_outstanding[e] > 0) begin
              busy_engines++;
            end
          end
          if (waited > 5000) begin
            fail("reset test: engines and MMU never busy together");
            break;
          end
        end
      end
      note($sformatf("reset %0d with %0d MMU responses and %0d unretired transfers pending",
                     pass, mmu_outstanding, model.unretired()));
      if (pass == 0) begin
        // SR-5: a configuration packet and a descriptor offered from inside the reset through its first cycles after
        host_offer_in_reset = 1;
        fork
          apply_reset(6);
          begin
            tick(4);
            configure(0, 8'h01, 1, 4);
            void'(send(0, page_va(0, 7, 0), page_va(0, 7, 1), 4 * KIB));
          end
        join
        wait_moved(50, "packets offered in the first cycle after reset");
        host_offer_in_reset = 0;
        wait_quiet(10000, "packets offered across reset");
      end
      else begin
        apply_reset(pass == 1 ? 1 : 3);
      end
    end

    // the block runs normally after the resets
    junk_in_reset = 0;
    for (int i = 0; i < 8; i++) begin
      configure(i, 8'hFF, 2, 3);
      void'(send(i, page_va(i, 1, 1), page_va(i, 2, 1), 200 * KIB));
    end
    wait_quiet(40000, "traffic after the resets");

    // completed transfers behind an outstanding one on every instance at a reset, then transfers on the same tags
    complete_behind_held(20);
    for (int i = 0; i < 8; i++) begin
      younger_tag[i] = model.inst[i].history[younger_seq[i]].tag;
    end
    apply_reset(2);
    for (int e = 0; e < 4; e++) begin
      engine_hold[e] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      configure(i, 8'hFF, 2, 4);
      for (int k = 0; k <= younger_tag[i] + 1; k++) begin
        void'(send(i, page_va(i, 22, k), page_va(i, 23, k), (k == younger_tag[i]) ? MIB : 64 * KIB));
      end
    end
    wait_quiet(40000, "transfers on the tags of completed transfers after a reset");

    // DR-10: each instance streamed into its full queue, the host offering a descriptor in every cycle
    host_blocked_offer_percent = 100;
    for (int i = 0; i < 8; i++) begin
      configure(i, 8'h00, 0, 4);
      for (int k = 0; k < 66; k++) begin
        void'(send(i, page_va(i, 1, 0) + k * 4 * KIB, page_va(i, 2, 0) + k * 4 * KIB, 4 * KIB));
      end
      waited = 0;
      while (model.inst[i].accepted - model.inst[i].retired < 64 && error_count == 0) begin
        tick(1);
        waited++;
        if (waited > 1000) begin
          fail($sformatf("DR-10: %0d descriptors of instance %0d accepted into an empty queue",
                         model.inst[i].accepted - model.inst[i].retired, i));
          break;
        end
      end
      for (int k = 0; k < 100 && error_count == 0; k++) begin
        tick(1);
        if (ing_ready[i] !== 1'b0) begin
          fail($sformatf("DR-10: ing_ready[%0d] high with 64 descriptors unretired", i));
        end
      end
      if (model.inst[i].accepted - model.inst[i].retired != 64 || host_descriptors[i].size() != 2) begin
        fail($sformatf("DR-10: %0d descriptors held in the 64-entry queue of instance %0d",
                       model.inst[i].accepted - model.inst[i].retired, i));
      end

      // SR-5: configuration packets move while the queue is full
      for (int k = 0; k < 2; k++) begin
        if (k == 0) begin
          idle_config(i);
        end
        else begin
          configure(i, 8'h00, 0, 4);
        end
        waited = 0;
        while (host_configs.size() != 0 && error_count == 0) begin
          tick(1);
          waited++;
          if (waited > 4) begin
            fail("configuration packet did not move while the instance's queue was full");
            break;
          end
        end
      end
      configure(i, 8'hFF, 2, 4);
      wait_quiet(20000, "full queue drained");
    end

    // a queue held at its limit while it drains slowly
    engine_ready_pattern[0].set(READY_PULSE, 50, 6);
    configure(6, 8'h01, 1, 4);
    for (int k = 0; k < 150; k++) begin
      void'(send(6, page_va(6, 1, 0) + (k % 64) * 4 * KIB, page_va(6, 2, 0) + (k % 64) * 4 * KIB, 4 * KIB));
    end
    wait_quiet(60000, "queue at its limit");
    engine_ready_pattern[0].set(READY_ALWAYS);
    host_blocked_offer_percent = 0;
  endtask

  // +test=random: random traffic, configuration, faults, base changes and ready patterns
  task automatic test_random();
    longint duration;
    longint roll;
    int i;
    longint seen_accepted[8];
    longint base_due[8];
    longint base_last[8];

    if (!$value$plusargs("cycles=%d", duration)) begin
      duration = 12000;
    end
    for (int e = 0; e < 8; e++) begin
      random_ready(engine_ready_pattern[e]);
      engine_latency[e] = int'(rng.range(8, 100));
    end
    engine_random_latency = rng.percent(50);
    engine_latency_low = 1;
    engine_latency_high = 120;
    random_ready(mmu_ready_pattern);
    random_ready(sem_ready_pattern);
    random_ready(flt_ready_pattern);
    mmu_delay_low = 1;
    mmu_delay_high = int'(rng.range(5, 80));
    mmu_spurious_percent = 5;
    mmu_random_permissions = 1;
    host_gap_percent = int'(rng.range(0, 30));
    host_blocked_offer_percent = 10;
    auto_clear = 1;
    for (int k = 0; k < 8; k++) begin
      random_config(k, 0);
      seen_accepted[k] = 0;
      base_due[k] = -1;
      base_last[k] = 0;
    end

    for (longint c = 0; c < duration && error_count == 0; c++) begin
      // now and then a base change 2 to 8 cycles after a descriptor moved, near the grants of its pieces
      for (int k = 0; k < 8; k++) begin
        if (model.inst[k].accepted != seen_accepted[k]) begin
          seen_accepted[k] = model.inst[k].accepted;
          if (base_due[k] < 0 && cycle - base_last[k] > 300 && rng.percent(10)) begin
            base_due[k] = cycle + rng.below(7);
          end
        end
        if (base_due[k] >= 0 && cycle >= base_due[k]) begin
          base_due[k] = -1;
          if (model.fault_page_count(k) == 0 && !model.inst[k].halted) begin
            set_base(k, 27'(rng.next()));
            base_last[k] = cycle;
          end
        end
      end

      if (rng.percent(25)) begin
        i = int'(rng.below(8));
        if (host_descriptors[i].size() < 3 && sent[i] - model.inst[i].retired < 48) begin
          void'(random_send(i));
        end
      end
      roll = rng.below(10000);
      i = int'(rng.below(8));
      if (roll < 50) begin
        random_config(i, 1);
      end
      else if (roll < 60 && model.fault_page_count(i) == 0 && !model.inst[i].halted) begin
        model.set_fault_page(i, vpn_of(page_va(i, 1 + int'(rng.below(2)), random_page(i))), 1);
      end
      else if (roll < 65 && model.fault_page_count(i) == 0 && !model.inst[i].halted) begin
        set_base(i, 27'(rng.next()));
      end
      else if (roll < 70 && model.fault_page_count(i) == 0 && !model.inst[i].halted) begin
        clear_fault(i);
      end
      else if (roll < 75) begin
        idle_config(i);
      end
      else if (roll < 85) begin
        random_ready(engine_ready_pattern[i]);
      end
      else if (roll < 88) begin
        random_ready(mmu_ready_pattern);
      end
      else if (roll < 91) begin
        random_ready(sem_ready_pattern);
      end
      tick(1);
    end

    // drain: every port ready, every page repaired, every instance enabled
    for (int e = 0; e < 8; e++) begin
      engine_ready_pattern[e].set(READY_ALWAYS);
    end
    mmu_ready_pattern.set(READY_ALWAYS);
    sem_ready_pattern.set(READY_ALWAYS);
    flt_ready_pattern.set(READY_ALWAYS);
    for (int k = 0; k < 8; k++) begin
      model.repair_instance(k);
      random_config(k, 0);
    end
    wait_quiet(100000, "random traffic drain");
  endtask

  // handshakes since the last reset each counted once
  function automatic void final_checks();
    if (!quiet()) begin
      fail("bench ended with work outstanding");
    end
    if (model.epoch_offered != model.epoch_taken || model.epoch_taken != model.epoch_completed) begin
      fail($sformatf("chunks: %0d offered, %0d taken, %0d completed", model.epoch_offered, model.epoch_taken,
                     model.epoch_completed));
    end
    if (model.epoch_semaphores_offered != model.epoch_semaphores_taken) begin
      fail($sformatf("semaphore writes: %0d offered, %0d taken", model.epoch_semaphores_offered,
                     model.epoch_semaphores_taken));
    end
    if (model.epoch_faults_offered != model.epoch_faults_taken) begin
      fail($sformatf("fault reports: %0d offered, %0d taken", model.epoch_faults_offered, model.epoch_faults_taken));
    end
    if (model.epoch_mmu_requests != model.epoch_mmu_responses) begin
      fail($sformatf("MMU: %0d requests, %0d responses", model.epoch_mmu_requests, model.epoch_mmu_responses));
    end
  endfunction

  initial begin
    longint halts;

    rst_n = 1'b0;
    reset_drive = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = -1;
    reset_history = 4'b1111;
    reset_window = 1;
    reset_outputs_low = 0;
    checks_on = 0;
    reset_release_cycle = 0;
    error_count = 0;
    finishing = 0;
    feeding = 0;
    auto_clear = 0;
    port_log = 0;
    halted_seen = '0;
    resets_applied = 0;
    sem_serial = 0;
    head_to_chunk_max = 0;
    cpl_to_sem_max = 0;
    latency_samples = 0;
    for (int i = 0; i < 8; i++) begin
      sent[i] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "latency";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cpl_latency=%d", cpl_latency)) begin
      cpl_latency = 64;
    end
    if (!$value$plusargs("chunk_kib=%d", chunk_kib)) begin
      chunk_kib = 64;
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 40;
    end
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      watchdog_cycles = (test_name == "workload" || test_name == "aligned") ? 600_000 : 150_000;
    end
    trace_live = $test$plusargs("trace");
    clear_counts();
    rng = new(seed * 7 + 3);
    model = new();
    default_settings(cpl_latency);

    fork
      begin
        repeat (watchdog_cycles) @(posedge clk);
        fail($sformatf("watchdog: test %s not finished after %0d cycles", test_name, watchdog_cycles));
      end
      fault_service();
    join_none

    tick(8);
    reset_drive = 1'b1;
    tick(6);

    case (test_name)
      "latency": test_latency();
      "workload": test_workload();
      "aligned": test_aligned();
      "pages": test_pages();
      "translation": test_translation();
      "faults": test_faults();
      "completion": test_completion();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    final_checks();
    tick(2);

    halts = 0;
    for (int i = 0; i < 8; i++) begin
      halts += model.inst[i].halts;
    end
    $display("SUMMARY test=%s seed=%0d cycles=%0d descriptors=%0d configs=%0d chunks=%0d completions=%0d mmu_requests=%0d mmu_spurious=%0d semaphores=%0d faults=%0d halts=%0d resets=%0d latency_samples=%0d errors=%0d",
             test_name, seed, cycle, count_descriptors, count_configs, count_chunks_offered, count_completions,
             count_mmu_requests, count_mmu_spurious, count_semaphores_offered, count_faults_offered, halts,
             resets_applied, latency_samples, error_count);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
