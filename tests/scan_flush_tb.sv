`timescale 1ns / 1ps

module scan_flush_tb;

  // chains traced in the netlist; a chain that does not reach its scan_out
  // has a length of 0
  import scan_chains_pkg::*;

  // every chain compares at least TAIL bits, so a wrong length or polarity
  // passes only by chance of one in 2**TAIL
  localparam int TAIL = 100;
  localparam int CYCLES = CHAIN_LONGEST + TAIL;
  localparam real HALF_PERIOD = 5.0;

  logic          clk;
  logic          rst_n;
  logic          scan_en;
  logic [63:0]   scan_in;
  logic [63:0]   scan_out;
  logic [7:0]    ing_ready;
  logic          ing_cfg_ready;
  logic [7:0]    eng_chunk_valid;
  logic [1023:0] eng_chunk_data;
  logic          mmu_req_valid;
  logic [63:0]   mmu_req_data;
  logic          sem_valid;
  logic [2:0]    sem_inst;
  logic [47:0]   sem_addr;
  logic [127:0]  sem_data;
  logic          flt_valid;
  logic [2:0]    flt_inst;
  logic [3:0]    flt_code;
  logic [47:0]   flt_va;
  logic [7:0]    flt_halted;

  kladno_ces dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ing_valid       (1'b0),
    .ing_priv        (1'b0),
    .ing_inst        (3'd0),
    .ing_data        (256'd0),
    .ing_ready       (ing_ready),
    .ing_cfg_ready   (ing_cfg_ready),
    .eng_chunk_valid (eng_chunk_valid),
    .eng_chunk_data  (eng_chunk_data),
    .eng_chunk_ready (8'd0),
    .eng_cpl_valid   (8'd0),
    .eng_cpl_data    (128'd0),
    .mmu_req_valid   (mmu_req_valid),
    .mmu_req_data    (mmu_req_data),
    .mmu_req_ready   (1'b0),
    .mmu_rsp_valid   (1'b0),
    .mmu_rsp_data    (64'd0),
    .sem_valid       (sem_valid),
    .sem_inst        (sem_inst),
    .sem_addr        (sem_addr),
    .sem_data        (sem_data),
    .sem_ready       (1'b0),
    .flt_valid       (flt_valid),
    .flt_inst        (flt_inst),
    .flt_code        (flt_code),
    .flt_va          (flt_va),
    .flt_halted      (flt_halted),
    .flt_ready       (1'b0)
  );

  logic pattern [CHAIN_COUNT][CYCLES];
  logic observed [CHAIN_COUNT][CYCLES];

  // pattern of each chain from its own xorshift sequence
  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[0];
      end
    end
  end

  // delay and polarity under which the observed bits follow the pattern, or -1
  function automatic int seen_length(int chain, output bit inverted);
    for (int delay = 0; delay < CYCLES; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
          if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ 1'(polarity))) begin
            match = 1'b0;
          end
        end
        if (match) begin
          inverted = 1'(polarity);
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    int failed;
    clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // shift: the output is sampled and the next input bit applied with the
    // clock low, so bit t is captured at rising edge t + 1
    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD);
      clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
    end

    // compare each chain after its length
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length;
      int wrong;
      int unknown;
      int seen;
      bit seen_inverted;
      length = CHAIN_LENGTH[chain];
      if (length <= 0) begin
        $display("scan-flush chain %0d: FAIL, no length traced", chain);
        failed++;
        continue;
      end
      wrong = 0;
      unknown = 0;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if ($isunknown(observed[chain][cycle])) begin
          unknown++;
        end else if (observed[chain][cycle] !== (pattern[chain][cycle - length] ^ CHAIN_INVERTED[chain])) begin
          wrong++;
        end
      end
      if (wrong == 0 && unknown == 0) begin
        $display("scan-flush chain %0d length %0d inverted %0d: pass, %0d bits",
                 chain, length, CHAIN_INVERTED[chain], CYCLES - length);
      end else begin
        seen = seen_length(chain, seen_inverted);
        $display("scan-flush chain %0d length %0d inverted %0d: FAIL, %0d of %0d bits wrong, %0d unknown, %s",
                 chain, length, CHAIN_INVERTED[chain], wrong, CYCLES - length, unknown,
                 seen < 0 ? "no length fits" : $sformatf("fits length %0d inverted %0d", seen, seen_inverted));
        failed++;
      end
    end
    $display("scan-flush done, %0d cycles, %0d chains failed", CYCLES, failed);
    $finish;
  end

endmodule
