module ces_chunker
  import ces_pkg::*;
#(
  parameter int ENGINE = 0,
  parameter int CHUNK_BUF_DEPTH = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                piece_valid,
  input  piece_t              piece,
  output logic                engine_free,
  input  logic [NUM_INST-1:0] inst_stop,

  output logic                lk_req_valid,
  output lookup_req_t         lk_req,
  input  logic                lk_gnt,
  input  logic                lk_rsp_valid,
  // A result without a hit is repeated, so the miss flag and the permissions
  // are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  lookup_rsp_t         lk_rsp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                miss_busy,

  output logic                issue_valid,
  output logic [INST_W-1:0]   issue_inst,
  input  logic                cpl_free,

  output logic                eng_chunk_valid,
  output chunk_t              eng_chunk_data,
  input  logic                eng_chunk_ready
);

  localparam int PTR_W = $clog2(CHUNK_BUF_DEPTH);
  localparam int USED_W = $clog2(CHUNK_BUF_DEPTH + 1);
  localparam int OUTSTANDING_W = $clog2(MAX_OUTSTANDING + 1);
  localparam int ROOM_W = PAGE_OFS_W + 1;
  localparam logic [ROOM_W-1:0] PAGE_BYTES = ROOM_W'(1) << PAGE_OFS_W;
  localparam logic [PTR_W-1:0] LAST_SLOT = PTR_W'(CHUNK_BUF_DEPTH - 1);
  localparam logic [USED_W-1:0] FULL_COUNT = USED_W'(CHUNK_BUF_DEPTH);
  localparam logic [ENG_W-1:0] ENGINE_ID = ENG_W'(ENGINE);

  // chunk without its reserved byte, as the buffer and the port register hold it
  typedef struct packed {
    logic [INST_W-1:0] inst;
    logic [TAG_W-1:0]  tag;
    logic [15:0]       len_m1;
    logic [VA_W-1:0]   dst_pa;
    logic [VA_W-1:0]   src_pa;
  } chunk_body_t;

  // piece held
  logic                   piece_held_q;
  logic [VA_W-1:0]        src_va_q;
  logic [VA_W-1:0]        dst_va_q;
  logic [PIECE_LEN_W-1:0] left_q;
  logic [TAG_W-1:0]       tag_q;
  logic [INST_W-1:0]      inst_q;

  // translation of the chunk in progress
  logic                   src_wait_q;
  logic                   src_done_q;
  logic                   dst_wait_q;
  logic                   dst_done_q;
  logic [PN_W-1:0]        src_ppn_q;
  logic [PN_W-1:0]        dst_ppn_q;

  // buffer
  chunk_body_t            entry_q [CHUNK_BUF_DEPTH];
  logic [CHUNK_BUF_DEPTH-1:0] entry_valid_q;
  logic [PTR_W-1:0]       head_q;
  logic [PTR_W-1:0]       tail_q;
  logic [USED_W-1:0]      used_q;

  // port
  chunk_body_t            port_q;
  logic                   port_valid_q;
  logic                   issue_valid_q;
  logic [OUTSTANDING_W-1:0] outstanding_q;

  logic                   take_piece;
  logic                   held_stopped;
  logic                   drop;
  logic                   live;
  logic                   bus_lookup;
  logic                   src_lookup;
  logic                   dst_lookup;
  logic                   rsp_mine;
  logic                   src_rsp;
  logic                   dst_rsp;
  logic                   src_ok;
  logic                   dst_ok;
  logic [PN_W-1:0]        src_ppn;
  logic [PN_W-1:0]        dst_ppn;
  logic [ROOM_W-1:0]      src_room;
  logic [ROOM_W-1:0]      dst_room;
  logic [ROOM_W-1:0]      left_wide;
  logic [ROOM_W-1:0]      page_room;
  logic [PIECE_LEN_W-1:0] chunk_len;
  logic                   last_chunk;
  chunk_body_t            new_chunk;
  logic                   new_ready;
  logic [CHUNK_BUF_DEPTH-1:0] entry_stopped;
  logic                   buffer_clear;
  logic                   buffer_full;
  logic                   head_valid;
  logic                   head_available;
  logic                   below_limit;
  logic                   port_load;
  logic                   to_port;
  logic                   to_buffer;
  logic                   advance;
  logic                   pop_loaded;
  logic                   pop;
  logic [PTR_W-1:0]       head_next;
  logic [PTR_W-1:0]       tail_next;
  logic                   piece_enable;
  logic                   piece_clk;
  logic                   ppn_enable;
  logic                   ppn_clk;
  logic                   port_clk;
  logic [CHUNK_BUF_DEPTH-1:0] entry_write;
  logic [CHUNK_BUF_DEPTH-1:0] entry_clk;

  // piece intake
  assign take_piece = piece_valid && !piece_held_q && !inst_stop[piece.inst];
  assign held_stopped = inst_stop[inst_q];
  assign drop = piece_held_q && held_stopped;
  assign live = piece_held_q && !held_stopped;
  assign engine_free = !piece_held_q;

  // lookup requests, source first
  // The first source lookup of a piece is made from the piece bus in the
  // cycle in which the piece arrives.
  assign bus_lookup = take_piece && !miss_busy;
  assign src_lookup = live && !miss_busy && !src_wait_q && !src_done_q && !dst_wait_q;
  assign dst_lookup = live && !miss_busy && !dst_wait_q && !dst_done_q && (src_wait_q || src_done_q);
  assign lk_req_valid = bus_lookup || src_lookup || dst_lookup;
  assign lk_req.inst = piece_held_q ? inst_q : piece.inst;
  assign lk_req.is_dst = piece_held_q && (src_wait_q || src_done_q);

  always_comb begin
    if (!piece_held_q) begin
      lk_req.va = piece.src_va;
    end else if (src_wait_q || src_done_q) begin
      lk_req.va = dst_va_q;
    end else begin
      lk_req.va = src_va_q;
    end
  end

  // lookup results
  // Results of one chunker return in grant order, and the source is never
  // requested while the destination is in flight, so a waiting source takes
  // the first result. Dropped work clears the wait bits; its results arrive
  // before a new piece can be granted and are ignored.
  assign rsp_mine = lk_rsp_valid && (lk_rsp.engine == ENGINE_ID);
  assign src_rsp = rsp_mine && src_wait_q;
  assign dst_rsp = rsp_mine && dst_wait_q && !src_wait_q;
  assign src_ok = src_done_q || (src_rsp && lk_rsp.hit);
  assign dst_ok = dst_done_q || (dst_rsp && lk_rsp.hit);
  assign src_ppn = src_done_q ? src_ppn_q : lk_rsp.ppn;
  assign dst_ppn = dst_done_q ? dst_ppn_q : lk_rsp.ppn;

  // cut at the next page boundary of either side
  assign src_room = PAGE_BYTES - ROOM_W'(src_va_q[PAGE_OFS_W-1:0]);
  assign dst_room = PAGE_BYTES - ROOM_W'(dst_va_q[PAGE_OFS_W-1:0]);
  assign left_wide = ROOM_W'(left_q);
  assign page_room = (src_room < dst_room) ? src_room : dst_room;
  assign last_chunk = (left_wide <= page_room);
  assign chunk_len = last_chunk ? left_q : page_room[PIECE_LEN_W-1:0];

  // chunk assembly
  assign new_chunk.inst = inst_q;
  assign new_chunk.tag = tag_q;
  assign new_chunk.len_m1 = 16'(chunk_len - PIECE_LEN_W'(1));
  assign new_chunk.dst_pa = {dst_ppn, dst_va_q[PAGE_OFS_W-1:0]};
  assign new_chunk.src_pa = {src_ppn, src_va_q[PAGE_OFS_W-1:0]};
  assign new_ready = live && src_ok && dst_ok;

  // buffer state
  for (genvar k = 0; k < CHUNK_BUF_DEPTH; k++) begin : gen_stopped
    assign entry_stopped[k] = inst_stop[entry_q[k].inst];
  end

  assign buffer_clear = !(|entry_valid_q);
  assign buffer_full = (used_q == FULL_COUNT);
  assign head_valid = entry_valid_q[head_q];
  assign head_available = head_valid && !entry_stopped[head_q];

  // port register load
  // eng_chunk_ready reaches the load enable through this one gate level only.
  assign below_limit = (outstanding_q < OUTSTANDING_W'(MAX_OUTSTANDING));
  assign port_load = (!port_valid_q || eng_chunk_ready) && below_limit && (head_available || (buffer_clear && new_ready));

  // new chunk to the port or to the buffer tail
  assign to_port = port_load && buffer_clear;
  assign to_buffer = new_ready && !to_port && !buffer_full;
  assign advance = to_port || to_buffer;

  // head moves on a load and skips removed entries
  assign pop_loaded = port_load && !buffer_clear;
  assign pop = pop_loaded || ((used_q != '0) && !head_valid);
  assign head_next = (head_q == LAST_SLOT) ? '0 : head_q + PTR_W'(1);
  assign tail_next = (tail_q == LAST_SLOT) ? '0 : tail_q + PTR_W'(1);

  // piece control
  always_ff @(posedge clk) begin
    if (rst) begin
      piece_held_q <= 1'b0;
    end else if (!piece_held_q) begin
      piece_held_q <= take_piece;
    end else if (drop || (advance && last_chunk)) begin
      piece_held_q <= 1'b0;
    end
  end

  // piece registers
  assign piece_enable = take_piece || advance;

  ces_clock_gate u_piece_gate (
    .clk     (clk),
    .enable  (piece_enable),
    .scan_en (scan_en),
    .gclk    (piece_clk)
  );

  always_ff @(posedge piece_clk) begin
    if (piece_held_q) begin
      src_va_q <= src_va_q + VA_W'(chunk_len);
      dst_va_q <= dst_va_q + VA_W'(chunk_len);
      left_q <= left_q - chunk_len;
    end else begin
      src_va_q <= piece.src_va;
      dst_va_q <= piece.dst_va;
      left_q <= piece.len;
      tag_q <= piece.tag;
      inst_q <= piece.inst;
    end
  end

  // translation state
  always_ff @(posedge clk) begin
    if (rst || drop || advance) begin
      src_wait_q <= 1'b0;
      src_done_q <= 1'b0;
      dst_wait_q <= 1'b0;
      dst_done_q <= 1'b0;
    end else if (!piece_held_q) begin
      src_wait_q <= bus_lookup && lk_gnt;
    end else begin
      src_wait_q <= (src_wait_q && !src_rsp) || (src_lookup && lk_gnt);
      src_done_q <= src_ok;
      dst_wait_q <= (dst_wait_q && !dst_rsp) || (dst_lookup && lk_gnt);
      dst_done_q <= dst_ok;
    end
  end

  // translation registers
  assign ppn_enable = src_rsp || dst_rsp;

  ces_clock_gate u_ppn_gate (
    .clk     (clk),
    .enable  (ppn_enable),
    .scan_en (scan_en),
    .gclk    (ppn_clk)
  );

  always_ff @(posedge ppn_clk) begin
    if (src_rsp) begin
      src_ppn_q <= lk_rsp.ppn;
    end
    if (dst_rsp) begin
      dst_ppn_q <= lk_rsp.ppn;
    end
  end

  // buffer entries
  for (genvar k = 0; k < CHUNK_BUF_DEPTH; k++) begin : gen_entry

    assign entry_write[k] = to_buffer && (tail_q == PTR_W'(k));

    ces_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_write[k]),
      .scan_en (scan_en),
      .gclk    (entry_clk[k])
    );

    chunk_body_t chunk_q;

    always_ff @(posedge entry_clk[k]) begin
      chunk_q <= new_chunk;
    end

    assign entry_q[k] = chunk_q;

    // valid bits, cleared in place when the instance stops
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid_q[k] <= 1'b0;
      end else if (entry_write[k]) begin
        entry_valid_q[k] <= 1'b1;
      end else if (entry_stopped[k] || (pop_loaded && (head_q == PTR_W'(k)))) begin
        entry_valid_q[k] <= 1'b0;
      end
    end

  end

  // buffer pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      tail_q <= '0;
      used_q <= '0;
    end else begin
      if (pop) begin
        head_q <= head_next;
      end
      if (to_buffer) begin
        tail_q <= tail_next;
      end
      used_q <= used_q + USED_W'(to_buffer) - USED_W'(pop);
    end
  end

  // port register
  ces_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (port_load),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (buffer_clear) begin
      port_q <= new_chunk;
    end else begin
      port_q <= entry_q[head_q];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid_q <= 1'b0;
      issue_valid_q <= 1'b0;
    end else begin
      port_valid_q <= port_load || (port_valid_q && !eng_chunk_ready);
      issue_valid_q <= port_load;
    end
  end

  assign eng_chunk_valid = port_valid_q;
  assign eng_chunk_data = {8'd0, port_q};
  assign issue_valid = issue_valid_q;
  assign issue_inst = port_q.inst;

  // outstanding chunks of the engine
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_q + OUTSTANDING_W'(port_load) - OUTSTANDING_W'(cpl_free);
    end
  end

endmodule
