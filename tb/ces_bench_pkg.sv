package ces_bench_pkg;

  localparam longint PAGE_BYTES = 64'h20_0000;
  localparam longint KIB = 1024;
  localparam longint MIB = 1024 * 1024;
  localparam int TRACE_DEPTH = 96;
  localparam logic [3:0] FAULT_SRC = 4'd1;
  localparam logic [3:0] FAULT_DST = 4'd2;

  // xorshift64* generator, so that a seed gives the same draws in every simulator
  class bench_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    // 0 to limit - 1
    function longint below(longint limit);
      logic [63:0] value;
      if (limit <= 0) begin
        return 0;
      end
      value = next();
      return longint'((value >> 1) % 64'(limit));
    endfunction

    // low to high, both included
    function longint range(longint low, longint high);
      if (high <= low) begin
        return low;
      end
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_PULSE,
    READY_NEVER
  } ready_mode_e;

  // ready of one receiving port; a pulse is one cycle high followed by 1 to max_gap cycles low
  class ready_pattern;
    ready_mode_e mode;
    int percent_high;
    int max_gap;
    int gap;
    bench_random random;

    function new(longint seed);
      random = new(seed);
      mode = READY_ALWAYS;
      percent_high = 50;
      max_gap = 4;
      gap = 0;
    endfunction

    function void set(ready_mode_e new_mode, int new_percent_high = 50, int new_max_gap = 4);
      mode = new_mode;
      percent_high = new_percent_high;
      max_gap = new_max_gap;
      gap = 0;
    endfunction

    function bit next();
      case (mode)
        READY_ALWAYS: begin
          return 1'b1;
        end
        READY_RANDOM: begin
          return random.percent(percent_high);
        end
        READY_PULSE: begin
          if (gap == 0) begin
            gap = int'(random.range(1, max_gap));
            return 1'b1;
          end
          gap--;
          return 1'b0;
        end
        default: begin
          return 1'b0;
        end
      endcase
    endfunction
  endclass

  typedef struct {
    bit           priv;
    logic [2:0]   inst;
    logic [255:0] data;
  } packet_t;

  typedef enum int {
    TRACE_DESCRIPTOR,
    TRACE_CONFIG,
    TRACE_CHUNK,
    TRACE_TAKE,
    TRACE_COMPLETION,
    TRACE_MMU_REQUEST,
    TRACE_MMU_RESPONSE,
    TRACE_SEMAPHORE,
    TRACE_FAULT,
    TRACE_HALTED,
    TRACE_RESET
  } trace_kind_e;

  typedef struct {
    longint       cycle;
    trace_kind_e  kind;
    int           port;
    logic [255:0] data;
  } trace_entry_t;

  // time base: cycle is the index of the cycle whose values are sampled at the next rising edge
  longint cycle;
  bit reset_window;
  bit reset_outputs_low;
  bit checks_on;
  longint reset_release_cycle;
  int error_count;
  longint seed;
  string test_name;

  // port model settings
  ready_pattern engine_ready_pattern[8];
  int engine_latency[8];
  bit engine_random_latency;
  int engine_latency_low;
  int engine_latency_high;
  bit engine_hold[8];
  ready_pattern mmu_ready_pattern;
  int mmu_delay_low;
  int mmu_delay_high;
  int mmu_spurious_percent;
  bit mmu_random_permissions;
  ready_pattern sem_ready_pattern;
  ready_pattern flt_ready_pattern;
  int host_gap_percent;
  int host_blocked_offer_percent;
  bit host_offer_in_reset;
  bit junk_in_reset;

  // state of the port models that tests wait on
  int engine_outstanding[8];
  int mmu_outstanding;

  // host queues: descriptors in order for each instance, configuration packets ahead of them
  packet_t host_descriptors[8][$];
  packet_t host_configs[$];

  // handshake counts for the summary
  longint count_descriptors;
  longint count_configs;
  longint count_chunks_offered;
  longint count_chunks_taken;
  longint count_chunk_waits;
  longint count_completions;
  longint count_mmu_requests;
  longint count_mmu_responses;
  longint count_mmu_spurious;
  longint count_semaphores_offered;
  longint count_semaphores_taken;
  longint count_faults_offered;
  longint count_faults_taken;

  trace_entry_t trace_ring[TRACE_DEPTH];
  int trace_next;
  int trace_fill;
  bit trace_live;

  function automatic string trace_text(trace_entry_t entry);
    logic [255:0] d;
    d = entry.data;
    case (entry.kind)
      TRACE_DESCRIPTOR: begin
        return $sformatf("ing    descriptor inst %0d src %h dst %h len %0d sem %h payload %h",
                         entry.port, d[47:0], d[95:48], d[127:96], d[175:128], d[239:176]);
      end
      TRACE_CONFIG: begin
        return $sformatf("ing    config inst %0d mask %h weight %0d code %0d base %h sched %b base %b clear %b",
                         entry.port, d[7:0], d[11:8], d[14:12], d[63:16], d[252], d[253], d[254]);
      end
      TRACE_CHUNK: begin
        return $sformatf("eng %0d offer inst %0d tag %0d src %h dst %h len %0d",
                         entry.port, d[119:117], d[116:112], d[47:0], d[95:48], 32'(d[111:96]) + 1);
      end
      TRACE_TAKE: begin
        return $sformatf("eng %0d taken inst %0d tag %0d", entry.port, d[119:117], d[116:112]);
      end
      TRACE_COMPLETION: begin
        return $sformatf("eng %0d completion inst %0d tag %0d", entry.port, d[7:5], d[4:0]);
      end
      TRACE_MMU_REQUEST: begin
        return $sformatf("mmu    request id %0d inst %0d vpn %h base %h",
                         d[59:57], d[56:54], d[26:0], d[53:27]);
      end
      TRACE_MMU_RESPONSE: begin
        if (entry.port == 1) begin
          return $sformatf("mmu    response id %0d ppn %h fault %b, id not outstanding", d[32:30], d[26:0], d[29]);
        end
        return $sformatf("mmu    response id %0d ppn %h fault %b", d[32:30], d[26:0], d[29]);
      end
      TRACE_SEMAPHORE: begin
        return $sformatf("sem    inst %0d addr %h payload %h time %0d",
                         entry.port, d[47:0], d[111:48], d[175:112]);
      end
      TRACE_FAULT: begin
        return $sformatf("flt    inst %0d code %0d va %h", entry.port, d[3:0], d[51:4]);
      end
      TRACE_HALTED: begin
        return $sformatf("flt    halted %b", d[7:0]);
      end
      default: begin
        return $sformatf("reset  rst_n %0d", entry.port);
      end
    endcase
  endfunction

  function automatic void trace(trace_kind_e kind, int port, logic [255:0] data, longint at = -1);
    trace_entry_t entry;
    entry.cycle = (at < 0) ? cycle : at;
    entry.kind = kind;
    entry.port = port;
    entry.data = data;
    trace_ring[trace_next] = entry;
    trace_next = (trace_next + 1) % TRACE_DEPTH;
    if (trace_fill < TRACE_DEPTH) begin
      trace_fill++;
    end
    if (trace_live) begin
      $display("%8d %s", entry.cycle, trace_text(entry));
    end
  endfunction

  function automatic void trace_dump();
    int index;
    $display("port trace, last %0d events:", trace_fill);
    index = (trace_next - trace_fill + TRACE_DEPTH) % TRACE_DEPTH;
    for (int k = 0; k < trace_fill; k++) begin
      $display("  %8d %s", trace_ring[index].cycle, trace_text(trace_ring[index]));
      index = (index + 1) % TRACE_DEPTH;
    end
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE   cycle %0d: %s", cycle, message);
  endfunction

  // counts and trace start empty whatever the simulator gives uninitialised variables
  function automatic void clear_counts();
    count_descriptors = 0;
    count_configs = 0;
    count_chunks_offered = 0;
    count_chunks_taken = 0;
    count_chunk_waits = 0;
    count_completions = 0;
    count_mmu_requests = 0;
    count_mmu_responses = 0;
    count_mmu_spurious = 0;
    count_semaphores_offered = 0;
    count_semaphores_taken = 0;
    count_faults_offered = 0;
    count_faults_taken = 0;
    trace_next = 0;
    trace_fill = 0;
    mmu_outstanding = 0;
    for (int e = 0; e < 8; e++) begin
      engine_outstanding[e] = 0;
    end
    host_configs.delete();
    for (int i = 0; i < 8; i++) begin
      host_descriptors[i].delete();
    end
  endfunction

  // settings of every port model before each test
  function automatic void default_settings(int latency);
    for (int e = 0; e < 8; e++) begin
      if (engine_ready_pattern[e] == null) begin
        engine_ready_pattern[e] = new(seed * 977 + e);
      end
      engine_ready_pattern[e].set(READY_ALWAYS);
      engine_latency[e] = latency;
      engine_hold[e] = 0;
    end
    engine_random_latency = 0;
    engine_latency_low = 1;
    engine_latency_high = 200;
    if (mmu_ready_pattern == null) begin
      mmu_ready_pattern = new(seed * 977 + 11);
    end
    mmu_ready_pattern.set(READY_ALWAYS);
    mmu_delay_low = 2;
    mmu_delay_high = 12;
    mmu_spurious_percent = 0;
    mmu_random_permissions = 0;
    if (sem_ready_pattern == null) begin
      sem_ready_pattern = new(seed * 977 + 12);
    end
    sem_ready_pattern.set(READY_ALWAYS);
    if (flt_ready_pattern == null) begin
      flt_ready_pattern = new(seed * 977 + 13);
    end
    flt_ready_pattern.set(READY_ALWAYS);
    host_gap_percent = 0;
    host_blocked_offer_percent = 0;
    host_offer_in_reset = 0;
    junk_in_reset = 0;
  endfunction

  function automatic logic [255:0] make_descriptor(longint src, longint dst, longint length,
                                                   longint sem_address, logic [63:0] payload,
                                                   logic [15:0] reserved);
    logic [255:0] data;
    data[47:0] = src[47:0];
    data[95:48] = dst[47:0];
    data[127:96] = length[31:0];
    data[175:128] = sem_address[47:0];
    data[239:176] = payload;
    data[255:240] = reserved;
    return data;
  endfunction

  function automatic logic [255:0] make_config(logic [7:0] mask, int weight, int chunk_code,
                                               longint base, bit write_sched, bit write_base,
                                               bit clear_fault, logic [255:0] junk);
    logic [255:0] data;
    data = junk;
    data[7:0] = mask;
    data[11:8] = weight[3:0];
    data[14:12] = chunk_code[2:0];
    data[63:16] = base[47:0];
    data[252] = write_sched;
    data[253] = write_base;
    data[254] = clear_fault;
    return data;
  endfunction

  function automatic longint chunk_size_of(int code);
    if (code >= 4) begin
      return 64 * KIB;
    end
    return (4 * KIB) << code;
  endfunction

endpackage
