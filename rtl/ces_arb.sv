module ces_arb
  import ces_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic [NUM_INST-1:0]       inst_enabled,
  input  logic [NUM_INST-1:0][3:0]  cfg_weight,
  input  logic [NUM_INST-1:0]       head_ready,
  input  logic [NUM_INST-1:0]       inst_backlogged,

  input  logic                      grant,
  input  logic [PIECE_LEN_W-1:0]    grant_len,
  output logic                      pick_valid,
  output logic [INST_W-1:0]         pick_inst
);

  localparam int QUANTUM_SHIFT = 16;

  logic [NUM_INST-1:0][DEFICIT_W-1:0] deficit_q;
  logic [INST_W-1:0]                  last_q;
  logic                               pick_valid_q;
  logic [INST_W-1:0]                  pick_inst_q;

  logic [NUM_INST-1:0]                weighted;
  logic [NUM_INST-1:0]                pickable;
  logic [NUM_INST-1:0]                backlogged;
  logic [NUM_INST-1:0]                positive;
  logic [NUM_INST-1:0]                candidate;
  logic [NUM_INST-1:0]                after_last;
  logic [NUM_INST-1:0]                upper;
  logic [INST_W-1:0]                  upper_winner;
  logic [INST_W-1:0]                  lower_winner;
  logic [INST_W-1:0]                  winner;
  logic                               replenish;
  logic                               deficit_enable;
  logic                               deficit_clk;
  logic [NUM_INST-1:0][DEFICIT_W-1:0] quantum;
  logic [NUM_INST-1:0][DEFICIT_W-1:0] deficit_next;
  logic [DEFICIT_W-1:0]               charged;

  // instance classes
  for (genvar i = 0; i < NUM_INST; i++) begin : gen_class
    assign weighted[i] = inst_enabled[i] && (cfg_weight[i] != 4'd0);
    assign positive[i] = !deficit_q[i][DEFICIT_W-1] && (deficit_q[i] != '0);
    assign quantum[i] = DEFICIT_W'(cfg_weight[i]) << QUANTUM_SHIFT;
  end

  assign pickable = weighted & head_ready;
  assign backlogged = weighted & inst_backlogged;
  assign candidate = pickable & positive;

  // round robin from the instance after the last granted one
  assign after_last = {NUM_INST{1'b1}} << last_q << 1;
  assign upper = candidate & after_last;

  always_comb begin
    upper_winner = '0;
    lower_winner = '0;
    for (int i = NUM_INST - 1; i >= 0; i--) begin
      if (upper[i]) begin
        upper_winner = INST_W'(i);
      end
      if (candidate[i]) begin
        lower_winner = INST_W'(i);
      end
    end
  end

  assign winner = (|upper) ? upper_winner : lower_winner;

  // every backlogged instance is out of credit
  assign replenish = !(|candidate) && !(|(backlogged & positive)) && (|backlogged);

  // pick register
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= |candidate;
    end
  end

  always_ff @(posedge clk) begin
    pick_inst_q <= winner;
  end

  // a pick is registered in the cycle after its candidates were seen
  pick_takes_one_cycle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (!rst && (|candidate)) |=> (pick_valid_q && (pick_inst_q == $past(winner))));

  assign pick_valid = pick_valid_q;
  assign pick_inst = pick_inst_q;

  // last granted instance
  always_ff @(posedge clk) begin
    if (rst) begin
      last_q <= INST_W'(NUM_INST - 1);
    end else if (grant) begin
      last_q <= pick_inst_q;
    end
  end

  // deficits: charge the granted pick, raise the backlogged ones
  assign charged = deficit_q[pick_inst_q] - DEFICIT_W'(grant_len);

  for (genvar i = 0; i < NUM_INST; i++) begin : gen_deficit
    logic [DEFICIT_W-1:0] raise;
    logic [DEFICIT_W-1:0] base;

    assign raise = (replenish && backlogged[i]) ? quantum[i] : '0;
    assign base = (grant && (pick_inst_q == INST_W'(i))) ? charged : deficit_q[i];
    assign deficit_next[i] = base + raise;
  end

  // the gate also opens for reset, since the deficits are reset
  assign deficit_enable = rst || grant || replenish;

  ces_clock_gate u_deficit_gate (
    .clk     (clk),
    .enable  (deficit_enable),
    .scan_en (scan_en),
    .gclk    (deficit_clk)
  );

  always_ff @(posedge deficit_clk) begin
    if (rst) begin
      deficit_q <= '0;
    end else begin
      deficit_q <= deficit_next;
    end
  end

endmodule
