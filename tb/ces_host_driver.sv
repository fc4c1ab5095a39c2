module ces_host_driver
  import ces_bench_pkg::*;
  import ces_ref_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         ing_valid,
  output logic         ing_priv,
  output logic [2:0]   ing_inst,
  output logic [255:0] ing_data,
  input  logic [7:0]   ing_ready,
  input  logic         ing_cfg_ready
);

  bench_random random;
  bit reset_seen;
  int next_inst;
  int choice;
  logic moved;
  packet_t packet;

  initial begin
    random = null;
    reset_seen = 0;
    next_inst = 0;
    ing_valid = 1'b0;
    ing_priv = 1'b0;
    ing_inst = '0;
    ing_data = '0;
  end

  always @(posedge clk) begin
    if (random == null) begin
      random = new(seed * 1000 + 9);
    end

    // sample the cycle that ends at this edge
    if (!reset_window && checks_on) begin
      if ($isunknown(ing_ready) || $isunknown(ing_cfg_ready)) begin
        fail($sformatf("ing_ready %b or ing_cfg_ready %b unknown", ing_ready, ing_cfg_ready));
      end
      if (ing_valid) begin
        moved = ing_priv ? ing_cfg_ready : ing_ready[ing_inst];
        if (moved === 1'b1) begin
          if (ing_priv) begin
            packet = host_configs.pop_front();
            count_configs++;
            trace(TRACE_CONFIG, int'(ing_inst), ing_data);
            model.configure(int'(ing_inst), ing_data, cycle);
          end
          else begin
            packet = host_descriptors[ing_inst].pop_front();
            count_descriptors++;
            trace(TRACE_DESCRIPTOR, int'(ing_inst), ing_data);
            model.accept_descriptor(int'(ing_inst), ing_data, cycle);
          end
          if (packet.data !== ing_data) begin
            fail("host queue out of step with the offered packet");
          end
        end
      end
    end

    // drive the next cycle; rst_n here is its value in the cycle just ended
    choice = -2;
    if (!rst_n) begin
      if (!reset_seen) begin
        host_configs.delete();
        for (int i = 0; i < 8; i++) begin
          host_descriptors[i].delete();
        end
      end
      reset_seen = 1;
      if (!host_offer_in_reset) begin
        choice = -3;
      end
    end
    else begin
      reset_seen = 0;
    end

    if (choice == -2 && !random.percent(host_gap_percent)) begin
      if (host_configs.size() > 0) begin
        choice = -1;
      end
      else begin
        for (int k = 0; k < 8; k++) begin
          if (choice < 0 && host_descriptors[(next_inst + k) % 8].size() > 0) begin
            if (ing_ready[(next_inst + k) % 8] === 1'b1 || random.percent(host_blocked_offer_percent)) begin
              choice = (next_inst + k) % 8;
            end
          end
        end
        if (choice < 0 && host_offer_in_reset) begin
          for (int k = 0; k < 8; k++) begin
            if (choice < 0 && host_descriptors[k].size() > 0) begin
              choice = k;
            end
          end
        end
      end
    end

    if (choice == -1) begin
      packet = host_configs[0];
      ing_valid <= 1'b1;
      ing_priv <= 1'b1;
      ing_inst <= packet.inst;
      ing_data <= packet.data;
    end
    else if (choice >= 0) begin
      packet = host_descriptors[choice][0];
      ing_valid <= 1'b1;
      ing_priv <= 1'b0;
      ing_inst <= packet.inst;
      ing_data <= packet.data;
      next_inst = (choice + 1) % 8;
    end
    else begin
      ing_valid <= 1'b0;
      ing_priv <= 1'(random.next());
      ing_inst <= 3'(random.next());
      ing_data <= {random.next(), random.next(), random.next(), random.next()};
    end
  end

endmodule
