module kladno_ces
  import ces_pkg::*;
#(
  parameter int CHUNK_BUF_DEPTH = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [63:0]   scan_in,
  output logic [63:0]   scan_out,

  input  logic          ing_valid,
  input  logic          ing_priv,
  input  logic [2:0]    ing_inst,
  input  logic [255:0]  ing_data,
  output logic [7:0]    ing_ready,
  output logic          ing_cfg_ready,

  output logic [7:0]    eng_chunk_valid,
  output logic [1023:0] eng_chunk_data,
  input  logic [7:0]    eng_chunk_ready,
  input  logic [7:0]    eng_cpl_valid,
  input  logic [127:0]  eng_cpl_data,

  output logic          mmu_req_valid,
  output logic [63:0]   mmu_req_data,
  input  logic          mmu_req_ready,
  input  logic          mmu_rsp_valid,
  input  logic [63:0]   mmu_rsp_data,

  output logic          sem_valid,
  output logic [2:0]    sem_inst,
  output logic [47:0]   sem_addr,
  output logic [127:0]  sem_data,
  input  logic          sem_ready,

  output logic          flt_valid,
  output logic [2:0]    flt_inst,
  output logic [3:0]    flt_code,
  output logic [47:0]   flt_va,
  output logic [7:0]    flt_halted,
  input  logic          flt_ready
);

  // scan chains are stitched by the implementation flow
  assign scan_out = '0;

  // reset pipeline at the east edge
  logic rst_n_pin_q;
  logic rst_n_sync_q;
  logic rst;
  logic rst_next;

  always_ff @(posedge clk) begin
    rst_n_pin_q <= rst_n;
    rst_n_sync_q <= rst_n_pin_q;
  end

  assign rst = !rst_n_sync_q;
  assign rst_next = !rst_n_pin_q;

  // configuration
  logic [NUM_INST-1:0][7:0]  cfg_engine_mask;
  logic [NUM_INST-1:0][3:0]  cfg_weight;
  logic [NUM_INST-1:0][2:0]  cfg_chunk_code;
  logic [NUM_INST-1:0][26:0] cfg_pt_base_page;
  logic [NUM_INST-1:0]       cfg_base_write;
  logic [NUM_INST-1:0]       cfg_clear_fault;

  // queue writes and occupancy
  logic                      dq_wr_valid;
  logic [2:0]                dq_wr_inst;
  logic [255:0]              dq_wr_data;
  logic [NUM_INST-1:0][6:0]  dq_used;

  // cursors, picks and grants
  logic [NUM_INST-1:0]       head_ready;
  logic [NUM_INST-1:0]       inst_backlogged;
  logic [NUM_ENG-1:0]        pick_valid;
  logic [NUM_ENG-1:0][2:0]   pick_inst;
  logic [NUM_ENG-1:0]        engine_free;
  logic [NUM_ENG-1:0]        grant;
  logic [16:0]               grant_len;
  logic [NUM_ENG-1:0]        piece_valid;
  piece_t                    piece;

  // count events and semaphore records
  logic                      count_ev_valid;
  count_event_t              count_ev;
  logic                      count_ev_ready;
  logic                      sem_rec_valid;
  sem_record_t               sem_rec;

  // translation
  logic [NUM_ENG-1:0]        lk_req_valid;
  lookup_req_t [NUM_ENG-1:0] lk_req;
  logic [NUM_ENG-1:0]        lk_gnt;
  logic                      lk_rsp_valid;
  lookup_rsp_t               lk_rsp;
  logic [NUM_ENG-1:0]        miss_busy;
  logic                      fault_valid;
  fault_event_t              fault;
  logic                      tlb_inval_valid;
  logic [2:0]                tlb_inval_inst;
  logic                      tlb_inval_done;

  // issue, completion and instance state
  logic [NUM_ENG-1:0]        issue_valid;
  logic [NUM_ENG-1:0][2:0]   issue_inst;
  logic [NUM_ENG-1:0]        cpl_free;
  logic                      retire_valid;
  logic [2:0]                retire_inst;
  logic [NUM_INST-1:0]       inst_stop;
  logic [NUM_INST-1:0]       rewind;

  ces_ingress u_ingress (
    .clk              (clk),
    .rst              (rst),
    .rst_next         (rst_next),
    .scan_en          (scan_en),
    .ing_valid        (ing_valid),
    .ing_priv         (ing_priv),
    .ing_inst         (ing_inst),
    .ing_data         (ing_data),
    .ing_ready        (ing_ready),
    .ing_cfg_ready    (ing_cfg_ready),
    .dq_used          (dq_used),
    .dq_wr_valid      (dq_wr_valid),
    .dq_wr_inst       (dq_wr_inst),
    .dq_wr_data       (dq_wr_data),
    .cfg_engine_mask  (cfg_engine_mask),
    .cfg_weight       (cfg_weight),
    .cfg_chunk_code   (cfg_chunk_code),
    .cfg_pt_base_page (cfg_pt_base_page),
    .cfg_base_write   (cfg_base_write),
    .cfg_clear_fault  (cfg_clear_fault)
  );

  ces_dq u_dq (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .dq_wr_valid     (dq_wr_valid),
    .dq_wr_inst      (dq_wr_inst),
    .dq_wr_data      (dq_wr_data),
    .dq_used         (dq_used),
    .cfg_chunk_code  (cfg_chunk_code),
    .inst_stop       (inst_stop),
    .rewind          (rewind),
    .retire_valid    (retire_valid),
    .retire_inst     (retire_inst),
    .head_ready      (head_ready),
    .inst_backlogged (inst_backlogged),
    .pick_valid      (pick_valid),
    .pick_inst       (pick_inst),
    .engine_free     (engine_free),
    .grant           (grant),
    .grant_len       (grant_len),
    .piece_valid     (piece_valid),
    .piece           (piece),
    .count_ev_valid  (count_ev_valid),
    .count_ev        (count_ev),
    .count_ev_ready  (count_ev_ready),
    .sem_rec_valid   (sem_rec_valid),
    .sem_rec         (sem_rec)
  );

  for (genvar e = 0; e < NUM_ENG; e++) begin : gen_engine

    logic [NUM_INST-1:0] inst_enabled;

    for (genvar i = 0; i < NUM_INST; i++) begin : gen_enable
      assign inst_enabled[i] = cfg_engine_mask[i][e];
    end

    ces_arb u_arb (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .inst_enabled    (inst_enabled),
      .cfg_weight      (cfg_weight),
      .head_ready      (head_ready),
      .inst_backlogged (inst_backlogged),
      .grant           (grant[e]),
      .grant_len       (grant_len),
      .pick_valid      (pick_valid[e]),
      .pick_inst       (pick_inst[e])
    );

    ces_chunker #(
      .ENGINE          (e),
      .CHUNK_BUF_DEPTH (CHUNK_BUF_DEPTH)
    ) u_chunker (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .piece_valid     (piece_valid[e]),
      .piece           (piece),
      .engine_free     (engine_free[e]),
      .inst_stop       (inst_stop),
      .lk_req_valid    (lk_req_valid[e]),
      .lk_req          (lk_req[e]),
      .lk_gnt          (lk_gnt[e]),
      .lk_rsp_valid    (lk_rsp_valid),
      .lk_rsp          (lk_rsp),
      .miss_busy       (miss_busy[e]),
      .issue_valid     (issue_valid[e]),
      .issue_inst      (issue_inst[e]),
      .cpl_free        (cpl_free[e]),
      .eng_chunk_valid (eng_chunk_valid[e]),
      .eng_chunk_data  (eng_chunk_data[128*e +: 128]),
      .eng_chunk_ready (eng_chunk_ready[e])
    );

  end

  ces_tlb u_tlb (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cfg_pt_base_page (cfg_pt_base_page),
    .inst_stop        (inst_stop),
    .lk_req_valid     (lk_req_valid),
    .lk_req           (lk_req),
    .lk_gnt           (lk_gnt),
    .lk_rsp_valid     (lk_rsp_valid),
    .lk_rsp           (lk_rsp),
    .miss_busy        (miss_busy),
    .fault_valid      (fault_valid),
    .fault            (fault),
    .tlb_inval_valid  (tlb_inval_valid),
    .tlb_inval_inst   (tlb_inval_inst),
    .tlb_inval_done   (tlb_inval_done),
    .mmu_req_valid    (mmu_req_valid),
    .mmu_req_data     (mmu_req_data),
    .mmu_req_ready    (mmu_req_ready),
    .mmu_rsp_valid    (mmu_rsp_valid),
    .mmu_rsp_data     (mmu_rsp_data)
  );

  ces_cpl u_cpl (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .eng_cpl_valid   (eng_cpl_valid),
    .eng_cpl_data    (eng_cpl_data),
    .count_ev_valid  (count_ev_valid),
    .count_ev        (count_ev),
    .count_ev_ready  (count_ev_ready),
    .sem_rec_valid   (sem_rec_valid),
    .sem_rec         (sem_rec),
    .issue_valid     (issue_valid),
    .issue_inst      (issue_inst),
    .cpl_free        (cpl_free),
    .fault_valid     (fault_valid),
    .fault           (fault),
    .cfg_base_write  (cfg_base_write),
    .cfg_clear_fault (cfg_clear_fault),
    .tlb_inval_valid (tlb_inval_valid),
    .tlb_inval_inst  (tlb_inval_inst),
    .tlb_inval_done  (tlb_inval_done),
    .retire_valid    (retire_valid),
    .retire_inst     (retire_inst),
    .inst_stop       (inst_stop),
    .rewind          (rewind),
    .sem_valid       (sem_valid),
    .sem_inst        (sem_inst),
    .sem_addr        (sem_addr),
    .sem_data        (sem_data),
    .sem_ready       (sem_ready),
    .flt_valid       (flt_valid),
    .flt_inst        (flt_inst),
    .flt_code        (flt_code),
    .flt_va          (flt_va),
    .flt_halted      (flt_halted),
    .flt_ready       (flt_ready)
  );

endmodule
