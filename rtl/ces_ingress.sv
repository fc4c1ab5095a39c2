module ces_ingress import ces_pkg::*; (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      rst_next,
  input  logic                      scan_en,

  input  logic                      ing_valid,
  input  logic                      ing_priv,
  input  logic [2:0]                ing_inst,
  input  logic [255:0]              ing_data,
  output logic [7:0]                ing_ready,
  output logic                      ing_cfg_ready,

  input  logic [NUM_INST-1:0][6:0]  dq_used,
  output logic                      dq_wr_valid,
  output logic [2:0]                dq_wr_inst,
  output logic [255:0]              dq_wr_data,

  output logic [NUM_INST-1:0][7:0]  cfg_engine_mask,
  output logic [NUM_INST-1:0][3:0]  cfg_weight,
  output logic [NUM_INST-1:0][2:0]  cfg_chunk_code,
  output logic [NUM_INST-1:0][26:0] cfg_pt_base_page,
  output logic [NUM_INST-1:0]       cfg_base_write,
  output logic [NUM_INST-1:0]       cfg_clear_fault
);

  // pin registers
  logic         pin_valid;
  logic         pin_priv;
  logic [2:0]   pin_inst;
  logic [255:0] pin_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= ing_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_priv <= ing_priv;
    pin_inst <= ing_inst;
    pin_data <= ing_data;
  end

  // ready values driven in the cycle of the captured packet
  logic [7:0] ready_seen;
  logic       cfg_ready_seen;

  always_ff @(posedge clk) begin
    ready_seen <= ing_ready;
    cfg_ready_seen <= ing_cfg_ready;
  end

  // packet decode
  // Reserved fields and page-offset bits of a configuration packet are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  config_pkt_t pin_config;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        descriptor_moved;
  logic        config_moved;

  assign pin_config = config_pkt_t'(pin_data);
  assign descriptor_moved = pin_valid && !pin_priv && ready_seen[pin_inst];
  assign config_moved = pin_valid && pin_priv && cfg_ready_seen;

  // queue write
  assign dq_wr_valid = descriptor_moved;
  assign dq_wr_inst = pin_inst;
  assign dq_wr_data = pin_data;

  // queue space
  // A descriptor offered while ing_ready[i] is high is counted as accepted
  // before its pin register shows whether it moved.
  logic [NUM_INST-1:0] ready_next;

  for (genvar i = 0; i < NUM_INST; i++) begin : gen_ready
    logic       writing;
    logic [7:0] committed;

    assign writing = descriptor_moved && (pin_inst == 3'(i));
    assign committed = {1'b0, dq_used[i]} + {7'b0, writing} + {7'b0, ing_ready[i]};
    assign ready_next[i] = committed < 8'(DQ_DEPTH);
  end

  // The readies clear one cycle ahead of the logic behind them, so that
  // no packet moves in the first cycle of reset.
  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      ing_ready <= '0;
      ing_cfg_ready <= 1'b0;
    end else begin
      ing_ready <= ready_next;
      ing_cfg_ready <= 1'b1;
    end
  end

  // configuration registers
  logic [NUM_INST-1:0] base_write_next;
  logic [NUM_INST-1:0] clear_fault_next;

  for (genvar i = 0; i < NUM_INST; i++) begin : gen_config
    logic        selected;
    logic        sched_write;
    logic        base_write;
    logic        sched_clk;
    logic        base_clk;
    logic [7:0]  engine_mask;
    logic [3:0]  weight;
    logic [2:0]  chunk_code;
    logic [26:0] pt_base_page;

    assign selected = config_moved && (pin_inst == 3'(i));
    assign sched_write = selected && pin_config.write_sched;
    assign base_write = selected && pin_config.write_base;
    assign base_write_next[i] = base_write;
    assign clear_fault_next[i] = selected && pin_config.clear_fault;

    // scheduling fields
    ces_clock_gate u_sched_gate (
      .clk     (clk),
      .enable  (sched_write || rst),
      .scan_en (scan_en),
      .gclk    (sched_clk)
    );

    always_ff @(posedge sched_clk) begin
      if (rst) begin
        engine_mask <= '0;
        weight <= '0;
        chunk_code <= 3'd4;
      end else begin
        engine_mask <= pin_config.engine_mask;
        weight <= pin_config.weight;
        chunk_code <= pin_config.chunk_code;
      end
    end

    // page-table base
    ces_clock_gate u_base_gate (
      .clk     (clk),
      .enable  (base_write || rst),
      .scan_en (scan_en),
      .gclk    (base_clk)
    );

    always_ff @(posedge base_clk) begin
      if (rst) begin
        pt_base_page <= '0;
      end else begin
        pt_base_page <= pin_config.pt_base[47:21];
      end
    end

    assign cfg_engine_mask[i] = engine_mask;
    assign cfg_weight[i] = weight;
    assign cfg_chunk_code[i] = chunk_code;
    assign cfg_pt_base_page[i] = pt_base_page;
  end

  // write-bit pulses, at the edge that loads the registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_base_write <= '0;
      cfg_clear_fault <= '0;
    end else begin
      cfg_base_write <= base_write_next;
      cfg_clear_fault <= clear_fault_next;
    end
  end

endmodule
