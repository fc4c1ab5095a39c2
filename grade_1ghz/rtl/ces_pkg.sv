package ces_pkg;

  // sizes
  localparam int NUM_INST = 8;
  localparam int NUM_ENG = 8;
  localparam int DQ_DEPTH = 64;
  localparam int TAG_WINDOW = 32;
  localparam int MAX_OUTSTANDING = 8;
  localparam int TLB_CLEAR_WORDS = 256;

  localparam int VA_W = 48;
  localparam int PN_W = 27;
  localparam int PAGE_OFS_W = 21;
  localparam int LEN_W = 32;
  localparam int PIECE_LEN_W = 17;
  localparam int TAG_W = 5;
  localparam int SLOT_W = 6;
  localparam int INST_W = 3;
  localparam int ENG_W = 3;
  localparam int DEFICIT_W = 22;

  // descriptor, ing_priv low
  typedef struct packed {
    logic [15:0] reserved;
    logic [63:0] sem_payload;
    logic [47:0] sem_addr;
    logic [31:0] length;
    logic [47:0] dst_va;
    logic [47:0] src_va;
  } descriptor_t;

  // configuration packet, ing_priv high
  typedef struct packed {
    logic        reserved_top;
    logic        clear_fault;
    logic        write_base;
    logic        write_sched;
    logic [187:0] reserved_mid;
    logic [47:0] pt_base;
    logic        reserved_lo;
    logic [2:0]  chunk_code;
    logic [3:0]  weight;
    logic [7:0]  engine_mask;
  } config_pkt_t;

  // chunk at the engine port
  typedef struct packed {
    logic [7:0]  reserved;
    logic [2:0]  inst;
    logic [4:0]  tag;
    logic [15:0] len_m1;
    logic [47:0] dst_pa;
    logic [47:0] src_pa;
  } chunk_t;

  // MMU request and response
  typedef struct packed {
    logic [3:0]  reserved;
    logic [2:0]  miss_id;
    logic [2:0]  inst;
    logic [26:0] pt_base_page;
    logic [26:0] vpn;
  } mmu_req_t;

  typedef struct packed {
    logic [30:0] reserved;
    logic [2:0]  miss_id;
    logic        fault;
    logic        write_ok;
    logic        read_ok;
    logic [26:0] ppn;
  } mmu_rsp_t;

  // one TLB way as stored
  typedef struct packed {
    logic [11:0] reserved;
    logic        write_ok;
    logic        read_ok;
    logic [26:0] ppn;
    logic [21:0] tag;
    logic        valid;
  } tlb_way_t;

  // fault codes
  localparam logic [3:0] FAULT_SRC_TRANSLATION = 4'd1;
  localparam logic [3:0] FAULT_DST_TRANSLATION = 4'd2;
  localparam logic [3:0] FAULT_DST_WRITE = 4'd3;

  // piece handed from an instance cursor to a chunker
  typedef struct packed {
    logic [2:0]  inst;
    logic [4:0]  tag;
    logic [47:0] src_va;
    logic [47:0] dst_va;
    logic [16:0] len;
  } piece_t;

  // count event from the cursors to the completion unit
  typedef struct packed {
    logic [2:0] inst;
    logic [4:0] tag;
    logic [1:0] chunks;
    logic       first;
    logic       last;
  } count_event_t;

  // semaphore record written when a transfer opens
  typedef struct packed {
    logic [2:0]  inst;
    logic [4:0]  tag;
    logic [47:0] sem_addr;
    logic [63:0] sem_payload;
  } sem_record_t;

  // TLB lookup request and result, per chunker
  typedef struct packed {
    logic [2:0]  inst;
    logic        is_dst;
    logic [47:0] va;
  } lookup_req_t;

  typedef struct packed {
    logic [2:0]  engine;
    logic        hit;
    logic        miss;
    logic [26:0] ppn;
    logic        read_ok;
    logic        write_ok;
  } lookup_rsp_t;

  // translation fault raised by the TLB
  typedef struct packed {
    logic [2:0]  inst;
    logic [3:0]  code;
    logic [47:0] va;
  } fault_event_t;

  // bytes in one chunk-size code: 4 KiB shifted left, at most 64 KiB
  function automatic logic [16:0] chunk_bytes(input logic [2:0] code);
    logic [2:0] shift;
    shift = (code > 3'd4) ? 3'd4 : code;
    return 17'd4096 << shift;
  endfunction

endpackage
