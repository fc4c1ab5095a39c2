module ces_mmu_model
  import ces_bench_pkg::*;
  import ces_ref_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic [63:0] req_data,
  output logic        req_ready,
  output logic        rsp_valid,
  output logic [63:0] rsp_data
);

  typedef struct {
    logic [63:0] response;
    int          inst;
    logic [26:0] vpn;
    longint      due;
  } pending_t;

  pending_t pending[$];
  pending_t entry;
  bit outstanding[8];
  bench_random random;
  bit held;
  logic [63:0] held_data;
  bit next_ready;
  int pick;
  int id;
  int i;
  logic [26:0] vpn;
  logic [26:0] base;
  logic [63:0] response;

  initial begin
    random = null;
    held = 0;
    held_data = '0;
    for (int k = 0; k < 8; k++) begin
      outstanding[k] = 0;
    end
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_data = '0;
  end

  always @(posedge clk) begin
    if (random == null) begin
      random = new(seed * 1000 + 8);
    end

    // sample the cycle that ends at this edge
    if (reset_window) begin
      held = 0;
    end
    else if (checks_on) begin
      if ($isunknown(req_valid)) begin
        fail("mmu_req_valid unknown");
      end
      if (held && (req_valid !== 1'b1 || req_data !== held_data)) begin
        fail("MMU request withdrawn or changed before it was taken");
      end
      if (req_valid === 1'b1 && req_ready) begin
        count_mmu_requests++;
        model.epoch_mmu_requests++;
        trace(TRACE_MMU_REQUEST, 0, 256'(req_data));
        if (model.mmu_request(req_data, cycle)) begin
          id = int'(req_data[59:57]);
          i = int'(req_data[56:54]);
          vpn = req_data[26:0];
          base = req_data[53:27];
          if (outstanding[id]) begin
            fail($sformatf("MMU request with miss_id %0d while that id is outstanding", id));
          end
          outstanding[id] = 1;
          response = {31'(random.next()), 3'(id), 1'b0, 1'b1, 1'b1, model.translate(i, base, vpn)};
          if (mmu_random_permissions) begin
            response[28:27] = 2'(random.next());
          end
          if (model.page_faults(i, vpn)) begin
            response[26:0] = 27'(random.next());
            response[29] = 1'b1;
          end
          entry.response = response;
          entry.inst = i;
          entry.vpn = vpn;
          entry.due = cycle + random.range(mmu_delay_low, mmu_delay_high);
          pending.push_back(entry);
        end
      end
      held = (req_valid === 1'b1) && !req_ready;
      held_data = req_data;
    end

    // drive the next cycle; rst_n here is its value in the cycle just ended
    next_ready = mmu_ready_pattern.next();
    req_ready <= next_ready;
    if (!rst_n) begin
      pending.delete();
      for (int k = 0; k < 8; k++) begin
        outstanding[k] = 0;
      end
      rsp_valid <= junk_in_reset ? random.percent(50) : 1'b0;
      rsp_data <= random.next();
    end
    else begin
      pick = -1;
      for (int k = 0; k < pending.size(); k++) begin
        if (pending[k].due <= cycle + 1 && (pick < 0 || random.percent(30))) begin
          pick = k;
        end
      end
      if (pick >= 0) begin
        entry = pending[pick];
        pending.delete(pick);
        outstanding[entry.response[32:30]] = 0;
        rsp_valid <= 1'b1;
        rsp_data <= entry.response;
        count_mmu_responses++;
        model.epoch_mmu_responses++;
        trace(TRACE_MMU_RESPONSE, 0, 256'(entry.response), cycle + 1);
        if (entry.response[29]) begin
          model.mmu_fault_response(entry.inst, entry.vpn);
        end
      end
      else if (!next_ready && random.percent(mmu_spurious_percent)) begin
        // a response for an id with no request outstanding, in a cycle in which no request can move
        id = int'(random.below(8));
        if (!outstanding[id]) begin
          response = random.next();
          response[32:30] = 3'(id);
          rsp_valid <= 1'b1;
          rsp_data <= response;
          count_mmu_spurious++;
          trace(TRACE_MMU_RESPONSE, 1, 256'(response), cycle + 1);
        end
        else begin
          rsp_valid <= 1'b0;
          rsp_data <= random.next();
        end
      end
      else begin
        rsp_valid <= 1'b0;
        rsp_data <= random.next();
      end
    end
    mmu_outstanding = pending.size();
  end

endmodule
