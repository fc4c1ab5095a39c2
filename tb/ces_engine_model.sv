module ces_engine_model
  import ces_bench_pkg::*;
  import ces_ref_model_pkg::*;
(
  input  int           engine,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         chunk_valid,
  input  logic [127:0] chunk_data,
  output logic         chunk_ready,
  output logic         cpl_valid,
  output logic [15:0]  cpl_data
);

  chunk_c pending[$];
  bench_random random;
  bit held;
  logic [127:0] held_data;
  chunk_c chunk;
  int pick;
  longint due;

  initial begin
    random = null;
    held = 0;
    held_data = '0;
    chunk_ready = 1'b0;
    cpl_valid = 1'b0;
    cpl_data = '0;
  end

  always @(posedge clk) begin
    if (random == null) begin
      random = new(seed * 1000 + engine);
    end

    // sample the cycle that ends at this edge
    if (reset_window) begin
      held = 0;
    end
    else if (checks_on) begin
      if ($isunknown(chunk_valid)) begin
        fail($sformatf("eng_chunk_valid[%0d] unknown", engine));
      end
      if (held && (chunk_valid !== 1'b1 || chunk_data !== held_data)) begin
        fail($sformatf("engine %0d chunk withdrawn or changed before it was taken", engine));
      end
      if (chunk_valid === 1'b1 && !held) begin
        count_chunks_offered++;
        trace(TRACE_CHUNK, engine, 256'(chunk_data));
        model.chunk_offered(engine, chunk_data, cycle);
      end
      if (chunk_valid === 1'b1 && chunk_ready) begin
        count_chunks_taken++;
        trace(TRACE_TAKE, engine, 256'(chunk_data));
        chunk = model.chunk_taken(engine, cycle);
        if (chunk != null) begin
          if (engine_random_latency) begin
            due = cycle + random.range(engine_latency_low, engine_latency_high);
          end
          else begin
            due = cycle + engine_latency[engine];
          end
          chunk.due_cycle = due;
          pending.push_back(chunk);
          if (pending.size() > 8) begin
            fail($sformatf("engine %0d holds %0d outstanding chunks", engine, pending.size()));
          end
        end
      end
      held = (chunk_valid === 1'b1) && !chunk_ready;
      if (held) begin
        count_chunk_waits++;
      end
      held_data = chunk_data;
    end

    // drive the next cycle; rst_n here is its value in the cycle just ended
    chunk_ready <= engine_ready_pattern[engine].next();
    if (!rst_n) begin
      pending.delete();
      cpl_valid <= junk_in_reset ? random.percent(50) : 1'b0;
      cpl_data <= 16'(random.next());
    end
    else begin
      pick = -1;
      if (!engine_hold[engine]) begin
        if (engine_random_latency) begin
          for (int k = 0; k < pending.size(); k++) begin
            if (pending[k].due_cycle <= cycle + 1 && (pick < 0 || random.percent(40))) begin
              pick = k;
            end
          end
        end
        else if (pending.size() > 0 && pending[0].due_cycle <= cycle + 1) begin
          pick = 0;
        end
      end
      if (pick >= 0) begin
        chunk = pending[pick];
        pending.delete(pick);
        cpl_valid <= 1'b1;
        cpl_data <= {8'(random.next()), chunk.data[119:112]};
        count_completions++;
        trace(TRACE_COMPLETION, engine, 256'(chunk.data[119:112]), cycle + 1);
        model.chunk_completed(chunk, cycle + 1);
      end
      else begin
        cpl_valid <= 1'b0;
        cpl_data <= 16'(random.next());
      end
    end
    engine_outstanding[engine] = pending.size();
  end

endmodule
