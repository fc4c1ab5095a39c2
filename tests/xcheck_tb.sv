`timescale 1ns / 1ps

module xcheck_tb;

  localparam real HALF_PERIOD = 0.588;
  localparam int RESET_CYCLES = 8;

  // rst_n is registered twice and the registers it resets load at the third
  // rising edge, so the outputs are known from then on
  localparam int CHECK_FROM = 3;
  localparam int CHECK_AFTER_RELEASE = 600;
  localparam int IDLE_AFTER_TRAFFIC = 200;
  localparam int CYCLE_LIMIT = 4000;

  localparam int MMU_DELAY = 4;
  localparam int COMPLETION_DELAY = 6;
  localparam int FAULTING_INST = 2;
  localparam int OUTPUT_COUNT = 7;
  localparam int ENABLE_COUNT = 16;
  localparam int ENABLE_GROUP_COUNT = 5;

  // The read-denied page: the MMU model returns its translation with
  // read_ok clear and write_ok set, so that a copy whose source lies on it
  // reaches revision C's read check (a denied source lookup, fault code 4)
  // and its fault path with known values. The host makes the page readable
  // when it sends the clear for that fault, so the copy then retires. On a
  // design without the read check (+read_check not given) the page is just a
  // page and its chunks issue.
  localparam int READ_DENIED_INST = 1;
  localparam logic [47:0] READ_DENIED_SRC = 48'h0000_1400_0000;
  localparam logic [26:0] READ_DENIED_VPN = READ_DENIED_SRC[47:21];
  localparam logic [26:0] PPN_XOR = 27'h40_0155;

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

  kladno_ces dut (.*);

  // The enables of the 14 SRAM macros, each known from the same cycle as the
  // outputs: an unknown enable is an unknown read or write of its macro, and
  // where a clock gate in front of the macro's clock pin takes the enable, an
  // unknown clock. In the RTL they are the wrappers' ports; the synthesized
  // netlist is flat, and there they are the input pins of the macro instances,
  // which keep their hierarchical names (XCHECK_NETLIST is defined for its
  // run). A path that the design lacks stops the elaboration, and the run
  // fails.
  logic [ENABLE_COUNT-1:0] macro_enable;

`ifdef XCHECK_NETLIST
  assign macro_enable[0] = dut.\u_dq.gen_queue[0].u_dq_ram.u_macro .ce_in;
  assign macro_enable[1] = dut.\u_dq.gen_queue[1].u_dq_ram.u_macro .ce_in;
  assign macro_enable[2] = dut.\u_dq.gen_queue[2].u_dq_ram.u_macro .ce_in;
  assign macro_enable[3] = dut.\u_dq.gen_queue[3].u_dq_ram.u_macro .ce_in;
  assign macro_enable[4] = dut.\u_dq.gen_queue[4].u_dq_ram.u_macro .ce_in;
  assign macro_enable[5] = dut.\u_dq.gen_queue[5].u_dq_ram.u_macro .ce_in;
  assign macro_enable[6] = dut.\u_dq.gen_queue[6].u_dq_ram.u_macro .ce_in;
  assign macro_enable[7] = dut.\u_dq.gen_queue[7].u_dq_ram.u_macro .ce_in;
  assign macro_enable[8] = dut.\u_tlb.gen_ram[0].u_tlb_ram.u_macro .ce_in;
  assign macro_enable[9] = dut.\u_tlb.gen_ram[1].u_tlb_ram.u_macro .ce_in;
  assign macro_enable[10] = dut.\u_cpl.gen_sem[0].u_sem_ram.u_macro .ce_in;
  assign macro_enable[11] = dut.\u_cpl.gen_sem[1].u_sem_ram.u_macro .ce_in;
  assign macro_enable[12] = dut.\u_cpl.gen_cnt[0].u_cnt_ram.u_macro .ren_in;
  assign macro_enable[13] = dut.\u_cpl.gen_cnt[1].u_cnt_ram.u_macro .ren_in;
  assign macro_enable[14] = dut.\u_cpl.gen_cnt[0].u_cnt_ram.u_macro .wen_in;
  assign macro_enable[15] = dut.\u_cpl.gen_cnt[1].u_cnt_ram.u_macro .wen_in;
`else
  assign macro_enable[0] = dut.u_dq.gen_queue[0].u_dq_ram.ce;
  assign macro_enable[1] = dut.u_dq.gen_queue[1].u_dq_ram.ce;
  assign macro_enable[2] = dut.u_dq.gen_queue[2].u_dq_ram.ce;
  assign macro_enable[3] = dut.u_dq.gen_queue[3].u_dq_ram.ce;
  assign macro_enable[4] = dut.u_dq.gen_queue[4].u_dq_ram.ce;
  assign macro_enable[5] = dut.u_dq.gen_queue[5].u_dq_ram.ce;
  assign macro_enable[6] = dut.u_dq.gen_queue[6].u_dq_ram.ce;
  assign macro_enable[7] = dut.u_dq.gen_queue[7].u_dq_ram.ce;
  assign macro_enable[8] = dut.u_tlb.gen_ram[0].u_tlb_ram.ce;
  assign macro_enable[9] = dut.u_tlb.gen_ram[1].u_tlb_ram.ce;
  assign macro_enable[10] = dut.u_cpl.gen_sem[0].u_sem_ram.ce;
  assign macro_enable[11] = dut.u_cpl.gen_sem[1].u_sem_ram.ce;
  assign macro_enable[12] = dut.u_cpl.gen_cnt[0].u_cnt_ram.rd_en;
  assign macro_enable[13] = dut.u_cpl.gen_cnt[1].u_cnt_ram.rd_en;
  assign macro_enable[14] = dut.u_cpl.gen_cnt[0].u_cnt_ram.wr_en;
  assign macro_enable[15] = dut.u_cpl.gen_cnt[1].u_cnt_ram.wr_en;
`endif

  // one result a group: the wrapper and port, and each enable's instance
  string enable_group_name [ENABLE_GROUP_COUNT] = '{"u_dq_ram.ce", "u_tlb_ram.ce", "u_sem_ram.ce", "u_cnt_ram.rd_en",
                                                    "u_cnt_ram.wr_en"};
  int enable_group [ENABLE_COUNT] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4};
  string enable_instance [ENABLE_COUNT] = '{"u_dq.gen_queue[0]", "u_dq.gen_queue[1]", "u_dq.gen_queue[2]",
                                            "u_dq.gen_queue[3]", "u_dq.gen_queue[4]", "u_dq.gen_queue[5]",
                                            "u_dq.gen_queue[6]", "u_dq.gen_queue[7]", "u_tlb.gen_ram[0]",
                                            "u_tlb.gen_ram[1]", "u_cpl.gen_sem[0]", "u_cpl.gen_sem[1]",
                                            "u_cpl.gen_cnt[0]", "u_cpl.gen_cnt[1]", "u_cpl.gen_cnt[0]",
                                            "u_cpl.gen_cnt[1]"};
  int enable_unknown_cycles [ENABLE_COUNT];
  int enable_first_unknown [ENABLE_COUNT];

  // host packets in the order offered
  typedef struct {
    logic         priv;
    logic [2:0]   inst;
    logic [255:0] data;
    bit           makes_readable;
  } packet_t;

  typedef struct {
    int         due;
    logic [7:0] tag;
  } completion_t;

  typedef struct {
    int          due;
    logic [63:0] data;
    bit          read_denied_page;
  } response_t;

  packet_t     packets[$];
  completion_t completions[8][$];
  response_t   responses[$];

  int cycle;
  int release_cycle;
  int descriptors;
  int packets_sent;
  int chunks;
  int mmu_requests;
  int semaphores;
  int fault_reports;
  bit fault_given;
  bit traffic_done;
  int traffic_done_cycle;

  // the read-denied page: what the design is expected to do with it, and
  // what it did
  bit read_check;
  bit page_readable;
  int expected_reports;
  int denied_responses;
  int read_reports;
  int read_reports_elsewhere;
  int chunks_while_denied;
  int chunks_after_readable;

  string output_name [OUTPUT_COUNT] = '{"ing_ready", "ing_cfg_ready", "eng_chunk_valid", "mmu_req_valid",
                                        "sem_valid", "flt_valid", "flt_halted"};
  int unknown_cycles [OUTPUT_COUNT];
  int first_unknown [OUTPUT_COUNT];

  // configuration packet; fields that no write bit selects stay unknown
  function automatic packet_t config_packet(int inst, logic write_sched, logic write_base, logic clear_fault,
                                            logic [7:0] mask, logic [3:0] weight, logic [2:0] chunk_code,
                                            logic [26:0] base_page);
    packet_t packet;
    packet.priv = 1'b1;
    packet.inst = 3'(inst);
    packet.data = 'x;
    packet.makes_readable = 1'b0;
    if (write_sched) begin
      packet.data[7:0] = mask;
      packet.data[11:8] = weight;
      packet.data[14:12] = chunk_code;
    end
    if (write_base) begin
      packet.data[63:37] = base_page;
    end
    packet.data[252] = write_sched;
    packet.data[253] = write_base;
    packet.data[254] = clear_fault;
    return packet;
  endfunction

  function automatic packet_t descriptor(int inst, logic [47:0] src_va, logic [47:0] dst_va, logic [31:0] length,
                                         int serial);
    packet_t packet;
    packet.priv = 1'b0;
    packet.inst = 3'(inst);
    packet.data = 'x;
    packet.makes_readable = 1'b0;
    packet.data[47:0] = src_va;
    packet.data[95:48] = dst_va;
    packet.data[127:96] = length;
    packet.data[175:128] = 48'h7f00_0000_0000 + 48'(serial * 16);
    packet.data[239:176] = 64'(serial) * 64'h0101_0101;
    return packet;
  endfunction

  // a burst: three instances configured, descriptors of one to three
  // chunks, one of them across a 2 MiB page, a zero-length one, and one whose
  // source is the read-denied page, with another of its instance queued
  // behind it
  initial begin
    packets.push_back(config_packet(0, 1'b1, 1'b1, 1'b0, 8'hff, 4'd2, 3'd0, 27'h123));
    packets.push_back(config_packet(1, 1'b1, 1'b1, 1'b0, 8'h0f, 4'd1, 3'd1, 27'h456));
    packets.push_back(config_packet(FAULTING_INST, 1'b1, 1'b1, 1'b0, 8'hf0, 4'd1, 3'd0, 27'h789));
    packets.push_back(descriptor(0, 48'h0000_1000_0000, 48'h0000_2000_0040, 32'd10000, 1));
    packets.push_back(descriptor(1, 48'h0000_003f_f800, 48'h0000_3000_0000, 32'd6000, 2));
    packets.push_back(descriptor(0, 48'h0000_1100_0000, 48'h0000_2100_0000, 32'd0, 3));
    packets.push_back(descriptor(FAULTING_INST, 48'h0000_5000_0000, 48'h0000_6000_0000, 32'd4096, 4));
    packets.push_back(descriptor(READ_DENIED_INST, READ_DENIED_SRC, 48'h0000_2400_0000, 32'd4096, 7));
    packets.push_back(descriptor(1, 48'h0000_1200_0010, 48'h0000_2200_0000, 32'd300, 5));
    packets.push_back(descriptor(0, 48'h0000_1300_0000, 48'h0000_2300_0000, 32'd8192, 6));
    descriptors = 7;
  end

  // Revision C and the designs derived from it check read permission; the
  // check's rules give +read_check for them. They report the read-denied
  // page once, with code 4; other designs report only the MMU fault.
  initial begin
    read_check = $test$plusargs("read_check");
    expected_reports = read_check ? 2 : 1;
  end

  // clock, counted in rising edges
  initial begin
    clk = 1'b0;
    cycle = 0;
    forever begin
      #(HALF_PERIOD);
      clk = 1'b1;
      cycle++;
      #(HALF_PERIOD);
      clk = 1'b0;
    end
  end

  // idle inputs: valids low, readies high, data unknown
  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    ing_valid = 1'b0;
    ing_priv = 1'bx;
    ing_inst = 'x;
    ing_data = 'x;
    eng_chunk_ready = '1;
    eng_cpl_valid = '0;
    eng_cpl_data = 'x;
    mmu_req_ready = 1'b1;
    mmu_rsp_valid = 1'b0;
    mmu_rsp_data = 'x;
    sem_ready = 1'b1;
    flt_ready = 1'b1;
    release_cycle = RESET_CYCLES;
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end
    for (int index = 0; index < ENABLE_COUNT; index++) begin
      enable_unknown_cycles[index] = 0;
      enable_first_unknown[index] = -1;
    end
  end

  function automatic logic [63:0] output_value(int index);
    case (index)
      0: return 64'(ing_ready);
      1: return 64'(ing_cfg_ready);
      2: return 64'(eng_chunk_valid);
      3: return 64'(mmu_req_valid);
      4: return 64'(sem_valid);
      5: return 64'(flt_valid);
      default: return 64'(flt_halted);
    endcase
  endfunction

  // Outputs are sampled and inputs set with the clock low. Outputs change
  // only at rising edges, so what is seen here holds at the next edge, and a
  // valid seen high with its ready driven high is a transfer at that edge.
  always @(negedge clk) begin
    if (cycle >= CHECK_FROM) begin
      for (int index = 0; index < OUTPUT_COUNT; index++) begin
        if ($isunknown(output_value(index))) begin
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
          unknown_cycles[index]++;
        end
      end
    end

    if (cycle == RESET_CYCLES) begin
      rst_n = 1'b1;
    end

    if (cycle > release_cycle) begin
      host();
      engines();
      mmu();
      if (sem_valid === 1'b1) begin
        semaphores++;
      end
      if (flt_valid === 1'b1) begin
        take_fault_report();
      end
      if (!traffic_done && packets.size() == 0 && semaphores == descriptors && fault_reports == expected_reports) begin
        traffic_done = 1'b1;
        traffic_done_cycle = cycle;
      end
    end
  end

  // The enables may follow the inputs, which are set at the falling edge, and
  // the clock gates take them while the clock is low: they are sampled in the
  // middle of the low phase, for the rising edge that follows, in the cycles
  // in which the outputs are checked.
  always @(negedge clk) begin
    #(HALF_PERIOD / 2);
    if (cycle >= CHECK_FROM) begin
      for (int index = 0; index < ENABLE_COUNT; index++) begin
        if ($isunknown(macro_enable[index])) begin
          if (enable_first_unknown[index] < 0) begin
            enable_first_unknown[index] = cycle;
          end
          enable_unknown_cycles[index]++;
        end
      end
    end
  end

  // Every report is taken at once and its instance cleared. A code 4 report
  // must name the read-denied page's instance and a source address on that
  // page; the host makes the page readable as it sends that clear.
  task automatic take_fault_report();
    packet_t clear;
    fault_reports++;
    clear = config_packet(flt_inst, 1'b0, 1'b0, 1'b1, 'x, 'x, 'x, 'x);
    if (flt_code === 4'd4) begin
      read_reports++;
      if (flt_inst !== 3'(READ_DENIED_INST) || flt_va[47:21] !== READ_DENIED_VPN) begin
        read_reports_elsewhere++;
      end
      clear.makes_readable = 1'b1;
    end
    packets.push_back(clear);
  endtask

  task automatic host();
    logic ready;
    ing_valid = 1'b0;
    ing_priv = 1'bx;
    ing_inst = 'x;
    ing_data = 'x;
    if (packets.size() == 0) begin
      return;
    end
    ready = packets[0].priv ? ing_cfg_ready : ing_ready[packets[0].inst];
    if (ready === 1'b1) begin
      ing_valid = 1'b1;
      ing_priv = packets[0].priv;
      ing_inst = packets[0].inst;
      ing_data = packets[0].data;
      if (packets[0].makes_readable) begin
        page_readable = 1'b1;
      end
      void'(packets.pop_front());
      packets_sent++;
    end
  endtask

  // every chunk taken at once and completed later; bits [15:8] of a
  // completion are ignored
  task automatic engines();
    completion_t completion;
    for (int engine = 0; engine < 8; engine++) begin
      if (eng_chunk_valid[engine] === 1'b1) begin
        completion.due = cycle + COMPLETION_DELAY;
        completion.tag = eng_chunk_data[128 * engine + 112 +: 8];
        completions[engine].push_back(completion);
        chunks++;
        if (eng_chunk_data[128 * engine + 21 +: 27] === (READ_DENIED_VPN ^ PPN_XOR)) begin
          if (page_readable) begin
            chunks_after_readable++;
          end else begin
            chunks_while_denied++;
          end
        end
      end
      eng_cpl_valid[engine] = 1'b0;
      eng_cpl_data[16 * engine +: 16] = 'x;
      if (completions[engine].size() > 0 && completions[engine][0].due <= cycle) begin
        completion = completions[engine].pop_front();
        eng_cpl_valid[engine] = 1'b1;
        eng_cpl_data[16 * engine +: 8] = completion.tag;
      end
    end
  endtask

  // The first request of the faulting instance gets a fault, whose other
  // fields are ignored; the rest translate with write allowed, and with read
  // allowed except on the read-denied page until the host has made it
  // readable, which a response follows when it is given.
  task automatic mmu();
    response_t response;
    if (mmu_req_valid === 1'b1) begin
      response.due = cycle + MMU_DELAY;
      response.data = 'x;
      response.data[32:30] = mmu_req_data[59:57];
      response.read_denied_page = 1'b0;
      if (mmu_req_data[56:54] == 3'(FAULTING_INST) && !fault_given) begin
        response.data[29] = 1'b1;
        fault_given = 1'b1;
      end else begin
        response.data[29:0] = {1'b0, 1'b1, 1'b1, mmu_req_data[26:0] ^ PPN_XOR};
        response.read_denied_page = mmu_req_data[26:0] === READ_DENIED_VPN;
      end
      responses.push_back(response);
      mmu_requests++;
    end
    mmu_rsp_valid = 1'b0;
    mmu_rsp_data = 'x;
    if (responses.size() > 0 && responses[0].due <= cycle) begin
      response = responses.pop_front();
      if (response.read_denied_page && !page_readable) begin
        response.data[27] = 1'b0;
        denied_responses++;
      end
      mmu_rsp_valid = 1'b1;
      mmu_rsp_data = response.data;
    end
  endtask

  // The read-denied page was translated with read_ok clear and copied in
  // the end. With the read check: one code 4 report, on the page, and no
  // chunk from it before the host made it readable. Without: no code 4
  // report, and its chunks issue under the denied translation.
  function automatic bit read_denial_passed();
    if (denied_responses == 0 || chunks_while_denied + chunks_after_readable == 0) begin
      return 1'b0;
    end
    if (read_check) begin
      return read_reports == 1 && read_reports_elsewhere == 0 && chunks_while_denied == 0;
    end
    return read_reports == 0 && chunks_while_denied > 0;
  endfunction

  // the result of one group of enables: the unknown ones with their cycle
  // count and first cycle
  function automatic string enable_result(int group, int last);
    string unknown;
    int count;
    int first;
    unknown = "";
    count = 0;
    first = -1;
    for (int index = 0; index < ENABLE_COUNT; index++) begin
      if (enable_group[index] == group) begin
        count++;
        if (enable_unknown_cycles[index] > 0) begin
          unknown = {unknown, $sformatf(", %s in %0d cycles from cycle %0d", enable_instance[index],
                                        enable_unknown_cycles[index], enable_first_unknown[index])};
          if (first < 0 || enable_first_unknown[index] < first) begin
            first = enable_first_unknown[index];
          end
        end
      end
    end
    if (first < 0) begin
      return $sformatf("pass, %0d enables known from cycle %0d to %0d", count, CHECK_FROM, last);
    end
    return $sformatf("FAIL, unknown from cycle %0d (reset released after cycle %0d)%s", first, release_cycle, unknown);
  endfunction

  // end of the run and the results, after the last cycle's samples
  initial begin
    int last;
    wait (cycle == release_cycle + CHECK_AFTER_RELEASE);
    wait (traffic_done || cycle == CYCLE_LIMIT);
    if (traffic_done) begin
      wait (cycle == traffic_done_cycle + IDLE_AFTER_TRAFFIC);
    end
    last = cycle;
    @(negedge clk);
    #(HALF_PERIOD * 3 / 4);
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      if (unknown_cycles[index] == 0) begin
        $display("xcheck %s: pass, known from cycle %0d to %0d", output_name[index], CHECK_FROM, last);
      end else begin
        $display("xcheck %s: FAIL, unknown in %0d cycles, first in cycle %0d (reset released after cycle %0d)",
                 output_name[index], unknown_cycles[index], first_unknown[index], release_cycle);
      end
    end
    for (int group = 0; group < ENABLE_GROUP_COUNT; group++) begin
      $display("xcheck enable %s: %s", enable_group_name[group], enable_result(group, last));
    end
    $display("xcheck traffic: %s, %0d of %0d packets, %0d descriptors retired, %0d chunks, %0d MMU requests, %0d fault reports, %s",
             traffic_done ? "pass" : "FAIL", packets_sent, packets_sent + packets.size(), semaphores, chunks,
             mmu_requests, fault_reports,
             traffic_done ? $sformatf("done in cycle %0d", traffic_done_cycle) : "not done by the cycle limit");
    $display("xcheck read denial: %s, %s, %0d responses with read_ok clear, %0d code 4 reports (%0d not on the page), %0d chunks from the page before it was made readable, %0d after",
             read_denial_passed() ? "pass" : "FAIL", read_check ? "read check expected" : "no read check expected",
             denied_responses, read_reports, read_reports_elsewhere, chunks_while_denied, chunks_after_readable);
    $display("xcheck done, %0d cycles", last);
    $finish;
  end

endmodule
