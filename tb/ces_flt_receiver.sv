module ces_flt_receiver
  import ces_bench_pkg::*;
  import ces_ref_model_pkg::*;
(
  input  logic        clk,
  input  logic        flt_valid,
  input  logic [2:0]  flt_inst,
  input  logic [3:0]  flt_code,
  input  logic [47:0] flt_va,
  input  logic [7:0]  flt_halted,
  output logic        flt_ready
);

  bit held;
  logic [54:0] held_word;
  logic [7:0] halted_before;

  initial begin
    held = 0;
    held_word = '0;
    halted_before = '0;
    flt_ready = 1'b0;
  end

  always @(posedge clk) begin
    // sample the cycle that ends at this edge
    if (reset_window) begin
      held = 0;
      halted_before = '0;
    end
    else if (checks_on) begin
      if ($isunknown(flt_valid) || $isunknown(flt_halted)) begin
        fail($sformatf("flt_valid or flt_halted unknown: %b %b", flt_valid, flt_halted));
      end
      if (flt_halted !== halted_before) begin
        trace(TRACE_HALTED, 0, 256'(flt_halted));
      end
      for (int i = 0; i < 8; i++) begin
        if (flt_halted[i] === 1'b1 && !halted_before[i]) begin
          model.halted_rise(i, cycle);
        end
        if (flt_halted[i] === 1'b0 && halted_before[i]) begin
          model.halted_fall(i, cycle);
        end
      end
      if (held && (flt_valid !== 1'b1 || {flt_inst, flt_code, flt_va} !== held_word)) begin
        fail("fault report withdrawn or changed before it was taken");
      end
      if (flt_valid === 1'b1 && !held) begin
        count_faults_offered++;
        model.epoch_faults_offered++;
        trace(TRACE_FAULT, int'(flt_inst), 256'({flt_va, flt_code}));
        if ($isunknown({flt_inst, flt_code, flt_va})) begin
          fail("fault report has unknown bits");
        end
        else begin
          model.fault_offered(int'(flt_inst), flt_code, flt_va, flt_halted[flt_inst] === 1'b1, cycle);
        end
      end
      if (flt_valid === 1'b1 && flt_ready) begin
        count_faults_taken++;
        model.epoch_faults_taken++;
        if (!$isunknown(flt_inst)) begin
          model.fault_taken(int'(flt_inst));
        end
      end
      held = (flt_valid === 1'b1) && !flt_ready;
      held_word = {flt_inst, flt_code, flt_va};
      halted_before = flt_halted;
    end

    // drive the next cycle
    flt_ready <= flt_ready_pattern.next();
  end

endmodule
