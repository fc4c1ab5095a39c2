module ces_sem_receiver
  import ces_bench_pkg::*;
  import ces_ref_model_pkg::*;
(
  input  logic         clk,
  input  logic         sem_valid,
  input  logic [2:0]   sem_inst,
  input  logic [47:0]  sem_addr,
  input  logic [127:0] sem_data,
  output logic         sem_ready
);

  bit held;
  logic [178:0] held_word;
  bit [1:0] busy_history;

  initial begin
    held = 0;
    held_word = '0;
    busy_history = '0;
    sem_ready = 1'b0;
  end

  always @(posedge clk) begin
    // sample the cycle that ends at this edge
    if (reset_window) begin
      held = 0;
      busy_history = '0;
    end
    else if (checks_on) begin
      if ($isunknown(sem_valid)) begin
        fail("sem_valid unknown");
      end
      if (held && (sem_valid !== 1'b1 || {sem_inst, sem_addr, sem_data} !== held_word)) begin
        fail("semaphore write withdrawn or changed before it was taken");
      end
      if (sem_valid === 1'b1 && !held) begin
        count_semaphores_offered++;
        model.epoch_semaphores_offered++;
        trace(TRACE_SEMAPHORE, int'(sem_inst), 256'({sem_data, sem_addr}));
        model.semaphore_offered(int'(sem_inst), sem_addr, sem_data, busy_history != 0, cycle);
      end
      if (sem_valid === 1'b1 && sem_ready) begin
        count_semaphores_taken++;
        model.epoch_semaphores_taken++;
      end
      held = (sem_valid === 1'b1) && !sem_ready;
      held_word = {sem_inst, sem_addr, sem_data};
      busy_history = {busy_history[0], sem_valid === 1'b1};
    end

    // drive the next cycle
    sem_ready <= sem_ready_pattern.next();
  end

endmodule
