module ces_dq import ces_pkg::*; (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      dq_wr_valid,
  input  logic [2:0]                dq_wr_inst,
  input  logic [255:0]              dq_wr_data,
  output logic [NUM_INST-1:0][6:0]  dq_used,

  input  logic [NUM_INST-1:0][2:0]  cfg_chunk_code,
  input  logic [NUM_INST-1:0]       inst_stop,
  input  logic [NUM_INST-1:0]       rewind,
  input  logic                      retire_valid,
  input  logic [2:0]                retire_inst,

  output logic [NUM_INST-1:0]       head_ready,
  output logic [NUM_INST-1:0]       inst_backlogged,
  input  logic [NUM_ENG-1:0]        pick_valid,
  input  logic [NUM_ENG-1:0][2:0]   pick_inst,
  input  logic [NUM_ENG-1:0]        engine_free,
  output logic [NUM_ENG-1:0]        grant,
  output logic [16:0]               grant_len,
  output logic [NUM_ENG-1:0]        piece_valid,
  output piece_t                    piece,

  output logic                      count_ev_valid,
  output count_event_t              count_ev,
  input  logic                      count_ev_ready,
  output logic                      sem_rec_valid,
  output sem_record_t               sem_rec
);

  // one-hot round robin, starting after the last winner
  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [2:0] last);
    logic [7:0] above;
    logic [7:0] masked;
    above = 8'hfe << last;
    masked = request & above;
    if (masked != '0) begin
      return masked & (~masked + 8'd1);
    end
    return request & (~request + 8'd1);
  endfunction

  function automatic logic [2:0] onehot_index(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int k = 0; k < 8; k++) begin
      index = index | ({3{onehot[k]}} & 3'(k));
    end
    return index;
  endfunction

  // per-instance state seen by the shared logic
  logic [NUM_INST-1:0][6:0]     read_ptr;
  logic [NUM_INST-1:0]          queue_write;
  logic [NUM_INST-1:0][255:0]   queue_rdata;
  logic [NUM_INST-1:0]          load_request;
  logic [NUM_INST-1:0]          load_now;
  logic [NUM_INST-1:0]          cursor_zero;
  logic [NUM_INST-1:0][4:0]     cursor_tag;
  logic [NUM_INST-1:0]          granted_inst;
  logic [NUM_INST-1:0]          zero_select;
  piece_t [NUM_INST-1:0]        inst_piece;
  count_event_t [NUM_INST-1:0]  inst_event;
  logic [NUM_INST-1:0]          inst_last;

  // cursor loader, cycle 0: one queue read a cycle
  logic [7:0] load_select;
  logic       load_start;
  logic [2:0] load_pick;
  logic [2:0] load_last;
  logic       load_valid_q;
  logic [2:0] load_inst_q;
  logic [4:0] load_tag_q;

  assign load_select = round_robin(load_request, load_last);
  assign load_start = |load_request;
  assign load_pick = onehot_index(load_select);

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid_q <= 1'b0;
      load_last <= '0;
    end else begin
      load_valid_q <= load_start;
      if (load_start) begin
        load_last <= load_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    load_inst_q <= load_pick;
    load_tag_q <= read_ptr[load_pick][4:0];
  end

  // cursor loader, cycle 1: read mux
  // A load whose instance stopped in the meantime is dropped. The reserved
  // bits of the descriptor are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t load_desc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        load_commit;
  logic        load_zero;

  assign load_desc = descriptor_t'(queue_rdata[load_inst_q]);
  assign load_commit = load_valid_q && !inst_stop[load_inst_q];
  assign load_zero = load_desc.length == '0;

  // semaphore record of the opening transfer
  assign sem_rec_valid = load_commit;
  assign sem_rec.inst = load_inst_q;
  assign sem_rec.tag = load_tag_q;
  assign sem_rec.sem_addr = load_desc.sem_addr;
  assign sem_rec.sem_payload = load_desc.sem_payload;

  // queues and cursors
  for (genvar i = 0; i < NUM_INST; i++) begin : gen_queue
    logic [6:0]  write_ptr_q;
    logic [6:0]  read_ptr_q;
    logic [6:0]  retire_ptr_q;
    logic [6:0]  open_count;
    logic        queue_read;
    logic        queue_pending;
    logic        window_open;
    logic        loading;
    logic        retiring;
    logic        held_q;
    logic        zero_q;
    logic        cursor_clk;
    logic [47:0] src_q;
    logic [47:0] dst_q;
    logic [31:0] bytes_q;
    logic [4:0]  tag_q;
    logic        first_q;

    // queue macro: a write takes the macro and the read waits
    assign queue_write[i] = dq_wr_valid && (dq_wr_inst == 3'(i));
    assign queue_read = load_select[i];

    ces_sram_dq u_dq_ram (
      .clk   (clk),
      .ce    (queue_write[i] || queue_read),
      .we    (queue_write[i]),
      .addr  (queue_write[i] ? write_ptr_q[5:0] : read_ptr_q[5:0]),
      .wdata (dq_wr_data),
      .rdata (queue_rdata[i])
    );

    // pointers
    assign retiring = retire_valid && (retire_inst == 3'(i));
    assign load_now[i] = load_commit && (load_inst_q == 3'(i));

    always_ff @(posedge clk) begin
      if (rst) begin
        write_ptr_q <= '0;
        read_ptr_q <= '0;
        retire_ptr_q <= '0;
      end else begin
        if (queue_write[i]) begin
          write_ptr_q <= write_ptr_q + 7'd1;
        end
        if (rewind[i]) begin
          read_ptr_q <= retire_ptr_q;
        end else if (load_now[i]) begin
          read_ptr_q <= read_ptr_q + 7'd1;
        end
        if (retiring) begin
          retire_ptr_q <= retire_ptr_q + 7'd1;
        end
      end
    end

    assign read_ptr[i] = read_ptr_q;
    assign dq_used[i] = write_ptr_q - retire_ptr_q;

    // transfers open or in flight
    assign open_count = read_ptr_q - retire_ptr_q;
    assign window_open = open_count < 7'(TAG_WINDOW);
    assign queue_pending = read_ptr_q != write_ptr_q;
    assign loading = load_valid_q && (load_inst_q == 3'(i));

    assign load_request[i] = !inst_stop[i]
                          && !held_q
                          && !zero_q
                          && !loading
                          && queue_pending
                          && window_open
                          && !queue_write[i];

    // cursor state
    // A zero-length transfer holds its cursor until its count event leaves.
    always_ff @(posedge clk) begin
      if (rst || rewind[i]) begin
        held_q <= 1'b0;
        zero_q <= 1'b0;
      end else if (load_now[i]) begin
        held_q <= !load_zero;
        zero_q <= load_zero;
      end else begin
        if (granted_inst[i] && inst_last[i]) begin
          held_q <= 1'b0;
        end
        if (zero_select[i]) begin
          zero_q <= 1'b0;
        end
      end
    end

    assign cursor_zero[i] = zero_q;
    assign cursor_tag[i] = tag_q;

    // next piece of this cursor
    // A piece that is not the last one is a whole chunk, and after the last
    // one the cursor is empty, so the next addresses and byte count are
    // taken with the chunk size alone, without waiting for the compare.
    logic [16:0] chunk_size;
    logic        piece_last;
    logic [16:0] piece_len;
    logic [21:0] src_chunk_sum;
    logic [21:0] dst_chunk_sum;
    logic [21:0] src_rest_sum;
    logic [21:0] dst_rest_sum;
    logic [21:0] src_sum;
    logic [21:0] dst_sum;
    logic        src_cross;
    logic        dst_cross;
    logic        same_offset;
    logic [1:0]  piece_chunks;
    logic [8:0]  below_chunk;
    logic        src_page_carry;
    logic        dst_page_carry;
    logic [26:0] src_page_next;
    logic [26:0] dst_page_next;
    logic [47:0] src_next;
    logic [47:0] dst_next;
    logic [31:0] bytes_next;

    assign chunk_size = chunk_bytes(cfg_chunk_code[i]);
    assign piece_last = bytes_q <= {15'b0, chunk_size};
    assign piece_len = piece_last ? bytes_q[16:0] : chunk_size;

    // 2 MiB page crossings of source and destination
    assign src_chunk_sum = {1'b0, src_q[20:0]} + {5'b0, chunk_size};
    assign dst_chunk_sum = {1'b0, dst_q[20:0]} + {5'b0, chunk_size};
    assign src_rest_sum = {1'b0, src_q[20:0]} + {5'b0, bytes_q[16:0]};
    assign dst_rest_sum = {1'b0, dst_q[20:0]} + {5'b0, bytes_q[16:0]};
    assign src_sum = piece_last ? src_rest_sum : src_chunk_sum;
    assign dst_sum = piece_last ? dst_rest_sum : dst_chunk_sum;
    assign src_cross = src_sum[21] && (src_sum[20:0] != '0);
    assign dst_cross = dst_sum[21] && (dst_sum[20:0] != '0);
    assign same_offset = src_q[20:0] == dst_q[20:0];

    always_comb begin
      if (src_cross && dst_cross) begin
        piece_chunks = same_offset ? 2'd2 : 2'd3;
      end else if (src_cross || dst_cross) begin
        piece_chunks = 2'd2;
      end else begin
        piece_chunks = 2'd1;
      end
    end

    // A whole chunk carries into the page number when the address bits from
    // the chunk size up to bit 20 are all ones. The following page number is
    // formed beside that test.
    assign below_chunk = 9'(chunk_size[16:12] - 5'd1);
    assign src_page_carry = &(src_q[20:12] | below_chunk);
    assign dst_page_carry = &(dst_q[20:12] | below_chunk);
    assign src_page_next = src_q[47:21] + 27'd1;
    assign dst_page_next = dst_q[47:21] + 27'd1;
    assign src_next = {src_page_carry ? src_page_next : src_q[47:21], src_chunk_sum[20:0]};
    assign dst_next = {dst_page_carry ? dst_page_next : dst_q[47:21], dst_chunk_sum[20:0]};
    assign bytes_next = bytes_q - {15'b0, chunk_size};

    assign inst_last[i] = piece_last;

    assign inst_piece[i].inst = 3'(i);
    assign inst_piece[i].tag = tag_q;
    assign inst_piece[i].src_va = src_q;
    assign inst_piece[i].dst_va = dst_q;
    assign inst_piece[i].len = piece_len;

    assign inst_event[i].inst = 3'(i);
    assign inst_event[i].tag = tag_q;
    assign inst_event[i].chunks = piece_chunks;
    assign inst_event[i].first = first_q;
    assign inst_event[i].last = piece_last;

    // cursor registers, clocked on a load or a piece
    ces_clock_gate u_cursor_gate (
      .clk     (clk),
      .enable  (load_now[i] || granted_inst[i]),
      .scan_en (scan_en),
      .gclk    (cursor_clk)
    );

    always_ff @(posedge cursor_clk) begin
      if (load_now[i]) begin
        src_q <= load_desc.src_va;
        dst_q <= load_desc.dst_va;
        bytes_q <= load_desc.length;
        tag_q <= load_tag_q;
        first_q <= 1'b1;
      end else begin
        src_q <= src_next;
        dst_q <= dst_next;
        bytes_q <= bytes_next;
        first_q <= 1'b0;
      end
    end

    // arbiter view
    assign head_ready[i] = held_q && !inst_stop[i];
    assign inst_backlogged[i] = !inst_stop[i] && (held_q || loading || (queue_pending && window_open));
  end

  // block-wide grant, one piece a cycle
  logic [NUM_ENG-1:0] engine_request;
  logic [NUM_ENG-1:0] grant_onehot;
  logic               grant_any;
  logic [2:0]         grant_last;

  for (genvar e = 0; e < NUM_ENG; e++) begin : gen_engine
    assign engine_request[e] = pick_valid[e]
                            && engine_free[e]
                            && !piece_valid[e]
                            && head_ready[pick_inst[e]]
                            && count_ev_ready;
  end

  assign grant_onehot = round_robin(engine_request, grant_last);
  assign grant = grant_onehot;
  assign grant_any = |engine_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_last <= '0;
    end else if (grant_any) begin
      grant_last <= onehot_index(grant_onehot);
    end
  end

  // granted instance and its piece
  piece_t       granted_piece;
  count_event_t granted_event;

  always_comb begin
    granted_inst = '0;
    for (int e = 0; e < NUM_ENG; e++) begin
      granted_inst = granted_inst | ({NUM_INST{grant_onehot[e]}} & (8'b1 << pick_inst[e]));
    end
  end

  always_comb begin
    granted_piece = '0;
    granted_event = '0;
    for (int i = 0; i < NUM_INST; i++) begin
      granted_piece = granted_piece | ({$bits(piece_t){granted_inst[i]}} & inst_piece[i]);
      granted_event = granted_event | ({$bits(count_event_t){granted_inst[i]}} & inst_event[i]);
    end
  end

  assign grant_len = granted_piece.len;

  // count event of a zero-length transfer, in a cycle without a grant
  logic [NUM_INST-1:0] zero_request;
  logic                zero_emit;
  count_event_t        zero_event;

  assign zero_request = cursor_zero & ~inst_stop;
  assign zero_emit = !grant_any && count_ev_ready && (zero_request != '0);
  assign zero_select = zero_emit ? (zero_request & (~zero_request + 8'd1)) : '0;

  always_comb begin
    zero_event = '0;
    for (int i = 0; i < NUM_INST; i++) begin
      zero_event.inst = zero_event.inst | ({3{zero_select[i]}} & 3'(i));
      zero_event.tag = zero_event.tag | ({5{zero_select[i]}} & cursor_tag[i]);
    end
    zero_event.chunks = 2'd0;
    zero_event.first = 1'b1;
    zero_event.last = 1'b1;
  end

  // piece bus and count event registers
  always_ff @(posedge clk) begin
    if (rst) begin
      piece_valid <= '0;
      count_ev_valid <= 1'b0;
    end else begin
      piece_valid <= grant_onehot;
      count_ev_valid <= grant_any || zero_emit;
    end
  end

  always_ff @(posedge clk) begin
    piece <= granted_piece;
    count_ev <= grant_any ? granted_event : zero_event;
  end

endmodule
