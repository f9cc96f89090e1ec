module rename_unit_tb;
  import rename_pkg::*;

  localparam int REGS = 64;
  localparam int CLASSES = 2;
  localparam int CASE_LINES = 1024;
  localparam int HISTORY = 64;
  localparam int MAX_ERRORS = 40;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // decoder sources
  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_GENERATOR = 1;
  localparam int SOURCE_DIRECTED = 2;

  // generator kinds
  localparam int GEN_WORKLOAD = 0;
  localparam int GEN_INTONLY = 1;
  localparam int GEN_RANDOM = 2;
  localparam int GEN_CONSUME = 3;

  // dispatch_ready behaviour
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // flush kinds
  localparam int FLUSH_NONE = 0;
  localparam int FLUSH_CHECKPOINT = 1;
  localparam int FLUSH_COMMITTED = 2;
  localparam int FLUSH_NOT_LIVE = 3;
  localparam int FLUSH_OUT_OF_RANGE = 4;
  localparam int FLUSH_RELEASED = 5;

  // TYPES
  typedef struct packed {
    logic [8:0]                 pad;
    logic                       checkpoint;
    logic [SLOTS-1:0]           move_idiom;
    logic [SLOTS-1:0]           zero_idiom;
    logic [SLOTS*REG_W-1:0]     dst_reg;
    logic [SLOTS-1:0]           dst_valid;
    logic [SRC_PORTS*REG_W-1:0] src_reg;
    logic [SRC_PORTS-1:0]       src_valid;
    logic [SLOTS-1:0]           slot_valid;
  } group_t;

  typedef struct packed {
    group_t     group;
    int         number;
    int         accept_edge;
    logic       squashed;
    logic       allocated;
    int         epoch;
    int         epoch_index;
    logic [3:0] control_allowed;     // one bit per CONTROL value
  } pending_t;

  typedef struct packed {
    logic               marker;        // end of a group
    logic [REG_W-1:0]   register;
    logic [ENTRY_W-1:0] entry;
    logic [TAG_W-1:0]   old_tag;
    logic [TAG_W-1:0]   new_tag;
    logic               checkpoint;
    logic [CKPT_W-1:0]  checkpoint_id;
    int                 number;
    int                 ready_edge;
  } rob_t;

  typedef struct packed {
    int epoch;
    int index;
  } handle_t;

  typedef struct packed {
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          hold;                 // cycles with bready or rready low once the response is up
    int          split;                // cycles between awvalid and wvalid, or before arvalid
    int          id;
  } axi_command_t;

  typedef struct packed {
    int          id;
    int          accept_edge;
    logic        timed;                // accepted with no other response pending
    logic [1:0]  resp;
    logic [31:0] data;
    logic [1:0]  check;                // 0 none, 1 exact, 2 STATUS
    int          hold;
  } axi_response_t;

  // CLOCKS AND PINS
  real period_ns = 1.111;
  int  edge_count = 0;
  int  axi_edge_count = 0;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic                         dec_valid;
  logic                         dec_ready;
  logic [SLOTS-1:0]             dec_slot_valid;
  logic [SRC_PORTS-1:0]         dec_src_valid;
  logic [SRC_PORTS*REG_W-1:0]   dec_src_reg;
  logic [SLOTS-1:0]             dec_dst_valid;
  logic [SLOTS*REG_W-1:0]       dec_dst_reg;
  logic [SLOTS-1:0]             dec_zero_idiom;
  logic [SLOTS-1:0]             dec_move_idiom;
  logic                         dec_checkpoint;

  logic                         dispatch_valid;
  logic                         dispatch_ready;
  logic                         dispatch_squashed;
  logic [SLOTS-1:0]             dispatch_slot_valid;
  logic [SRC_PORTS*TAG_W-1:0]   dispatch_src_tag;
  logic [SRC_PORTS-1:0]         dispatch_src_zero;
  logic [SLOTS-1:0]             dispatch_dst_valid;
  logic [SLOTS*TAG_W-1:0]       dispatch_dst_tag;
  logic [SLOTS*TAG_W-1:0]       dispatch_old_tag;
  logic [SLOTS-1:0]             dispatch_zero_idiom;
  logic [SLOTS-1:0]             dispatch_move_idiom;
  logic                         dispatch_checkpoint;
  logic [CKPT_W-1:0]            dispatch_checkpoint_id;

  logic [SLOTS-1:0]             retire_valid;
  logic [SLOTS-1:0]             retire_squash;
  logic [SLOTS*REG_W-1:0]       retire_reg;
  logic [SLOTS*TAG_W-1:0]       retire_tag;
  logic [SLOTS-1:0]             retire_zero;
  logic [SLOTS*TAG_W-1:0]       retire_free_tag;
  logic                         retire_checkpoint;

  logic                         flush_valid;
  logic                         flush_committed;
  logic [CKPT_W-1:0]            flush_checkpoint;

  logic                         s_axi_awvalid;
  logic                         s_axi_awready;
  logic [7:0]                   s_axi_awaddr;
  logic                         s_axi_wvalid;
  logic                         s_axi_wready;
  logic [31:0]                  s_axi_wdata;
  logic [3:0]                   s_axi_wstrb;
  logic                         s_axi_bvalid;
  logic                         s_axi_bready;
  logic [1:0]                   s_axi_bresp;
  logic                         s_axi_arvalid;
  logic                         s_axi_arready;
  logic [7:0]                   s_axi_araddr;
  logic                         s_axi_rvalid;
  logic                         s_axi_rready;
  logic [31:0]                  s_axi_rdata;
  logic [1:0]                   s_axi_rresp;

  logic                         scan_en;
  logic [SCAN_CHAINS-1:0]       scan_in;
  logic [SCAN_CHAINS-1:0]       scan_out;

  // The AXI clock is the core clock divided by two, toggled in the same step
  // as the rising edge of clk so that both domains sample before either updates.
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      edge_count = edge_count + 1;
      if (!axi_clk) axi_edge_count = axi_edge_count + 1;
      axi_clk = ~axi_clk;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // DUT
  rename_unit dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .axi_clk                (axi_clk),
    .axi_rst_n              (axi_rst_n),
    .dec_valid              (dec_valid),
    .dec_ready              (dec_ready),
    .dec_slot_valid         (dec_slot_valid),
    .dec_src_valid          (dec_src_valid),
    .dec_src_reg            (dec_src_reg),
    .dec_dst_valid          (dec_dst_valid),
    .dec_dst_reg            (dec_dst_reg),
    .dec_zero_idiom         (dec_zero_idiom),
    .dec_move_idiom         (dec_move_idiom),
    .dec_checkpoint         (dec_checkpoint),
    .dispatch_valid         (dispatch_valid),
    .dispatch_ready         (dispatch_ready),
    .dispatch_squashed      (dispatch_squashed),
    .dispatch_slot_valid    (dispatch_slot_valid),
    .dispatch_src_tag       (dispatch_src_tag),
    .dispatch_src_zero      (dispatch_src_zero),
    .dispatch_dst_valid     (dispatch_dst_valid),
    .dispatch_dst_tag       (dispatch_dst_tag),
    .dispatch_old_tag       (dispatch_old_tag),
    .dispatch_zero_idiom    (dispatch_zero_idiom),
    .dispatch_move_idiom    (dispatch_move_idiom),
    .dispatch_checkpoint    (dispatch_checkpoint),
    .dispatch_checkpoint_id (dispatch_checkpoint_id),
    .retire_valid           (retire_valid),
    .retire_squash          (retire_squash),
    .retire_reg             (retire_reg),
    .retire_tag             (retire_tag),
    .retire_zero            (retire_zero),
    .retire_free_tag        (retire_free_tag),
    .retire_checkpoint      (retire_checkpoint),
    .flush_valid            (flush_valid),
    .flush_committed        (flush_committed),
    .flush_checkpoint       (flush_checkpoint),
    .s_axi_awvalid          (s_axi_awvalid),
    .s_axi_awready          (s_axi_awready),
    .s_axi_awaddr           (s_axi_awaddr),
    .s_axi_wvalid           (s_axi_wvalid),
    .s_axi_wready           (s_axi_wready),
    .s_axi_wdata            (s_axi_wdata),
    .s_axi_wstrb            (s_axi_wstrb),
    .s_axi_bvalid           (s_axi_bvalid),
    .s_axi_bready           (s_axi_bready),
    .s_axi_bresp            (s_axi_bresp),
    .s_axi_arvalid          (s_axi_arvalid),
    .s_axi_arready          (s_axi_arready),
    .s_axi_araddr           (s_axi_araddr),
    .s_axi_rvalid           (s_axi_rvalid),
    .s_axi_rready           (s_axi_rready),
    .s_axi_rdata            (s_axi_rdata),
    .s_axi_rresp            (s_axi_rresp),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );

  // ERRORS
  int    errors = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= MAX_ERRORS) $display("ERROR edge %0d: %s", edge_count, message);
  endfunction

  function automatic void note(string message);
    $display("note: %s", message);
  endfunction

  function automatic string reg_name(logic [REG_W-1:0] register);
    return $sformatf("%s%0d", register[REG_W-1] ? "v" : "x", register[REG_W-2:0]);
  endfunction

  // RANDOM
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // GROUP BUILDING
  function automatic logic [REG_W-1:0] random_register(int class_mode);
    logic [REG_W-1:0] register;
    register = REG_W'(random_below(REGS));
    if (class_mode == 0) register[REG_W-1] = 1'b0;
    if (class_mode == 1) register[REG_W-1] = 1'b1;
    return register;
  endfunction

  function automatic group_t with_slot(group_t g, int slot);
    g.slot_valid[slot] = 1'b1;
    return g;
  endfunction

  function automatic group_t with_source(group_t g, int slot, int source, logic [REG_W-1:0] register);
    g.slot_valid[slot] = 1'b1;
    g.src_valid[slot*SRCS+source] = 1'b1;
    g.src_reg[(slot*SRCS+source)*REG_W +: REG_W] = register;
    return g;
  endfunction

  function automatic group_t with_dest(group_t g, int slot, logic [REG_W-1:0] register, bit zero, bit move);
    g.slot_valid[slot] = 1'b1;
    g.dst_valid[slot] = 1'b1;
    g.dst_reg[slot*REG_W +: REG_W] = register;
    g.zero_idiom[slot] = zero;
    g.move_idiom[slot] = move;
    return g;
  endfunction

  // Invalid slots, sources and destinations carry random fields that the unit must ignore.
  function automatic group_t random_group(int density, int checkpoint_pct, int idiom_pct, int class_mode);
    group_t g;
    logic [REG_W-1:0] pool [4];
    bit use_pool;
    g = '0;
    use_pool = chance(30);
    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) pool[p] = random_register(class_mode);
    /* verilator unroll_disable */
    for (int i = 0; i < SLOTS; i++) begin
      g.slot_valid[i] = chance(density);
      g.dst_valid[i] = chance(80);
      g.dst_reg[i*REG_W +: REG_W] = use_pool ? pool[random_below(4)] : random_register(class_mode);
      g.zero_idiom[i] = chance(idiom_pct);
      g.move_idiom[i] = chance(idiom_pct);
      /* verilator unroll_disable */
      for (int s = 0; s < SRCS; s++) begin
        g.src_valid[i*SRCS+s] = chance(65);
        g.src_reg[(i*SRCS+s)*REG_W +: REG_W] = use_pool ? pool[random_below(4)] : random_register(class_mode);
      end
    end
    g.checkpoint = chance(checkpoint_pct);
    return g;
  endfunction

  function automatic group_t workload_group(int class_mode);
    group_t g;
    g = '0;
    /* verilator unroll_disable */
    for (int i = 0; i < SLOTS; i++) begin
      logic [REG_W-1:0] dest;
      dest = random_register(class_mode);
      g.slot_valid[i] = 1'b1;
      g.dst_valid[i] = chance(90);
      g.dst_reg[i*REG_W +: REG_W] = dest;
      g.zero_idiom[i] = chance(3);
      g.move_idiom[i] = chance(5);
      /* verilator unroll_disable */
      for (int s = 0; s < SRCS; s++) begin
        if (s < 2 || chance(40)) begin
          logic [REG_W-1:0] source;
          source = random_register(class_mode);
          if (class_mode == 2 && chance(80)) source[REG_W-1] = dest[REG_W-1];
          g.src_valid[i*SRCS+s] = 1'b1;
          g.src_reg[(i*SRCS+s)*REG_W +: REG_W] = source;
        end
      end
    end
    g.checkpoint = 1'b1;
    return g;
  endfunction

  function automatic group_t consume_group(int count_int, int count_vec);
    group_t g;
    g = '0;
    /* verilator unroll_disable */
    for (int i = 0; i < count_int; i++)
      g = with_dest(g, i, random_register(0), 1'b0, 1'b0);
    /* verilator unroll_disable */
    for (int i = 0; i < count_vec; i++)
      g = with_dest(g, count_int + i, random_register(1), 1'b0, 1'b0);
    return g;
  endfunction

  // Three groups of thirty sources read every architectural register.
  function automatic group_t probe_group(int part);
    group_t g;
    g = '0;
    /* verilator unroll_disable */
    for (int i = 0; i < SLOTS; i++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < SRCS; s++)
        g = with_source(g, i, s, REG_W'((part * SRC_PORTS + i * SRCS + s) % REGS));
    end
    return g;
  endfunction

  // MODEL STATE
  logic [ENTRY_W-1:0] spec_map [REGS];
  logic [ENTRY_W-1:0] committed_map [REGS];
  logic [ENTRY_W-1:0] checkpoint_map [NUM_CHECKPOINTS][REGS];
  logic [TILES-1:0]   checkpoint_gated [NUM_CHECKPOINTS];   // tiles whose root was closed at the row's last capture
  logic [TILES-1:0]   flush_target_gated = '0;
  logic [ENTRY_W-1:0] last_source_entry = '0;     // slot 0 source 0 of the last right-path group dispatched
  int                 flush_target_id = -1;
  bit                 tag_owned [CLASSES][NUM_TAGS];
  int                 tag_free_edge [CLASSES][NUM_TAGS];
  int                 owned_count [CLASSES];

  pending_t expect_q [$];
  handle_t  live_q [$];
  int       epoch_base [int];
  int       epoch = 0;
  int       epoch_next = 0;
  int       group_sequence = 0;
  int       last_dispatch_edge = -100;
  int       last_accept_edge = -100;
  int       accepted_groups = 0;
  int       dispatched_groups = 0;
  int       squashed_groups = 0;
  int       dropped_groups = 0;
  int       exact_latency_groups = 0;
  int       flushes_seen = 0;
  int       stall_cycles = 0;
  int       checkpoint_stalls = 0;       // stalled cycles whose checkpoint term failed by the rule
  int       ready_required = 0;
  int       max_live = 0;
  int       accept_log [$];

  // CONTROL and CHECKPOINT_LIMIT as seen by the core, by edge
  logic [1:0] control_model = 2'b11;
  logic [4:0] limit_model = 5'(NUM_CHECKPOINTS);
  logic [3:0] control_history [HISTORY];
  int         limit_history [HISTORY];
  int         live_history [HISTORY];
  bit         ready_history [HISTORY];
  int         held_history [HISTORY];
  int         claim_history [HISTORY];    // groups past decode, less the one taken in the cycle
  bit         flush_history [HISTORY];
  bit         tags_history [HISTORY];     // every column known to hold three tags at the cycle start
  logic [1:0] control_before_reset = 2'b11;
  int         limit_before_reset = NUM_CHECKPOINTS;
  int         axi_uncertain_until = -100;

  // held dispatch payload
  bit   held_valid = 1'b0;
  logic held_squashed;
  logic [SLOTS + SRC_PORTS*TAG_W + SRC_PORTS + SLOTS + 2*SLOTS*TAG_W + 2*SLOTS + 1 + CKPT_W - 1:0] held_payload;

  // RESET PINS
  int core_fall_edge = 0;
  int core_rise_edge = -1000;
  int axi_fall_edge = 0;
  int axi_rise_edge = -1000;
  int copy_fall_edge = 3;
  int copy_rise_edge = -1000;
  bit garbage_in_reset = 1'b0;
  bit prev_axi_blocked = 1'b1;
  int core_resets_seen = 0;

  function automatic int next_axi_edge_after(int clk_edge);
    // axi_clk rises with the odd edges of clk
    return (clk_edge % 2 == 0) ? clk_edge + 1 : clk_edge + 2;
  endfunction

  function automatic bit core_pin_low();
    return core_fall_edge > core_rise_edge;
  endfunction

  function automatic bit core_in_reset(int at_edge);
    if (at_edge < core_fall_edge + 4) return 1'b0;
    return core_pin_low() || at_edge <= core_rise_edge + 2;
  endfunction

  function automatic bit axi_in_reset(int at_axi_edge);
    if (at_axi_edge < axi_fall_edge + 3) return 1'b0;
    return axi_fall_edge > axi_rise_edge || at_axi_edge <= axi_rise_edge + 2;
  endfunction

  function automatic bit copy_in_reset(int at_edge);
    if (at_edge <= copy_fall_edge) return 1'b0;
    return core_pin_low() || at_edge <= copy_rise_edge;
  endfunction

  // DECODER
  int     dec_source = SOURCE_NONE;
  int     generator_kind = GEN_RANDOM;
  int     gen_density = 70;
  int     gen_checkpoint_pct = 30;
  int     gen_idiom_pct = 10;
  int     gen_class_mode = 2;
  int     dec_gap_pct = 0;
  int     consume_level = 65;
  int     consume_class = 2;
  group_t directed_q [$];
  group_t dec_group = '0;
  bit     dec_present = 1'b0;
  int     dec_withdrawn = 0;

  // BACK END
  rob_t   rob_q [$];
  logic [REG_W+TAG_W-1:0] squash_q [$];
  int     pending_release = 0;
  int     be_ready_mode = READY_ALWAYS;
  int     be_low_pct = 10;
  int     be_low_left = 0;
  bit     be_retire_on = 1'b1;
  bit     be_squash_on = 1'b1;
  bit     be_release_on = 1'b1;
  int     be_delay_min = 2;
  int     be_delay_max = 2;
  int     be_width = SLOTS;
  int     be_zero_free_pct = 0;
  int     flush_request = FLUSH_NONE;
  bit     flush_force_commit = 1'b0;
  bit     flush_force_release = 1'b0;
  bit     flush_back_to_back = 1'b0;
  bit     flush_youngest = 1'b0;
  bit     flush_oldest = 1'b0;
  bit     release_extra = 1'b0;              // one release with no checkpoint live
  int     release_pct = 0;                   // releases at random, whatever is live
  int     release_cycles [$];                // cycles with a directed release
  int     present_release [$];               // offsets from the cycle the next directed group first shows
  int     flush_release [$];                 // offsets from the next flush cycle
  int     present_edge = -1;
  bit     present_after_flush = 1'b0;        // directed groups start in the cycle after the next flush
  int     flush_done = 0;
  int     last_flush_edge = -100;
  int     last_flush_live = 0;               // live checkpoints before the last restore

  // AXI MASTER
  axi_command_t  axi_write_q [$];
  axi_command_t  axi_read_q [$];
  axi_response_t write_expect_q [$];
  axi_response_t read_expect_q [$];
  axi_command_t  write_current;
  axi_command_t  read_current;
  bit            write_active = 1'b0;
  bit            read_active = 1'b0;
  int            write_split_left = 0;
  int            axi_dropped = 0;
  int            axi_first_accepts = 0;
  bit            write_seen = 1'b0;
  bit            read_seen = 1'b0;
  logic [1:0]    write_held_resp;
  logic [1:0]    read_held_resp;
  logic [31:0]   read_held_data;
  int            axi_id = 0;
  bit            axi_done [int];
  logic [31:0]   axi_data [int];
  logic [1:0]    axi_resp [int];
  int            axi_accept_edge [int];
  bit            write_could_rise = 1'b0;
  int            read_delay_left = 0;

  // MODEL RESET
  function automatic void reset_maps();
    for (int r = 0; r < REGS; r++) begin
      spec_map[r] = {1'b1, TAG_W'(0)};
      committed_map[r] = {1'b1, TAG_W'(0)};
    end
    for (int c = 0; c < CLASSES; c++) begin
      owned_count[c] = 0;
      for (int t = 0; t < NUM_TAGS; t++) begin
        tag_owned[c][t] = 1'b0;
        tag_free_edge[c][t] = -100;
      end
    end
  endfunction

  function automatic void start_epoch(int base);
    epoch = epoch + 1;
    epoch_next = 0;
    epoch_base[epoch] = base;
  endfunction

  function automatic void core_model_reset();
    reset_maps();
    expect_q.delete();
    live_q.delete();
    rob_q.delete();
    squash_q.delete();
    pending_release = 0;
    start_epoch(-1);
    last_dispatch_edge = -100;
    held_valid = 1'b0;
    stall_cycles = 0;
    flush_request = FLUSH_NONE;
  endfunction

  function automatic int checkpoint_id_of(handle_t handle);
    if (!epoch_base.exists(handle.epoch) || epoch_base[handle.epoch] < 0) return -1;
    return (epoch_base[handle.epoch] + handle.index) % NUM_CHECKPOINTS;
  endfunction

  function automatic int live_position(int id);
    for (int p = 0; p < live_q.size(); p++)
      if (checkpoint_id_of(live_q[p]) == id) return p;
    return -1;
  endfunction

  function automatic bit live_all_known();
    foreach (live_q[p])
      if (checkpoint_id_of(live_q[p]) < 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int history_index(int at_edge);
    return ((at_edge % HISTORY) + HISTORY) % HISTORY;
  endfunction

  function automatic int limit_window_max(int from_edge, int to_edge);
    int value = 1;
    for (int e = from_edge; e <= to_edge; e++)
      if (limit_history[history_index(e)] > value) value = limit_history[history_index(e)];
    return value;
  endfunction

  function automatic int free_model(int tag_class);
    return NUM_TAGS - 1 - owned_count[tag_class];
  endfunction

  // Destinations of accepted groups that have not been dispatched yet.
  function automatic int in_flight_dests(int tag_class);
    int count = 0;
    foreach (expect_q[q])
      for (int i = 0; i < SLOTS; i++)
        if (expect_q[q].group.slot_valid[i] && expect_q[q].group.dst_valid[i]
            && expect_q[q].group.dst_reg[i*REG_W + REG_W - 1] == tag_class[0])
          count++;
    if (dec_present)
      for (int i = 0; i < SLOTS; i++)
        if (dec_group.slot_valid[i] && dec_group.dst_valid[i]
            && dec_group.dst_reg[i*REG_W + REG_W - 1] == tag_class[0])
          count++;
    return count;
  endfunction

  // DISPATCH CHECK
  function automatic void take_tag(int tag_class, logic [TAG_W-1:0] tag, pending_t p, int slot);
    if (tag == 0) begin
      fail($sformatf("group %0d slot %0d: new tag 0 without a zero idiom", p.number, slot));
      return;
    end
    if (tag_owned[tag_class][tag]) begin
      fail($sformatf("group %0d slot %0d: new tag %0d of class %0d is mapped or in flight (given out twice)",
                     p.number, slot, tag, tag_class));
      return;
    end
    if (p.accept_edge < tag_free_edge[tag_class][tag] + 2)
      fail($sformatf("group %0d slot %0d: tag %0d of class %0d freed in cycle %0d is given out again in cycle %0d",
                     p.number, slot, tag, tag_class, tag_free_edge[tag_class][tag] - 1, p.accept_edge));
    tag_owned[tag_class][tag] = 1'b1;
    owned_count[tag_class]++;
  endfunction

  function automatic void check_group(pending_t p, int at_edge);
    group_t g;
    logic [ENTRY_W-1:0] map_work [REGS];
    int zero_seen;
    int move_seen;
    bit agree;
    bit found;
    logic [1:0] enables;
    logic [SLOTS-1:0] zero_taken;
    int id;
    string kind;
    g = p.group;
    kind = p.squashed ? "squashed group" : "group";
    for (int r = 0; r < REGS; r++) map_work[r] = spec_map[r];

    if (dispatch_squashed !== p.squashed)
      fail($sformatf("group %0d (accepted at edge %0d): dispatch_squashed %0b, expected %0b",
                     p.number, p.accept_edge, dispatch_squashed, p.squashed));
    if (dispatch_slot_valid !== g.slot_valid)
      fail($sformatf("%s %0d: slot_valid %b, expected %b", kind, p.number, dispatch_slot_valid, g.slot_valid));
    if (dispatch_dst_valid !== (g.slot_valid & g.dst_valid))
      fail($sformatf("%s %0d: dst_valid %b, expected %b", kind, p.number, dispatch_dst_valid,
                     g.slot_valid & g.dst_valid));

    // idiom enables, sampled once for the group
    zero_seen = -1;
    move_seen = -1;
    agree = 1'b1;
    for (int i = 0; i < SLOTS; i++)
      if (g.slot_valid[i] && g.dst_valid[i] && g.zero_idiom[i]) begin
        if (zero_seen < 0) zero_seen = dispatch_zero_idiom[i];
        else if (zero_seen != int'(dispatch_zero_idiom[i])) agree = 1'b0;
      end
    for (int i = 0; i < SLOTS; i++)
      if (g.slot_valid[i] && g.dst_valid[i] && g.move_idiom[i] && !(g.zero_idiom[i] && zero_seen == 1)) begin
        if (move_seen < 0) move_seen = dispatch_move_idiom[i];
        else if (move_seen != int'(dispatch_move_idiom[i])) agree = 1'b0;
      end
    if (!agree)
      fail($sformatf("%s %0d: idiom marks of one group disagree (zero %b move %b)", kind, p.number,
                     dispatch_zero_idiom, dispatch_move_idiom));
    found = 1'b0;
    enables = 2'b00;
    for (int v = 0; v < 4; v++) begin
      logic [1:0] value;
      value = 2'(v);
      if (!found && p.control_allowed[v] && (zero_seen < 0 || int'(value[0]) == zero_seen)
          && (move_seen < 0 || int'(value[1]) == move_seen)) begin
        found = 1'b1;
        enables = value;
      end
    end
    if (!found) begin
      fail($sformatf("%s %0d: idiom marks (zero %0d move %0d) match no CONTROL value in force (mask %b)",
                     kind, p.number, zero_seen, move_seen, p.control_allowed));
      if (zero_seen >= 0) enables[0] = zero_seen[0];
      if (move_seen >= 0) enables[1] = move_seen[0];
    end

    for (int i = 0; i < SLOTS; i++) begin
      bit slot = g.slot_valid[i];
      bit dest = slot && g.dst_valid[i];
      logic [REG_W-1:0] dreg;
      logic [TAG_W-1:0] seen_dst;
      logic [TAG_W-1:0] seen_old;
      bit zero_idiom;
      bit move_idiom;
      dreg = g.dst_reg[i*REG_W +: REG_W];
      seen_dst = dispatch_dst_tag[i*TAG_W +: TAG_W];
      seen_old = dispatch_old_tag[i*TAG_W +: TAG_W];

      for (int s = 0; s < SRCS; s++) begin
        int k = i*SRCS + s;
        bit used = slot && g.src_valid[k];
        logic [REG_W-1:0] sreg;
        logic [ENTRY_W-1:0] expected;
        logic [TAG_W-1:0] seen_tag;
        sreg = g.src_reg[k*REG_W +: REG_W];
        expected = used ? map_work[sreg] : '0;
        seen_tag = dispatch_src_tag[k*TAG_W +: TAG_W];
        if (!p.squashed && (seen_tag !== expected[TAG_W-1:0] || dispatch_src_zero[k] !== expected[TAG_W]))
          fail($sformatf("group %0d slot %0d source %0d (%s): tag %0d zero %0b, expected tag %0d zero %0b",
                         p.number, i, s, used ? reg_name(sreg) : "unused",
                         seen_tag, dispatch_src_zero[k], expected[TAG_W-1:0], expected[TAG_W]));
      end

      zero_idiom = dest && g.zero_idiom[i] && enables[0];
      move_idiom = dest && g.move_idiom[i] && enables[1] && !zero_idiom;
      zero_taken[i] = zero_idiom;
      if (dispatch_zero_idiom[i] !== zero_idiom || dispatch_move_idiom[i] !== move_idiom)
        fail($sformatf("%s %0d slot %0d: zero/move marks %0b/%0b, expected %0b/%0b", kind, p.number, i,
                       dispatch_zero_idiom[i], dispatch_move_idiom[i], zero_idiom, move_idiom));

      if (!dest) begin
        if (seen_dst !== 0 || seen_old !== 0)
          fail($sformatf("%s %0d slot %0d: no destination but dst_tag %0d old_tag %0d", kind, p.number, i,
                         seen_dst, seen_old));
        continue;
      end
      if (!p.squashed && seen_old !== map_work[dreg][TAG_W-1:0])
        fail($sformatf("group %0d slot %0d (%s): old tag %0d, expected %0d", p.number, i, reg_name(dreg),
                       seen_old, map_work[dreg][TAG_W-1:0]));
      if (zero_idiom) begin
        if (seen_dst !== 0)
          fail($sformatf("%s %0d slot %0d (%s): zero idiom with tag %0d", kind, p.number, i, reg_name(dreg),
                         seen_dst));
        map_work[dreg] = {1'b1, TAG_W'(0)};
      end else begin
        take_tag(int'(dreg[REG_W-1]), seen_dst, p, i);
        map_work[dreg] = {1'b0, seen_dst};
      end
    end

    // checkpoint
    id = -1;
    if (dispatch_checkpoint !== g.checkpoint)
      fail($sformatf("%s %0d: dispatch_checkpoint %0b, expected %0b", kind, p.number, dispatch_checkpoint,
                     g.checkpoint));
    if (g.checkpoint && p.allocated) begin
      handle_t handle;
      handle.epoch = p.epoch;
      handle.index = p.epoch_index;
      if (dispatch_checkpoint_id >= NUM_CHECKPOINTS)
        fail($sformatf("%s %0d: checkpoint ID %0d out of range", kind, p.number, dispatch_checkpoint_id));
      else if (!epoch_base.exists(p.epoch) || epoch_base[p.epoch] < 0)
        epoch_base[p.epoch] = (int'(dispatch_checkpoint_id) - (p.epoch_index % NUM_CHECKPOINTS)
                               + NUM_CHECKPOINTS) % NUM_CHECKPOINTS;
      id = checkpoint_id_of(handle);
      if (id >= 0 && dispatch_checkpoint_id !== CKPT_W'(id))
        fail($sformatf("%s %0d: checkpoint ID %0d, expected %0d", kind, p.number, dispatch_checkpoint_id, id));
    end else if (dispatch_checkpoint_id !== 0) begin
      fail($sformatf("%s %0d: checkpoint ID %0d without a checkpoint", kind, p.number, dispatch_checkpoint_id));
    end

    // model and back end
    if (p.squashed) begin
      squashed_groups++;
      for (int i = 0; i < SLOTS; i++)
        if (g.slot_valid[i] && g.dst_valid[i] && (!zero_taken[i] || chance(50)))
          squash_q.push_back({g.dst_reg[i*REG_W +: REG_W], dispatch_dst_tag[i*TAG_W +: TAG_W]});
    end else begin
      int delay;
      rob_t entry;
      for (int r = 0; r < REGS; r++) spec_map[r] = map_work[r];
      last_source_entry = {dispatch_src_zero[0], dispatch_src_tag[TAG_W-1:0]};
      if (g.checkpoint && id >= 0) begin
        for (int r = 0; r < REGS; r++) checkpoint_map[id][r] = map_work[r];
        note_capture(id, p.accept_edge);
      end
      delay = be_delay_min + random_below(be_delay_max - be_delay_min + 1);
      for (int i = 0; i < SLOTS; i++)
        if (g.slot_valid[i] && g.dst_valid[i]) begin
          entry = '0;
          entry.register = g.dst_reg[i*REG_W +: REG_W];
          entry.new_tag = dispatch_dst_tag[i*TAG_W +: TAG_W];
          entry.old_tag = dispatch_old_tag[i*TAG_W +: TAG_W];
          entry.entry = {zero_taken[i], dispatch_dst_tag[i*TAG_W +: TAG_W]};
          entry.number = p.number;
          entry.ready_edge = at_edge + delay;
          rob_q.push_back(entry);
        end
      entry = '0;
      entry.marker = 1'b1;
      entry.checkpoint = g.checkpoint;
      entry.checkpoint_id = dispatch_checkpoint_id;
      entry.number = p.number;
      entry.ready_edge = at_edge + delay;
      rob_q.push_back(entry);
    end
  endfunction

  function automatic void dispatch_head(int at_edge);
    pending_t p;
    if (expect_q.size() == 0) begin
      fail("dispatch transfer with no group outstanding");
      return;
    end
    p = expect_q.pop_front();
    if (at_edge < p.accept_edge + 4)
      fail($sformatf("group %0d dispatched %0d cycles after decode, before the fourth cycle", p.number,
                     at_edge - p.accept_edge));
    if (at_edge == p.accept_edge + 4 && last_dispatch_edge <= p.accept_edge + 3)
      exact_latency_groups++;
    check_group(p, at_edge);
    dispatched_groups++;
    last_dispatch_edge = at_edge;
  endfunction

  // With dispatch_ready high, the head group must leave four cycles after its
  // decode when the queue ahead of it is empty, else the cycle after the group ahead.
  function automatic void check_dispatch_deadline(int at_edge, bit transferred);
    int deadline;
    if (transferred || expect_q.size() == 0 || !dispatch_ready) return;
    deadline = expect_q[0].accept_edge + 4;
    if (last_dispatch_edge + 1 > deadline) deadline = last_dispatch_edge + 1;
    if (at_edge >= deadline)
      fail($sformatf("group %0d (accepted at edge %0d) not dispatched by edge %0d with dispatch_ready high",
                     expect_q[0].number, expect_q[0].accept_edge, at_edge));
  endfunction

  function automatic void check_payload_stable();
    logic [$bits(held_payload)-1:0] payload;
    payload = {dispatch_slot_valid, dispatch_src_tag, dispatch_src_zero, dispatch_dst_valid, dispatch_dst_tag,
               dispatch_old_tag, dispatch_zero_idiom, dispatch_move_idiom, dispatch_checkpoint,
               dispatch_checkpoint_id};
    if (held_valid) begin
      if (!dispatch_valid) fail("dispatch_valid fell while the group waited for dispatch_ready");
      else if (payload !== held_payload) fail("dispatch payload changed while the group waited for dispatch_ready");
      else if (held_squashed && !dispatch_squashed) fail("dispatch_squashed fell while the group waited");
    end
    held_valid = dispatch_valid && !dispatch_ready;
    held_payload = payload;
    held_squashed = dispatch_squashed;
  endfunction

  // RETIRE AND FLUSH MODEL
  function automatic void apply_retire(int at_edge);
    for (int i = 0; i < SLOTS; i++) begin
      logic [REG_W-1:0] register;
      logic [TAG_W-1:0] free_tag;
      int tag_class;
      if (!retire_valid[i]) continue;
      register = retire_reg[i*REG_W +: REG_W];
      free_tag = retire_free_tag[i*TAG_W +: TAG_W];
      tag_class = int'(register[REG_W-1]);
      if (!retire_squash[i]) committed_map[register] = {retire_zero[i], retire_tag[i*TAG_W +: TAG_W]};
      if (free_tag != 0) begin
        if (!tag_owned[tag_class][free_tag]) begin
          fail($sformatf("bench: back end freed tag %0d of class %0d that it does not hold", free_tag, tag_class));
        end else begin
          tag_owned[tag_class][free_tag] = 1'b0;
          owned_count[tag_class]--;
          tag_free_edge[tag_class][free_tag] = at_edge;
        end
      end
    end
    if (retire_checkpoint && live_q.size() > 0) void'(live_q.pop_front());
  endfunction

  function automatic void apply_flush(int at_edge);
    int position;
    int target_sequence;
    bit live;
    last_flush_live = live_q.size();
    position = -1;
    if (!flush_committed && flush_checkpoint < NUM_CHECKPOINTS) position = live_position(int'(flush_checkpoint));
    live = position >= 0;
    if (live) begin
      while (live_q.size() > position + 1) void'(live_q.pop_back());
      for (int r = 0; r < REGS; r++) spec_map[r] = checkpoint_map[flush_checkpoint][r];
      flush_target_gated = checkpoint_gated[flush_checkpoint];
      flush_target_id = int'(flush_checkpoint);
      start_epoch((int'(flush_checkpoint) + 1) % NUM_CHECKPOINTS);
    end else begin
      live_q.delete();
      for (int r = 0; r < REGS; r++) spec_map[r] = committed_map[r];
      start_epoch(-1);
    end
    foreach (expect_q[q]) expect_q[q].squashed = 1'b1;

    // the back end squashes what the flush made wrong-path
    target_sequence = -1;
    if (live)
      foreach (rob_q[q])
        if (rob_q[q].marker && rob_q[q].checkpoint && rob_q[q].checkpoint_id == flush_checkpoint)
          target_sequence = rob_q[q].number;
    while (rob_q.size() > 0 && rob_q[rob_q.size()-1].number > target_sequence) begin
      rob_t entry;
      entry = rob_q.pop_back();
      if (!entry.marker) squash_q.push_back({entry.register, entry.new_tag});
    end
    if (!live) pending_release = 0;
    flushes_seen++;
    last_flush_edge = at_edge;
  endfunction

  // TAG AND LIMIT TERMS
  // The ready queue columns cannot be seen from the ports, so the tag term
  // is taken as met only TAG_SETTLE cycles after the last group that took a
  // tag in stage A and after the core reset, with TAG_SETTLE_FREE tags of
  // each class free by the model. Less the queue (40) and its refills (40),
  // that leaves 96 tags in the free vector, so at least three banks hold
  // tags and every column is full again within two turns of the start bank.
  localparam int TAG_SETTLE = 48;
  localparam int TAG_SETTLE_FREE = 176;

  int last_tag_edge [CLASSES] = '{-1000, -1000};

  function automatic bit tags_settled_at(int at_edge);
    if (core_pin_low() || at_edge <= core_rise_edge + TAG_SETTLE) return 1'b0;
    for (int c = 0; c < CLASSES; c++)
      if (at_edge - last_tag_edge[c] <= TAG_SETTLE || free_model(c) - in_flight_dests(c) < TAG_SETTLE_FREE)
        return 1'b0;
    return 1'b1;
  endfunction

  // The limit is certain when it held still around the cycle and no AXI reset was near.
  function automatic bit limit_settled_at(int at_edge);
    if (at_edge <= axi_uncertain_until + 6 || axi_fall_edge > axi_rise_edge) return 1'b0;
    for (int e = at_edge - 8; e < at_edge; e++)
      if (limit_history[history_index(e)] != limit_history[history_index(at_edge)]) return 1'b0;
    return 1'b1;
  endfunction

  // CORE CYCLE
  function automatic void core_cycle(int at_edge);
    bit transferred;
    bit accepted;
    bit tags_settled;
    transferred = dispatch_valid && dispatch_ready;
    tags_settled = tags_settled_at(at_edge);

    // outputs are judged only once the power-up reset has acted
    if (at_edge <= 3) begin
      held_valid = 1'b0;
    end else if (core_in_reset(at_edge)) begin
      if (dec_ready) fail("dec_ready high while the core reset is active");
      if (dispatch_valid) fail("dispatch_valid high while the core reset is active");
      held_valid = 1'b0;
    end else begin
      if (flush_valid && dispatch_ready) fail("bench: dispatch_ready high in a flush cycle");
      check_payload_stable();
      if (transferred) dispatch_head(at_edge);
      check_dispatch_deadline(at_edge, transferred);
      apply_retire(at_edge);

      // stage A of the group in the D register
      if (expect_q.size() > 0 && expect_q[expect_q.size()-1].accept_edge == at_edge - 1) begin
        pending_t p;
        p = expect_q[expect_q.size()-1];
        for (int i = 0; i < SLOTS; i++)
          if (p.group.slot_valid[i] && p.group.dst_valid[i]) last_tag_edge[p.group.dst_reg[i*REG_W + REG_W - 1]] = at_edge;
        if (flush_valid) begin
          void'(expect_q.pop_back());
          dropped_groups++;
        end else begin
          p.control_allowed = control_history[history_index(at_edge-3)] | control_history[history_index(at_edge-2)]
                              | control_history[history_index(at_edge-1)];
          if (p.group.checkpoint) begin
            handle_t handle;
            int limit;
            handle.epoch = epoch;
            handle.index = epoch_next;
            epoch_next++;
            live_q.push_back(handle);
            p.allocated = 1'b1;
            p.epoch = handle.epoch;
            p.epoch_index = handle.index;
            limit = limit_window_max(at_edge - 5, at_edge - 1);
            if (live_q.size() > limit)
              fail($sformatf("group %0d takes a checkpoint with %0d live, above the limit %0d", p.number,
                             live_q.size(), limit));
          end
          expect_q[expect_q.size()-1] = p;
        end
      end

      if (flush_valid) apply_flush(at_edge);

      // decode transfer
      accepted = dec_valid && dec_ready && !flush_valid;
      if (accepted) begin
        pending_t p;
        accept_log.push_back(at_edge);
        if (accept_log.size() > 64) void'(accept_log.pop_front());
        p = '0;
        p.group = dec_group;
        p.number = group_sequence++;
        p.accept_edge = at_edge;
        expect_q.push_back(p);
        accepted_groups++;
        last_accept_edge = at_edge;
      end
      if (dec_valid && !dec_ready) stall_cycles++;

      // dec_ready was decided in the cycle before from the state at its end.
      // The group on the port in that cycle is reserved a checkpoint only if
      // dec_ready was high then.
      if (dec_ready && at_edge > core_rise_edge + 4) begin
        int live = live_history[history_index(at_edge - 1)];
        int limit = limit_history[history_index(at_edge - 3)];
        int held = held_history[history_index(at_edge - 1)];
        int reserve = ready_history[history_index(at_edge - 1)] ? 2 : 1;
        if (live + reserve > limit)
          fail($sformatf("dec_ready high after a cycle that ended with %0d live checkpoints and %0d reserved, limit %0d",
                         live, reserve, limit));
        if (held + 1 > QUEUE_DEPTH)
          fail($sformatf("dec_ready high after a cycle that ended with %0d groups past decode, queue depth %0d", held,
                         QUEUE_DEPTH));
      end

      // dec_ready must also be high after every cycle in which each term held.
      // Cycles are skipped where the bench cannot be sure of a term: the tag
      // term outside settled stretches, the limit near a change or an AXI
      // reset, and the queue term in the flush cycle and the two after it,
      // while the group dropped from D may still be counted.
      if (at_edge > core_rise_edge + 4 && !core_pin_low()) begin
        int  decided = at_edge - 1;
        int  live = live_history[history_index(decided)];
        int  limit = limit_history[history_index(decided - 2)];
        int  reserve = ready_history[history_index(decided)] ? 2 : 1;
        int  claim = claim_history[history_index(decided)];
        bit  checkpoint_term;
        checkpoint_term = live + reserve <= limit;
        if (dec_valid && !checkpoint_term) checkpoint_stalls++;
        if (tags_history[history_index(decided)] && limit_settled_at(decided) && !flush_history[history_index(decided)]
            && !flush_history[history_index(decided - 1)] && !flush_history[history_index(decided - 2)]
            && checkpoint_term && claim + 2 <= QUEUE_DEPTH) begin
          ready_required++;
          if (!dec_ready)
            fail($sformatf("dec_ready low after a cycle that ended with %0d live checkpoints and %0d reserved, limit %0d, %0d groups past decode and tags plentiful",
                           live, reserve, limit, claim));
        end
      end
    end

    if (at_edge == core_fall_edge + 3) begin
      core_model_reset();
      core_resets_seen++;
    end
    if (live_q.size() > max_live) max_live = live_q.size();
    live_history[history_index(at_edge)] = live_q.size();
    ready_history[history_index(at_edge)] = dec_ready;
    held_history[history_index(at_edge)] = expect_q.size();
    claim_history[history_index(at_edge)] = expect_q.size() - int'(accepted);
    flush_history[history_index(at_edge)] = flush_valid;
    tags_history[history_index(at_edge)] = tags_settled;
  endfunction

  // DECODER DRIVE
  function automatic group_t next_generated();
    case (generator_kind)
      GEN_WORKLOAD: return workload_group(2);
      GEN_INTONLY: return workload_group(0);
      GEN_CONSUME: begin
        int left [CLASSES];
        int want [CLASSES];
        for (int c = 0; c < CLASSES; c++) left[c] = free_model(c) - in_flight_dests(c);
        for (int c = 0; c < CLASSES; c++)
          if (consume_class != 2 && consume_class != c) want[c] = 0;
          else if (consume_class == 2 && left[1-c] > consume_level && left[c] <= consume_level) want[c] = 0;
          else if (left[c] <= consume_level) want[c] = 1;
          else want[c] = (left[c] - consume_level > 10 - 5 * (consume_class / 2)) ? 10 - 5 * (consume_class / 2)
                         : left[c] - consume_level;
        return consume_group(want[0], want[1]);
      end
      default: return random_group(gen_density, gen_checkpoint_pct, gen_idiom_pct, gen_class_mode);
    endcase
  endfunction

  // Near the end of the tags, single-tag groups are spaced out so that the
  // ready queue is refilled from the banks between them, which makes the stall
  // point depend on the free count alone.
  function automatic bit consume_wait(int at_edge);
    if (generator_kind != GEN_CONSUME || at_edge - last_accept_edge >= 6) return 1'b0;
    /* verilator unroll_disable */
    for (int c = 0; c < CLASSES; c++)
      if ((consume_class == 2 || consume_class == c) && free_model(c) - in_flight_dests(c) > consume_level) return 1'b0;
    return 1'b1;
  endfunction

  task automatic decoder_drive(int at_edge);
    bit accepted;
    accepted = dec_present && dec_ready && !flush_valid && !core_in_reset(at_edge);
    if (accepted) dec_present = 1'b0;
    if (dec_present && flush_valid) begin
      dec_present = 1'b0;
      dec_withdrawn++;
    end
    if (present_after_flush && flush_valid && !core_in_reset(at_edge)) begin
      dec_source = SOURCE_DIRECTED;
      present_after_flush = 1'b0;
    end
    if (!dec_present) begin
      if (dec_source == SOURCE_DIRECTED && directed_q.size() > 0) begin
        dec_group = directed_q.pop_front();
        dec_present = 1'b1;
        if (present_release.size() > 0) begin
          present_edge = at_edge + 1;
          foreach (present_release[k]) release_cycles.push_back(present_edge + present_release[k]);
          present_release.delete();
        end
      end else if (dec_source == SOURCE_GENERATOR && !chance(dec_gap_pct) && !consume_wait(at_edge)) begin
        dec_group = next_generated();
        dec_present = 1'b1;
      end
    end
    dec_valid <= dec_present;
    dec_slot_valid <= dec_group.slot_valid;
    dec_src_valid <= dec_group.src_valid;
    dec_src_reg <= dec_group.src_reg;
    dec_dst_valid <= dec_group.dst_valid;
    dec_dst_reg <= dec_group.dst_reg;
    dec_zero_idiom <= dec_group.zero_idiom;
    dec_move_idiom <= dec_group.move_idiom;
    dec_checkpoint <= dec_group.checkpoint;
  endtask

  // BACK END DRIVE
  logic [SLOTS-1:0]       next_retire_valid;
  logic [SLOTS-1:0]       next_retire_squash;
  logic [SLOTS*REG_W-1:0] next_retire_reg;
  logic [SLOTS*TAG_W-1:0] next_retire_tag;
  logic [SLOTS-1:0]       next_retire_zero;
  logic [SLOTS*TAG_W-1:0] next_retire_free;

  function automatic void put_slot(int slot, bit squash, logic [REG_W-1:0] register, logic [ENTRY_W-1:0] entry,
                                   logic [TAG_W-1:0] free_tag);
    next_retire_valid[slot] = 1'b1;
    next_retire_squash[slot] = squash;
    next_retire_reg[slot*REG_W +: REG_W] = register;
    next_retire_tag[slot*TAG_W +: TAG_W] = squash ? TAG_W'(random32()) : entry[TAG_W-1:0];
    next_retire_zero[slot] = squash ? random32() % 2 : entry[TAG_W];
    next_retire_free[slot*TAG_W +: TAG_W] = free_tag;
  endfunction

  function automatic int choose_flush_target();
    int candidates [$];
    foreach (rob_q[q])
      if (rob_q[q].marker && rob_q[q].checkpoint && live_position(int'(rob_q[q].checkpoint_id)) >= 0)
        candidates.push_back(q);
    if (candidates.size() == 0) return -1;
    if (flush_youngest) return candidates[candidates.size()-1];
    if (flush_oldest) return candidates[0];
    return candidates[random_below(candidates.size())];
  endfunction

  task automatic back_end_drive(int at_edge);
    bit flush;
    bit release_now;
    bit ready;
    int used;
    int kind;
    int target_sequence;
    logic [CKPT_W-1:0] target_id;
    bit commit_on;
    bit garbage;

    next_retire_valid = '0;
    next_retire_squash = '0;
    next_retire_reg = '0;
    next_retire_tag = '0;
    next_retire_zero = '0;
    next_retire_free = '0;
    flush = 1'b0;
    release_now = 1'b0;
    kind = FLUSH_NONE;
    target_sequence = 1 << 30;
    target_id = '0;

    garbage = garbage_in_reset && core_in_reset(at_edge + 1) && core_in_reset(at_edge);
    if (garbage) begin
      for (int i = 0; i < SLOTS; i++)
        if (chance(50))
          put_slot(i, chance(50), REG_W'(random32()), ENTRY_W'(random32()), TAG_W'(random32()));
      flush = chance(30);
      retire_valid <= next_retire_valid;
      retire_squash <= next_retire_squash;
      retire_reg <= next_retire_reg;
      retire_tag <= next_retire_tag;
      retire_zero <= next_retire_zero;
      retire_free_tag <= next_retire_free;
      retire_checkpoint <= chance(50);
      flush_valid <= flush;
      flush_committed <= chance(50);
      flush_checkpoint <= CKPT_W'(random32());
      dispatch_ready <= chance(50) && !flush;
      return;
    end

    // flush choice
    if (flush_request != FLUSH_NONE && !core_pin_low() && !core_in_reset(at_edge + 1)) begin
      flush = 1'b1;
      kind = flush_request;
      if (kind == FLUSH_CHECKPOINT) begin
        int q = choose_flush_target();
        if (q < 0) kind = FLUSH_COMMITTED;
        else begin
          target_sequence = rob_q[q].number;
          target_id = rob_q[q].checkpoint_id;
        end
      end
      if (kind == FLUSH_RELEASED) begin
        if (pending_release > 0 && live_q.size() > 0 && checkpoint_id_of(live_q[0]) >= 0)
          target_id = CKPT_W'(checkpoint_id_of(live_q[0]));
        else kind = FLUSH_OUT_OF_RANGE;
      end
      if (kind == FLUSH_NOT_LIVE) begin
        if (!live_all_known() || live_q.size() >= NUM_CHECKPOINTS) kind = FLUSH_OUT_OF_RANGE;
        else begin
          int id;
          do id = random_below(NUM_CHECKPOINTS); while (live_position(id) >= 0);
          target_id = CKPT_W'(id);
        end
      end
      if (kind == FLUSH_OUT_OF_RANGE) target_id = CKPT_W'(NUM_CHECKPOINTS + random_below((1 << CKPT_W) - NUM_CHECKPOINTS));
      if (!flush_back_to_back) flush_request = FLUSH_NONE;
      foreach (flush_release[k]) release_cycles.push_back(at_edge + 1 + flush_release[k]);
      flush_release.delete();
      flush_done++;
    end

    // commits, in order, never past the flush target
    used = 0;
    commit_on = be_retire_on || (flush && flush_force_commit);
    while (commit_on && used < be_width && rob_q.size() > 0) begin
      rob_t entry;
      entry = rob_q[0];
      if (at_edge < entry.ready_edge && !(flush && flush_force_commit)) break;
      if (flush && kind == FLUSH_CHECKPOINT && entry.number > target_sequence) break;
      void'(rob_q.pop_front());
      if (entry.marker) begin
        if (entry.checkpoint) pending_release++;
        continue;
      end
      put_slot(used, 1'b0, entry.register, entry.entry, entry.old_tag);
      used++;
    end

    // squash frees and dropped zero-tag frees
    while (be_squash_on && used < be_width && squash_q.size() > 0) begin
      logic [REG_W+TAG_W-1:0] item;
      item = squash_q.pop_front();
      put_slot(used, 1'b1, item[TAG_W +: REG_W], '0, item[TAG_W-1:0]);
      used++;
    end
    if (used < be_width && chance(be_zero_free_pct)) begin
      put_slot(used, 1'b1, random_register(2), '0, '0);
      used++;
    end

    // checkpoint release
    if (pending_release > 0 && (be_release_on || (flush && flush_force_release))) begin
      release_now = 1'b1;
      pending_release--;
    end
    if (release_extra && live_q.size() == 0 && pending_release == 0 && !flush) begin
      release_now = 1'b1;
      release_extra = 1'b0;
    end
    if (release_pct > 0 && chance(release_pct)) release_now = 1'b1;
    foreach (release_cycles[k])
      if (release_cycles[k] == at_edge + 1) release_now = 1'b1;
    release_cycles = release_cycles.find(cycle) with (cycle > at_edge + 1);
    if (flush && kind == FLUSH_RELEASED && !release_now) begin
      // the named checkpoint must be released in the flush cycle
      release_now = 1'b1;
      pending_release--;
    end

    // dispatch_ready
    case (be_ready_mode)
      READY_ALWAYS: ready = 1'b1;
      READY_LOW: ready = 1'b0;
      default: begin
        if (be_low_left > 0) begin
          be_low_left--;
          ready = 1'b0;
        end else if (chance(be_low_pct)) begin
          be_low_left = random_below(12);
          ready = 1'b0;
        end else ready = 1'b1;
      end
    endcase
    if (flush) ready = 1'b0;

    retire_valid <= next_retire_valid;
    retire_squash <= next_retire_squash;
    retire_reg <= next_retire_reg;
    retire_tag <= next_retire_tag;
    retire_zero <= next_retire_zero;
    retire_free_tag <= next_retire_free;
    retire_checkpoint <= release_now;
    flush_valid <= flush;
    flush_committed <= flush && kind == FLUSH_COMMITTED;
    flush_checkpoint <= flush ? target_id : '0;
    dispatch_ready <= ready;
  endtask

  // AXI MODEL
  function automatic bit axi_mapped(logic [7:0] address);
    return address[7:2] <= 6'h05;
  endfunction

  function automatic logic [31:0] axi_model_read(logic [7:0] address, output logic [1:0] check);
    check = 2'd1;
    case (address[7:2])
      6'h00: return {30'b0, control_model};
      6'h01: return {27'b0, limit_model};
      6'h02, 6'h03, 6'h04: begin
        check = 2'd0;
        return '0;
      end
      // The model restores the live count in F and the design at the end of F+1,
      // so a read accepted in F+1 must see the count from before the flush.
      6'h05: begin
        check = 2'd2;
        return (32'(NUM_CHECKPOINTS) << 8)
               | 32'(last_flush_edge == edge_count - 1 ? last_flush_live : live_q.size());
      end
      default: return '0;
    endcase
  endfunction

  function automatic void axi_model_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    if (!strobe[0]) return;
    case (address[7:2])
      6'h00: control_model = data[1:0];
      6'h01: limit_model = (data[7:0] == 0) ? 5'd1 : (data[7:0] > NUM_CHECKPOINTS) ? 5'(NUM_CHECKPOINTS)
                           : data[4:0];
      default: ;
    endcase
  endfunction

  function automatic void axi_master_reset();
    // pending responses are dropped, requests not yet accepted stay on the port
    foreach (write_expect_q[q]) axi_done[write_expect_q[q].id] = 1'b1;
    foreach (read_expect_q[q]) axi_done[read_expect_q[q].id] = 1'b1;
    axi_dropped = axi_dropped + write_expect_q.size() + read_expect_q.size();
    write_expect_q.delete();
    read_expect_q.delete();
    write_seen = 1'b0;
    read_seen = 1'b0;
  endfunction

  task automatic axi_cycle(int at_edge);
    bit blocked;
    bit write_accept;
    bit read_accept;
    bit write_pending;
    bit read_pending;
    blocked = axi_in_reset(axi_edge_count) || copy_in_reset(at_edge);
    write_pending = write_expect_q.size() > 0;
    read_pending = read_expect_q.size() > 0;
    if (axi_edge_count <= 3) begin
      prev_axi_blocked = 1'b1;
      s_axi_bready <= 1'b1;
      s_axi_rready <= 1'b1;
      return;
    end

    // slave handshake rules
    if (s_axi_awready !== s_axi_wready) fail("s_axi_awready and s_axi_wready differ");
    if (blocked && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail($sformatf("AXI ready high while a reset is active on the AXI side (aw %0b w %0b ar %0b)",
                     s_axi_awready, s_axi_wready, s_axi_arready));
    else if (s_axi_awready !== (write_could_rise && !blocked))
      fail($sformatf("s_axi_awready %0b, expected %0b%s", s_axi_awready, write_could_rise && !blocked,
                     prev_axi_blocked ? " in the first cycle after the resets ended" : ""));
    else if (s_axi_arready !== (!blocked && !s_axi_rvalid))
      fail($sformatf("s_axi_arready %0b with s_axi_rvalid %0b%s", s_axi_arready, s_axi_rvalid,
                     prev_axi_blocked ? " in the first cycle after the resets ended" : ""));
    write_accept = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
    read_accept = s_axi_arvalid && s_axi_arready;
    if ((s_axi_awvalid && s_axi_awready && !s_axi_wvalid) || (s_axi_wvalid && s_axi_wready && !s_axi_awvalid))
      fail("AXI write address and data accepted apart");
    if (read_accept && s_axi_rvalid && !s_axi_rready)
      fail("AXI read address accepted while a read response is pending");
    if (prev_axi_blocked && !blocked && (write_accept || read_accept)) axi_first_accepts++;
    prev_axi_blocked = blocked;
    write_could_rise = s_axi_awvalid && s_axi_wvalid && !write_accept && !s_axi_bvalid;

    // write response
    if (s_axi_bvalid) begin
      if (write_expect_q.size() == 0) fail("s_axi_bvalid with no write outstanding");
      else begin
        axi_response_t r = write_expect_q[0];
        if (!write_seen && r.timed && at_edge != r.accept_edge + 2)
          fail($sformatf("write response %0d cycles of axi_clk after acceptance, expected 1",
                         (at_edge - r.accept_edge) / 2));
        if (write_seen && s_axi_bresp !== write_held_resp) fail("s_axi_bresp changed while held");
        if (s_axi_bresp !== r.resp)
          fail($sformatf("write to 0x%02h: bresp %0d, expected %0d", axi_data[r.id][7:0], s_axi_bresp, r.resp));
        write_seen = 1'b1;
        write_held_resp = s_axi_bresp;
        if (s_axi_bready) begin
          void'(write_expect_q.pop_front());
          axi_resp[r.id] = s_axi_bresp;
          axi_done[r.id] = 1'b1;
          write_seen = 1'b0;
        end
      end
    end else if (write_seen) begin
      fail("s_axi_bvalid fell before s_axi_bready");
      write_seen = 1'b0;
    end else if (write_expect_q.size() > 0 && write_expect_q[0].timed && at_edge >= write_expect_q[0].accept_edge + 2
                 && !axi_in_reset(axi_edge_count)) begin
      fail("no write response one axi_clk cycle after acceptance");
      write_expect_q[0].timed = 1'b0;
    end

    // read response
    if (s_axi_rvalid) begin
      if (read_expect_q.size() == 0) fail("s_axi_rvalid with no read outstanding");
      else begin
        axi_response_t r = read_expect_q[0];
        if (!read_seen && r.timed && at_edge != r.accept_edge + 2)
          fail($sformatf("read data %0d cycles of axi_clk after acceptance, expected 1",
                         (at_edge - r.accept_edge) / 2));
        if (read_seen && (s_axi_rresp !== read_held_resp || s_axi_rdata !== read_held_data))
          fail("read response changed while held");
        if (s_axi_rresp !== r.resp) fail($sformatf("read %0d: rresp %0d, expected %0d", r.id, s_axi_rresp, r.resp));
        if (r.check == 2'd1 && s_axi_rdata !== r.data)
          fail($sformatf("read %0d: data 0x%08h, expected 0x%08h", r.id, s_axi_rdata, r.data));
        // STATUS must show the live count of the clk cycle that ends with the
        // address handshake, which the model held when it accepted the read.
        if (r.check == 2'd2 && !read_seen && s_axi_rdata !== r.data)
          fail($sformatf("STATUS 0x%08h, expected 0x%08h for the read accepted at edge %0d", s_axi_rdata, r.data,
                         r.accept_edge));
        read_seen = 1'b1;
        read_held_resp = s_axi_rresp;
        read_held_data = s_axi_rdata;
        if (s_axi_rready) begin
          void'(read_expect_q.pop_front());
          axi_data[r.id] = s_axi_rdata;
          axi_resp[r.id] = s_axi_rresp;
          axi_done[r.id] = 1'b1;
          read_seen = 1'b0;
        end
      end
    end else if (read_seen) begin
      fail("s_axi_rvalid fell before s_axi_rready");
      read_seen = 1'b0;
    end else if (read_expect_q.size() > 0 && read_expect_q[0].timed && at_edge >= read_expect_q[0].accept_edge + 2
                 && !axi_in_reset(axi_edge_count)) begin
      fail("no read data one axi_clk cycle after acceptance");
      read_expect_q[0].timed = 1'b0;
    end

    // acceptance: a read sees the value before a write of the same edge
    if (read_accept) begin
      axi_response_t r;
      logic [1:0] check;
      r = '0;
      r.id = read_current.id;
      r.accept_edge = at_edge;
      r.timed = !read_pending;
      r.data = axi_model_read(s_axi_araddr, check);
      r.check = axi_mapped(s_axi_araddr) ? check : 2'd1;
      r.resp = axi_mapped(s_axi_araddr) ? RESP_OKAY : RESP_SLVERR;
      r.hold = read_current.hold;
      read_expect_q.push_back(r);
      axi_accept_edge[r.id] = at_edge;
      read_active = 1'b0;
    end
    if (write_accept) begin
      axi_response_t r;
      r = '0;
      r.id = write_current.id;
      r.accept_edge = at_edge;
      r.timed = !write_pending;
      r.resp = axi_mapped(s_axi_awaddr) ? RESP_OKAY : RESP_SLVERR;
      r.hold = write_current.hold;
      axi_model_write(s_axi_awaddr, s_axi_wdata, s_axi_wstrb);
      write_expect_q.push_back(r);
      axi_accept_edge[r.id] = at_edge;
      write_active = 1'b0;
    end

    if (axi_edge_count == axi_fall_edge + 3) begin
      control_before_reset = control_model;
      limit_before_reset = limit_model;
      control_model = 2'b11;
      limit_model = 5'(NUM_CHECKPOINTS);
      axi_uncertain_until = at_edge + 6;
      axi_master_reset();
    end

    // next requests
    if (!write_active && axi_write_q.size() > 0) begin
      write_current = axi_write_q.pop_front();
      write_active = 1'b1;
      write_split_left = write_current.split;
    end
    if (!read_active && axi_read_q.size() > 0) begin
      read_current = axi_read_q.pop_front();
      read_active = 1'b1;
      read_delay_left = read_current.split;
    end
    if (read_delay_left > 0) read_delay_left--;
    if (write_split_left > 0) write_split_left--;
    s_axi_awvalid <= write_active;
    s_axi_awaddr <= write_active ? write_current.address : '0;
    s_axi_wvalid <= write_active && write_split_left == 0;
    s_axi_wdata <= write_active ? write_current.data : '0;
    s_axi_wstrb <= write_active ? write_current.strobe : '0;
    s_axi_arvalid <= read_active && read_delay_left == 0;
    s_axi_araddr <= read_active ? read_current.address : '0;

    // response ready, held low for a while once the response is up
    if (write_expect_q.size() > 0 && write_seen && write_expect_q[0].hold > 0) write_expect_q[0].hold--;
    if (read_expect_q.size() > 0 && read_seen && read_expect_q[0].hold > 0) read_expect_q[0].hold--;
    s_axi_bready <= !(write_expect_q.size() > 0 && write_expect_q[0].hold > 0);
    s_axi_rready <= !(read_expect_q.size() > 0 && read_expect_q[0].hold > 0);
  endtask

  // LIST CLOCK GATES
  // In the power runs, a free list whose class has had no free, no group with
  // a destination of the class and no core reset for LIST_SETTLE cycles must
  // have stopped its own clock. The reset is the longest case, since the
  // offers then load in one cycle and each column takes its four refills one
  // a cycle, while a free closes the gate by the fourth cycle. The enables
  // are read through tb/free_list_gates.sv, which binds into the design and
  // is built only in the extra bench of the sign-off configuration
  // (FREE_LIST_GATES). Other builds print a note instead.
  localparam int LIST_SETTLE = 1 + READY_DEPTH / SLOTS + 1;

  bit list_check_on = 1'b0;
  int list_active_edge [CLASSES] = '{0, 0};
  int list_quiet_cycles [CLASSES] = '{0, 0};
  int list_open_cycles [CLASSES] = '{0, 0};

  function automatic string class_name(int tag_class);
    return tag_class == 0 ? "integer" : "vector";
  endfunction

`ifdef FREE_LIST_GATES
  function automatic void check_list_gates(int at_edge);
    for (int c = 0; c < CLASSES; c++) begin
      bit active;
      active = core_pin_low() || core_in_reset(at_edge);
      for (int i = 0; i < SLOTS; i++) begin
        if (retire_valid[i] && retire_reg[i*REG_W + REG_W - 1] == c[0]) active = 1'b1;
        if (dec_valid && dec_ready && dec_slot_valid[i] && dec_dst_valid[i]
            && dec_dst_reg[i*REG_W + REG_W - 1] == c[0])
          active = 1'b1;
      end
      if (active) begin
        list_active_edge[c] = at_edge;
      end else if (at_edge - list_active_edge[c] >= LIST_SETTLE) begin
        list_quiet_cycles[c]++;
        if (free_list_probe::list_enable[c] !== 1'b0) begin
          if (list_open_cycles[c] == 0)
            fail($sformatf("%s free list clock gate open %0d cycles after the last free, group or reset of its class",
                           class_name(c), at_edge - list_active_edge[c]));
          list_open_cycles[c]++;
        end
      end
    end
  endfunction

  function automatic void report_list_gates();
    for (int c = 0; c < CLASSES; c++) begin
      if (free_list_probe::list_gates[c] != 1)
        fail($sformatf("%0d clock gates named u_%s_free.u_list_gate found, one expected",
                       free_list_probe::list_gates[c], c == 0 ? "int" : "vec"));
      else if (list_quiet_cycles[c] == 0)
        fail($sformatf("the %s class was never quiet for %0d cycles, so its list gate went unchecked",
                       class_name(c), LIST_SETTLE));
      else if (list_open_cycles[c] > 0)
        fail($sformatf("%s free list clock gate open in %0d of %0d quiet cycles", class_name(c),
                       list_open_cycles[c], list_quiet_cycles[c]));
      else
        $display("%s free list clock gate closed in all %0d quiet cycles", class_name(c), list_quiet_cycles[c]);
    end
  endfunction
`else
  function automatic void check_list_gates(int at_edge);
  endfunction

  function automatic void report_list_gates();
    note("free list clock gates not checked, since this build has no FREE_LIST_GATES probe");
  endfunction
`endif

  // TILE INPUT GATES
  // A tile's input gate must be open in exactly the cycles in which the D
  // register holds a group with a register of the tile in a valid slot, as a
  // source or a destination. A group transferred at one edge sits in D until
  // the next, so each edge compares the enable with the group transferred at
  // the edge before. Cycles from the fall of the core reset pin until four
  // cycles after its rise are skipped, since the reset opens every gate. The
  // enables are read through tb/tile_input_gates.sv in the tile's extra
  // sign-off bench (TILE_INPUT_GATES), and other builds print a note.
  localparam int OWNER_LSB = $clog2(REGS_PER_TILE);
  localparam int OWNER_W = REG_W - OWNER_LSB;

  bit               tile_expect_known = 1'b0;
  bit               tile_expect_load = 1'b0;
  logic [TILES-1:0] tile_expect_owned = '0;
  int               tile_owned_cycles [TILES];
  int               tile_unowned_cycles [TILES];
  int               tile_quiet_cycles [TILES];
  int               tile_wrong_cycles [TILES];

  function automatic logic [TILES-1:0] owned_tiles();
    logic [TILES-1:0] owned;
    owned = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (dec_slot_valid[i] && dec_dst_valid[i])
        owned[dec_dst_reg[i*REG_W + OWNER_LSB +: OWNER_W]] = 1'b1;
      for (int s = 0; s < SRCS; s++)
        if (dec_slot_valid[i] && dec_src_valid[i*SRCS + s])
          owned[dec_src_reg[(i*SRCS + s)*REG_W + OWNER_LSB +: OWNER_W]] = 1'b1;
    end
    return owned;
  endfunction

`ifdef TILE_INPUT_GATES
  function automatic void check_tile_gates(int at_edge);
    logic [TILES-1:0] owned;

    // the cycle that ends at this edge
    if (tile_expect_known && !core_pin_low()) begin
      for (int t = 0; t < TILES; t++) begin
        logic enable;
        bit   expected;
        enable = tile_gate_probe::input_enable[t];
        expected = tile_expect_load && tile_expect_owned[t];
        if (!tile_expect_load) tile_quiet_cycles[t]++;
        else if (expected) tile_owned_cycles[t]++;
        else tile_unowned_cycles[t]++;
        if (enable !== expected) begin
          string cycle_kind;
          if (!tile_expect_load) cycle_kind = "without a group";
          else if (expected) cycle_kind = "whose group holds a register of the tile";
          else cycle_kind = "whose group holds no register of the tile";
          if (tile_wrong_cycles[t] == 0)
            fail($sformatf("u_tile_%0d input clock gate enable %b in a cycle %s", t, enable, cycle_kind));
          tile_wrong_cycles[t]++;
        end
      end
    end

    // the group that D holds in the next cycle
    owned = owned_tiles();
    tile_expect_known = !core_pin_low() && !core_in_reset(at_edge) && at_edge > core_rise_edge + 4;
    tile_expect_load = dec_valid && dec_ready && !flush_valid;
    tile_expect_owned = owned;
  endfunction

  function automatic void report_tile_gates();
    int owned_total = 0;
    int unowned_total = 0;
    for (int t = 0; t < TILES; t++) begin
      owned_total += tile_owned_cycles[t];
      unowned_total += tile_unowned_cycles[t];
      if (tile_gate_probe::input_gates[t] != 1)
        fail($sformatf("%0d clock gates named u_tile_%0d.u_input_gate found, one expected",
                       tile_gate_probe::input_gates[t], t));
      else if (tile_wrong_cycles[t] > 0)
        fail($sformatf("u_tile_%0d input clock gate wrong in %0d of %0d cycles", t, tile_wrong_cycles[t],
                       tile_owned_cycles[t] + tile_unowned_cycles[t] + tile_quiet_cycles[t]));
      $display("u_tile_%0d input clock gate: open in %0d owned group cycles, closed in %0d unowned and %0d quiet",
               t, tile_owned_cycles[t], tile_unowned_cycles[t], tile_quiet_cycles[t]);
    end
    if (owned_total == 0 || unowned_total == 0)
      fail($sformatf("%0d owned and %0d unowned group cycles over the tiles, so the input gates went unchecked",
                     owned_total, unowned_total));
  endfunction
`else
  function automatic void check_tile_gates(int at_edge);
  endfunction

  function automatic void report_tile_gates();
    note("tile input clock gates not checked, since this build has no TILE_INPUT_GATES probe");
  endfunction
`endif

  // TILE ROOT GATES
  // A tile's root gate may close only when no register of the tile would
  // load under an ungated clock, so in every cycle with the root closed each
  // gate below it must be closed too. The checkpoint ID gate is left out,
  // since that register and the capture flag may go stale while every row
  // holds the map. The ungated flags of stage R and of the held results need
  // no check of their own: the result gate is closed only while both are low,
  // and the stage R flag would load only with the input gate open.
  //
  // From the ports, the root must also be open at the edge that loads a
  // group of the tile into its input register, at the two edges after it,
  // which load the group's results and then clear them, at the edge that
  // writes a commit of the tile and at the edge of every restore. Cycles from
  // the fall of the core reset pin until four cycles after its rise are not
  // checked, except that the root must be open while the core reset acts.
  //
  // A tile whose root has closed holds still, so from then on until a group
  // of its own or a restore it may be clocked only at an edge with a group
  // of its class in D, a commit of its class or a restore. The class of a
  // group is taken from its fields without the slot valids, as the top takes
  // it. The enables are read through tb/tile_root_gates.sv in the extra
  // sign-off benches (TILE_ROOT_GATES), and other builds print a note.
  localparam int ROOT_HISTORY = 256;
  localparam int GATES_BELOW_ROOT = 3 + 2 * REGS_PER_TILE + NUM_CHECKPOINTS;  // input, result, row-current, entries, rows

  logic [TILES-1:0] root_owned_seen [3] = '{default: '0};  // groups into D at the last three edges, newest first
  logic [TILES-1:0] root_commit_seen = '0;     // commits taken at the edge before
  logic [TILES-1:0] root_class_seen = '0;      // tiles of the classes of the group into D and of the commits at the edge before
  logic [TILES-1:0] root_settled = '0;         // closed since the tile's last group or restore
  bit               root_flush_seen = 1'b0;
  bit               root_before_known = 1'b0;
  logic [TILES-1:0] root_open_before = '0;
  logic [TILES-1:0] root_open_history [ROOT_HISTORY];
  int               root_history_edge [ROOT_HISTORY];
  int               root_counted_cycles [TILES];
  int               root_open_cycles [TILES];
  int               root_unsafe_cycles [TILES];
  int               root_missed_cycles [TILES];
  int               root_reset_cycles [TILES];
  int               root_idle_cycles [TILES];
  int               root_group_wakes [TILES];
  int               root_commit_wakes [TILES];
  int               root_restore_wakes [TILES];
  int               root_class_wakes [TILES];

`ifdef TILE_ROOT_GATES
  localparam bit ROOT_PROBE = 1'b1;

  function automatic void check_root_gates(int at_edge);
    logic [TILES-1:0] open;
    logic [TILES-1:0] committed;
    logic [CLASSES-1:0] classes;
    bit honoured;
    bit checked;
    bit transferred;

    honoured = !core_pin_low() && !core_in_reset(at_edge);
    checked = honoured && at_edge > core_rise_edge + 4 && at_edge > 3 && scan_en === 1'b0;
    for (int t = 0; t < TILES; t++) open[t] = tile_root_probe::root_enable[t] === 1'b1;
    root_open_history[at_edge % ROOT_HISTORY] = open;
    root_history_edge[at_edge % ROOT_HISTORY] = at_edge;

    // the core reset must reach every register of a tile
    if (core_in_reset(at_edge) && at_edge > 3)
      for (int t = 0; t < TILES; t++)
        if (tile_root_probe::root_enable[t] !== 1'b1) begin
          if (root_reset_cycles[t] == 0) fail($sformatf("u_tile_%0d root clock gate closed during the core reset", t));
          root_reset_cycles[t]++;
        end

    // the cycle that ends at this edge
    if (checked) begin
      for (int t = 0; t < TILES; t++) begin
        logic             enable;
        logic [tile_root_probe::GATES-1:0] below;
        logic [tile_root_probe::GATES-1:0] present;
        string            reason;
        enable = tile_root_probe::root_enable[t];
        present = (tile_root_probe::GATES'(1) << tile_root_probe::other_gates[t]) - 1;
        below = tile_root_probe::other_enable[t] & present;
        root_counted_cycles[t]++;
        if (enable === 1'b1) root_open_cycles[t]++;
        if (enable !== 1'b0 && enable !== 1'b1) begin
          if (root_unsafe_cycles[t] == 0) fail($sformatf("u_tile_%0d root clock gate enable %b", t, enable));
          root_unsafe_cycles[t]++;
        end else if (enable === 1'b0 && below !== '0) begin
          if (root_unsafe_cycles[t] == 0) begin
            string names;
            names = "";
            for (int g = 0; g < tile_root_probe::GATES; g++)
              if (below[g] !== 1'b0) names = {names, " ", tile_root_probe::other_name[t][g]};
            fail($sformatf("u_tile_%0d root clock gate closed while gates below it are open:%s", t, names));
          end
          root_unsafe_cycles[t]++;
        end

        reason = "";
        if (root_flush_seen) reason = "restores the map";
        else if (root_commit_seen[t]) reason = "writes a commit of the tile";
        else if (root_owned_seen[0][t]) reason = "loads a group of the tile";
        else if (root_owned_seen[1][t]) reason = "loads the results of a group of the tile";
        else if (root_owned_seen[2][t]) reason = "clears the results of the tile's last group";
        if (reason != "" && enable !== 1'b1) begin
          if (root_missed_cycles[t] == 0)
            fail($sformatf("u_tile_%0d root clock gate closed at an edge that %s", t, reason));
          root_missed_cycles[t]++;
        end

        if (root_settled[t] && enable === 1'b1 && !root_class_seen[t] && !root_flush_seen) begin
          if (root_idle_cycles[t] == 0)
            fail($sformatf("u_tile_%0d root clock gate open with no group, commit or restore of its class since it closed", t));
          root_idle_cycles[t]++;
        end

        if (root_before_known && enable === 1'b1 && !root_open_before[t]) begin
          if (root_owned_seen[0][t]) root_group_wakes[t]++;
          else if (root_commit_seen[t]) root_commit_wakes[t]++;
          else if (root_flush_seen) root_restore_wakes[t]++;
          else root_class_wakes[t]++;
        end

        if (root_owned_seen[0][t] || root_flush_seen) root_settled[t] = 1'b0;
        else if (enable === 1'b0) root_settled[t] = 1'b1;
      end
    end else begin
      root_settled = '0;
    end
    root_before_known = checked;
    root_open_before = open;

    // what the ports ask of the next edges
    committed = '0;
    classes = '0;
    if (honoured)
      for (int i = 0; i < SLOTS; i++)
        if (retire_valid[i] && !retire_squash[i]) begin
          committed[retire_reg[i*REG_W + OWNER_LSB +: OWNER_W]] = 1'b1;
          classes[retire_reg[i*REG_W + REG_W - 1]] = 1'b1;
        end
    transferred = honoured && dec_valid && dec_ready && !flush_valid;
    if (transferred)
      for (int i = 0; i < SLOTS; i++) begin
        if (dec_dst_valid[i]) classes[dec_dst_reg[i*REG_W + REG_W - 1]] = 1'b1;
        for (int k = 0; k < SRCS; k++)
          if (dec_src_valid[i*SRCS + k]) classes[dec_src_reg[(i*SRCS + k)*REG_W + REG_W - 1]] = 1'b1;
      end
    root_owned_seen[2] = root_owned_seen[1];
    root_owned_seen[1] = root_owned_seen[0];
    root_owned_seen[0] = transferred ? owned_tiles() : '0;
    root_commit_seen = committed;
    root_class_seen = {{TILES / 2{classes[1]}}, {TILES / 2{classes[0]}}};
    root_flush_seen = honoured && flush_valid;
  endfunction

  // A group taken at one edge captures its row two edges later.
  function automatic void note_capture(int id, int accept_edge);
    int slot;
    slot = (accept_edge + 2) % ROOT_HISTORY;
    if (root_history_edge[slot] == accept_edge + 2) checkpoint_gated[id] = ~root_open_history[slot];
    else checkpoint_gated[id] = '0;
  endfunction

  function automatic void report_root_gates();
    for (int t = 0; t < TILES; t++) begin
      real share;
      if (tile_root_probe::root_gates[t] != 1 || tile_root_probe::id_gates[t] != 1
          || tile_root_probe::other_gates[t] != GATES_BELOW_ROOT) begin
        fail($sformatf("u_tile_%0d: %0d root gates, %0d checkpoint ID gates and %0d other gates found, 1, 1 and %0d expected",
                       t, tile_root_probe::root_gates[t], tile_root_probe::id_gates[t],
                       tile_root_probe::other_gates[t], GATES_BELOW_ROOT));
        continue;
      end
      if (root_counted_cycles[t] == 0) begin
        fail($sformatf("u_tile_%0d root clock gate never checked", t));
        continue;
      end
      if (root_unsafe_cycles[t] > 0)
        fail($sformatf("u_tile_%0d root clock gate closed over an open gate in %0d cycles", t, root_unsafe_cycles[t]));
      if (root_missed_cycles[t] > 0)
        fail($sformatf("u_tile_%0d root clock gate closed at %0d edges that the ports need", t, root_missed_cycles[t]));
      if (root_reset_cycles[t] > 0)
        fail($sformatf("u_tile_%0d root clock gate closed in %0d cycles of core reset", t, root_reset_cycles[t]));
      if (root_idle_cycles[t] > 0)
        fail($sformatf("u_tile_%0d root clock gate open in %0d cycles with nothing of its class", t, root_idle_cycles[t]));
      share = 100.0 * root_open_cycles[t] / root_counted_cycles[t];
      $display("ROOT_GATE run=%s tile=%0d open=%0d cycles=%0d open_pct=%0.2f wakes_group=%0d wakes_commit=%0d wakes_restore=%0d wakes_class=%0d",
               test_name, t, root_open_cycles[t], root_counted_cycles[t], share, root_group_wakes[t],
               root_commit_wakes[t], root_restore_wakes[t], root_class_wakes[t]);
    end

    // With no group of a class and every row at the reset map, nothing in
    // the class's tiles can change.
    for (int t = 0; t < TILES; t++) begin
      if (test_name == "idle" && root_open_cycles[t] > 0)
        fail($sformatf("u_tile_%0d root clock gate open in %0d cycles of the idle run", t, root_open_cycles[t]));
      if (test_name == "intonly" && t >= TILES / 2 && root_open_cycles[t] > 0)
        fail($sformatf("vector tile u_tile_%0d root clock gate open in %0d cycles of the integer-only run", t,
                       root_open_cycles[t]));
    end
  endfunction
`else
  localparam bit ROOT_PROBE = 1'b0;

  function automatic void check_root_gates(int at_edge);
  endfunction

  function automatic void note_capture(int id, int accept_edge);
  endfunction

  function automatic void report_root_gates();
    note("tile root clock gates not checked, since this build has no TILE_ROOT_GATES probe");
  endfunction
`endif

  // CYCLE PROCESS
  // Everything is sampled on the rising edge of clk before any flop updates,
  // and the bench drives its inputs with nonblocking assignments.
  always @(posedge clk) begin
    int at_edge;
    logic [3:0] mask;
    at_edge = edge_count;
    if (axi_clk) axi_cycle(at_edge);
    core_cycle(at_edge);
    if (list_check_on) check_list_gates(at_edge);
    check_tile_gates(at_edge);
    check_root_gates(at_edge);
    decoder_drive(at_edge);
    back_end_drive(at_edge);

    mask = 4'b0001 << control_model;
    if (at_edge <= axi_uncertain_until || (axi_fall_edge > axi_rise_edge && axi_edge_count >= axi_fall_edge))
      mask = mask | (4'b0001 << control_before_reset) | 4'b1000;
    control_history[history_index(at_edge)] = mask;
    limit_history[history_index(at_edge)] = int'(limit_model);
    if (at_edge <= axi_uncertain_until || (axi_fall_edge > axi_rise_edge && axi_edge_count >= axi_fall_edge))
      if (limit_before_reset > limit_history[history_index(at_edge)])
        limit_history[history_index(at_edge)] = limit_before_reset;
  end

  // SEQUENCER HELPERS
  task automatic step(int cycles);
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3);
  endtask

  task automatic step_to_axi();
    step(1);
    while (edge_count % 2 == 0) step(1);
  endtask

  task automatic wait_dec_ready(int timeout);
    int start = edge_count;
    while (!dec_ready) begin
      if (edge_count - start > timeout) begin
        fail($sformatf("dec_ready stayed low for %0d cycles", timeout));
        return;
      end
      step(1);
    end
  endtask

  task automatic wait_accepted(int count, int timeout);
    int target = accepted_groups + count;
    int start = edge_count;
    while (accepted_groups < target) begin
      if (edge_count - start > timeout) begin
        fail($sformatf("only %0d of %0d groups accepted in %0d cycles", count - (target - accepted_groups),
                       count, timeout));
        return;
      end
      step(1);
    end
  endtask

  task automatic run_directed(int timeout);
    int start = edge_count;
    dec_source = SOURCE_DIRECTED;
    while (directed_q.size() > 0 || dec_present || expect_q.size() > 0) begin
      if (edge_count - start > timeout) begin
        fail($sformatf("directed groups not done after %0d cycles (%0d queued, %0d outstanding)", timeout,
                       directed_q.size(), expect_q.size()));
        directed_q.delete();
        return;
      end
      step(1);
    end
  endtask

  // Stop decoding, let the back end retire everything and free every squashed tag.
  task automatic drain(int timeout);
    int start = edge_count;
    dec_source = SOURCE_NONE;
    be_ready_mode = READY_ALWAYS;
    be_retire_on = 1'b1;
    be_squash_on = 1'b1;
    be_release_on = 1'b1;
    be_delay_min = 0;
    be_delay_max = 2;
    while (dec_present || expect_q.size() > 0 || rob_q.size() > 0 || squash_q.size() > 0 || pending_release > 0
           || retire_valid != 0 || retire_checkpoint) begin
      if (edge_count - start > timeout) begin
        fail($sformatf("drain not done after %0d cycles (%0d outstanding, %0d in the back end, %0d squashes)",
                       timeout, expect_q.size(), rob_q.size(), squash_q.size()));
        return;
      end
      step(1);
    end
    step(4);
    expect_status_live(live_q.size());
  endtask

  task automatic push_probes();
    /* verilator unroll_disable */
    for (int part = 0; part < 3; part++) directed_q.push_back(probe_group(part));
  endtask

  task automatic probe_map();
    push_probes();
    run_directed(200);
  endtask

  task automatic flush_now(int kind);
    int done = flush_done;
    flush_request = kind;
    while (flush_done == done) step(1);
    step(1);
  endtask

  // AXI TASKS
  function automatic int axi_push(bit write, logic [7:0] address, logic [31:0] data, logic [3:0] strobe, int hold,
                                  int split);
    axi_command_t command;
    command.write = write;
    command.address = address;
    command.data = data;
    command.strobe = strobe;
    command.hold = hold;
    command.split = split;
    command.id = axi_id++;
    axi_done[command.id] = 1'b0;
    axi_data[command.id] = {24'b0, address};
    if (write) axi_write_q.push_back(command);
    else axi_read_q.push_back(command);
    return command.id;
  endfunction

  task automatic axi_wait(int id);
    int start = edge_count;
    while (!axi_done[id]) begin
      if (edge_count - start > 400) begin
        fail($sformatf("AXI access %0d not done", id));
        return;
      end
      step(1);
    end
  endtask

  task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, int hold = 0);
    axi_wait(axi_push(1'b1, address, data, strobe, hold, 0));
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data, input int hold = 0);
    int id = axi_push(1'b0, address, '0, '0, hold, 0);
    axi_wait(id);
    data = axi_data[id];
  endtask

  task automatic read_counters(output logic [31:0] tags, output logic [31:0] checkpoints,
                               output logic [31:0] dispatch);
    axi_read(8'h08, tags);
    axi_read(8'h0C, checkpoints);
    axi_read(8'h10, dispatch);
  endtask

  task automatic expect_status_live(int live);
    logic [31:0] value;
    axi_read(8'h14, value);
    if (value[4:0] != live) fail($sformatf("STATUS shows %0d live checkpoints, expected %0d", value[4:0], live));
  endtask

  // RESETS
  task automatic core_reset(int cycles, real offset);
    @(posedge clk);
    #(period_ns * offset);
    rst_n = 1'b0;
    core_fall_edge = edge_count;
    copy_fall_edge = next_axi_edge_after(core_fall_edge + 2);
    repeat (cycles) @(posedge clk);
    #(period_ns * offset);
    rst_n = 1'b1;
    core_rise_edge = edge_count;
    copy_rise_edge = next_axi_edge_after(core_rise_edge + 2);
  endtask

  task automatic axi_reset(int cycles, real offset);
    @(posedge axi_clk);
    #(period_ns * 2.0 * offset);
    axi_rst_n = 1'b0;
    axi_fall_edge = axi_edge_count;
    repeat (cycles) @(posedge axi_clk);
    #(period_ns * 2.0 * offset);
    axi_rst_n = 1'b1;
    axi_rise_edge = axi_edge_count;
  endtask

  task automatic both_resets(int axi_cycles, real offset);
    @(posedge axi_clk);
    #(period_ns * offset);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_fall_edge = edge_count;
    copy_fall_edge = next_axi_edge_after(core_fall_edge + 2);
    axi_fall_edge = axi_edge_count;
    repeat (axi_cycles) @(posedge axi_clk);
    #(period_ns * offset);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_rise_edge = edge_count;
    copy_rise_edge = next_axi_edge_after(core_rise_edge + 2);
    axi_rise_edge = axi_edge_count;
  endtask

  // FREE-TAG COUNT
  // After a drain, groups that only write destinations are decoded with every
  // free held until the unit stalls. The free count that the model holds at the
  // stall must equal the one measured after the first reset, so a tag that a
  // flush or a reset lost or duplicated shows up here.
  int calibrated_free [CLASSES] = '{-1, -1};

  task automatic exhaust_tags(int tag_class, string label, output int measured [CLASSES]);
    int start;
    int low_run;
    be_retire_on = 1'b0;
    be_squash_on = 1'b0;
    generator_kind = GEN_CONSUME;
    consume_class = tag_class;
    dec_gap_pct = 0;
    dec_source = SOURCE_GENERATOR;
    start = edge_count;
    low_run = 0;
    while (low_run < 16) begin
      if (edge_count - start > 1500) begin
        fail($sformatf("%s: no tag stall after %0d cycles", label, edge_count - start));
        break;
      end
      step(1);
      low_run = (!dec_ready && expect_q.size() == 0) ? low_run + 1 : 0;
    end
    /* verilator unroll_disable */
    for (int c = 0; c < CLASSES; c++) measured[c] = free_model(c);
    generator_kind = GEN_RANDOM;
    consume_class = 2;
    drain(3000);
  endtask

  task automatic check_free_count(string label);
    int measured [CLASSES];
    drain(3000);
    exhaust_tags(2, label, measured);
    if (calibrated_free[0] < 0) begin
      calibrated_free = measured;
      $display("free tags at the tag stall after reset: %0d integer, %0d vector", measured[0], measured[1]);
      if (measured[0] >= 40 || measured[1] >= 40 || measured[0] != measured[1])
        fail($sformatf("%s: the unit stalls with %0d integer and %0d vector tags free", label, measured[0],
                       measured[1]));
    end else if (measured[0] != calibrated_free[0] || measured[1] != calibrated_free[1]) begin
      fail($sformatf("%s: tag stall with %0d integer and %0d vector tags free by the ports, %0d expected (tags lost or duplicated)",
                     label, measured[0], measured[1], calibrated_free[0]));
    end else begin
      $display("free-tag count after %s: %0d + mapped + in flight = %0d per class", label, measured[0], NUM_TAGS - 1);
    end
  endtask

  // TESTS
  task automatic power_up();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_fall_edge = 0;
    axi_fall_edge = 0;
    copy_fall_edge = next_axi_edge_after(2);
    step(8);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_rise_edge = edge_count;
    copy_rise_edge = next_axi_edge_after(core_rise_edge + 2);
    axi_rise_edge = axi_edge_count;
    step(4);
    wait_dec_ready(40);
  endtask

  task automatic test_workload(int class_mode);
    int groups;
    int window_start;
    int window_accepts;
    int rate;
    groups = 1200;
    generator_kind = (class_mode == 0) ? GEN_INTONLY : GEN_WORKLOAD;
    be_delay_min = 3;
    be_delay_max = 3;
    dec_gap_pct = 0;
    dec_source = SOURCE_GENERATOR;
    wait_accepted(1, 50);
    step(20);
    window_start = edge_count;
    window_accepts = accepted_groups;
    wait_accepted(groups, groups * 3);
    rate = (100 * (accepted_groups - window_accepts)) / (edge_count - window_start);
    if (class_mode != 0) $display("FIGURE group_rate_pct %0d", rate);
    else $display("integer-only rate %0d groups per 100 cycles", rate);
    if (rate < 100) fail($sformatf("%0d groups accepted per 100 cycles in a steady stream, 100 required", rate));
    if (exact_latency_groups < groups / 2)
      fail($sformatf("only %0d groups left four cycles after decode", exact_latency_groups));
    drain(400);
  endtask

  task automatic test_idle();
    logic [31:0] value;
    dec_source = SOURCE_NONE;
    step(200);
    axi_read(8'h14, value);
    step(1200);
    if (dispatched_groups != 0) fail("dispatch with no group decoded");
    if (!dec_ready) fail("dec_ready low while idle");
  endtask

  string cases_replayed = "";
  string cases_missing = "";

  task automatic replay_case(string name);
    logic [319:0] lines [CASE_LINES];
    string path;
    int fd;
    int count;
    path = {"tests/cases/", name, ".hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      note($sformatf("%s is missing and was not replayed", path));
      cases_missing = {cases_missing, " ", name};
      return;
    end
    $fclose(fd);
    /* verilator unroll_disable */
    for (int i = 0; i < CASE_LINES; i++) lines[i] = '1;
    $readmemh(path, lines);
    count = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < CASE_LINES; i++) begin
      group_t g;
      g = group_t'(lines[i]);
      if (g.pad == 9'h1FF) break;
      directed_q.push_back(g);
      count++;
    end
    run_directed(count * 6 + 200);
    probe_map();
    $display("replayed %s: %0d groups", path, count);
    cases_replayed = {cases_replayed, " ", name};
  endtask

  // START BANK
  // Lone groups that each take one vector tag in slot 0 pop column 0 once and
  // refill it once, and the vector columns are full between them. The start
  // therefore moves one bank per group, and each refill comes from the bank
  // after the one before. Column 0 gives out the four tags it held first, so
  // the refills reach the port from the fifth group on. The tag's upper bits
  // name its bank.
  task automatic check_start_bank();
    localparam int LONE_GROUPS = 12;
    localparam int COLUMN_DEPTH = READY_DEPTH / SLOTS;
    logic [REG_W-1:0] register [LONE_GROUPS];
    int bank [LONE_GROUPS];
    int moved;
    string banks;

    /* verilator unroll_disable */
    for (int k = 0; k < LONE_GROUPS; k++) begin
      register[k] = REG_W'(REGS / 2 + k);
      directed_q.push_back(with_dest('0, 0, register[k], 1'b0, 1'b0));
      run_directed(40);
      step(4);
      bank[k] = int'(spec_map[register[k]][TAG_W-1:0]) / BANK_W;
    end
    banks = "";
    /* verilator unroll_disable */
    for (int k = COLUMN_DEPTH; k < LONE_GROUPS; k++) banks = {banks, $sformatf(" %0d", bank[k])};
    $display("vector column 0 refilled from banks%s", banks);
    /* verilator unroll_disable */
    for (int k = COLUMN_DEPTH + 1; k < LONE_GROUPS; k++) begin
      moved = (bank[k] - bank[k-1] + FREE_BANKS) % FREE_BANKS;
      if (moved != 1)
        fail($sformatf("lone group %0d took vector tag %0d from bank %0d after bank %0d, so the start moved %0d banks for one refill",
                       k, spec_map[register[k]][TAG_W-1:0], bank[k], bank[k-1], moved));
    end
  endtask

  // WHOLE TILE SETS IN TURN
  // Blocks of groups alternate between the integer and the vector tiles. A
  // block of more than NUM_CHECKPOINTS groups, each with a checkpoint, brings
  // every row of the other set's tiles up to their map, so their clocks can
  // stop, and the short blocks and gaps that follow wake them at different
  // distances from their last group and commit.
  task automatic alternate_tile_sets();
    localparam int BLOCKS = 14;
    int length [BLOCKS] = '{1, 1, 2, 3, 1, 24, 1, 26, 2, 23, 4, 1, 25, 1};
    int gap [BLOCKS] = '{0, 1, 0, 2, 0, 3, 1, 0, 2, 0, 1, 3, 0, 0};
    int group_wakes [TILES];
    foreach (group_wakes[t]) group_wakes[t] = root_group_wakes[t];
    be_delay_min = 0;
    be_delay_max = 8;
    /* verilator unroll_disable */
    for (int b = 0; b < BLOCKS; b++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < length[b]; k++) directed_q.push_back(random_group(100, 100, 5, b % 2));
      /* verilator unroll_disable */
      for (int k = 0; k < gap[b]; k++) directed_q.push_back('0);
    end
    run_directed(1000);
    if (ROOT_PROBE)
      for (int t = 0; t < TILES; t++)
        if (root_group_wakes[t] == group_wakes[t])
          fail($sformatf("bench: no group woke u_tile_%0d while the tile sets took turns", t));
    probe_map();
    drain(1000);
  endtask

  // VECTOR TILES GATED
  // Group that writes two registers of every vector tile and takes no checkpoint.
  function automatic group_t vector_tile_writer(int round);
    group_t g;
    g = '0;
    /* verilator unroll_disable */
    for (int i = 0; i < SLOTS; i++) begin
      logic [REG_W-1:0] register;
      register = {1'b1, 5'(REGS_PER_TILE * (i % 4) + (3 * round + i / 4) % REGS_PER_TILE)};
      g = with_source(g, i, 0, register);
      g = with_dest(g, i, register, 1'b0, 1'b0);
    end
    return g;
  endfunction

  // Integer-only group whose invalid sources and destinations name vector
  // registers, which must not wake the vector tiles.
  function automatic group_t integer_group_vector_fields();
    group_t g;
    g = workload_group(0);
    /* verilator unroll_disable */
    for (int i = 0; i < SLOTS; i++) begin
      if (!g.dst_valid[i]) g.dst_reg[i*REG_W +: REG_W] = random_register(1);
      /* verilator unroll_disable */
      for (int k = 0; k < SRCS; k++)
        if (!g.src_valid[i*SRCS + k]) g.src_reg[(i*SRCS + k)*REG_W +: REG_W] = random_register(1);
    end
    return g;
  endfunction

  // After vector traffic, an integer-only stream with a checkpoint every
  // group stops the vector tiles once their rows hold the map. The vector
  // commits come 60 cycles after dispatch, into stopped tiles. A flush to the
  // youngest checkpoint then restores a row captured while the vector tiles
  // were stopped. Last, with every commit held, vector writes are followed by
  // one checkpoint a row, and a committed flush must undo them in stopped tiles.
  task automatic gated_vector_tiles();
    int restore_wakes [TILES];
    int commit_wakes [TILES];
    int class_wakes [TILES];
    logic [TILES-1:0] vector_tiles;
    vector_tiles = {TILES / 2{1'b1}} << TILES / 2;

    be_delay_min = 2;
    be_delay_max = 6;
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) directed_q.push_back(random_group(100, 50, 5, 1));
    run_directed(300);
    drain(1000);

    // checkpoint restore in stopped tiles
    foreach (commit_wakes[t]) commit_wakes[t] = root_commit_wakes[t];
    be_delay_min = 60;
    be_delay_max = 60;
    directed_q.push_back(vector_tile_writer(0));
    /* verilator unroll_disable */
    for (int k = 0; k < 3 * NUM_CHECKPOINTS; k++) directed_q.push_back(integer_group_vector_fields());
    run_directed(1000);

    // A group that reads one register of tile 4 wakes the other vector
    // tiles for its cycle in D alone, although D keeps its fields after it.
    foreach (class_wakes[t]) class_wakes[t] = root_class_wakes[t];
    directed_q.push_back(with_source('0, 0, 0, {1'b1, 5'(1)}));
    run_directed(100);
    step(6);
    if (ROOT_PROBE)
      for (int t = TILES / 2 + 1; t < TILES; t++)
        if (root_class_wakes[t] == class_wakes[t])
          fail($sformatf("bench: a group of tile 4 alone did not wake stopped u_tile_%0d", t));
    flush_youngest = 1'b1;
    flush_target_gated = '0;
    flush_now(FLUSH_CHECKPOINT);
    flush_youngest = 1'b0;
    if (ROOT_PROBE) begin
      if ((flush_target_gated & vector_tiles) != vector_tiles)
        fail($sformatf("bench: the flush target was captured with vector tiles %b running", ~flush_target_gated & vector_tiles));
      for (int t = TILES / 2; t < TILES; t++)
        if (root_commit_wakes[t] == commit_wakes[t])
          fail($sformatf("bench: no commit reached u_tile_%0d while its clock was stopped", t));
    end
    probe_map();
    drain(1000);

    // committed flush in stopped tiles
    foreach (restore_wakes[t]) restore_wakes[t] = root_restore_wakes[t];
    be_retire_on = 1'b0;
    directed_q.push_back(vector_tile_writer(1));
    /* verilator unroll_disable */
    for (int k = 0; k < NUM_CHECKPOINTS; k++) directed_q.push_back(integer_group_vector_fields());
    run_directed(300);
    step(4);
    flush_now(FLUSH_COMMITTED);
    be_retire_on = 1'b1;
    step(2);
    if (ROOT_PROBE)
      for (int t = TILES / 2; t < TILES; t++)
        if (root_restore_wakes[t] == restore_wakes[t])
          fail($sformatf("bench: the committed flush found u_tile_%0d running", t));
    probe_map();
    drain(1000);
  endtask

  task automatic test_directed();
    group_t g;
    int first;
    logic [REG_W-1:0] chain [SLOTS];

    check_start_bank();

    // latency with an empty queue
    first = exact_latency_groups;
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      directed_q.push_back(random_group(100, 50, 10, 2));
      run_directed(40);
      step(6);
    end
    if (exact_latency_groups - first != 6)
      fail($sformatf("%0d of 6 lone groups dispatched four cycles after decode", exact_latency_groups - first));

    // dependent groups back to back
    /* verilator unroll_disable */
    for (int i = 0; i < SLOTS; i++) chain[i] = random_register(2);
    first = edge_count;
    /* verilator unroll_disable */
    for (int k = 0; k < 24; k++) begin
      g = '0;
      /* verilator unroll_disable */
      for (int i = 0; i < SLOTS; i++) begin
        g = with_source(g, i, 0, chain[i]);
        g = with_source(g, i, 1, chain[(i + 1) % SLOTS]);
        chain[i] = random_register(2);
        g = with_dest(g, i, chain[i], 1'b0, chance(20));
      end
      g.checkpoint = k % 3 == 0;
      directed_q.push_back(g);
    end
    first = accepted_groups;
    dec_source = SOURCE_DIRECTED;
    wait_dec_ready(20);
    run_directed(200);
    if (accept_log.size() < 24 || accept_log[accept_log.size()-1] - accept_log[accept_log.size()-24] != 23)
      fail("dependent groups were not accepted back to back");

    // several slots write one register, sources read earlier slots and their own destination
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++) begin
      logic [REG_W-1:0] shared;
      shared = random_register(2);
      g = '0;
      /* verilator unroll_disable */
      for (int i = 0; i < SLOTS; i++) begin
        if (chance(60)) g = with_dest(g, i, shared, 1'b0, 1'b0);
        else g = with_dest(g, i, random_register(2), 1'b0, 1'b0);
        g = with_source(g, i, 0, shared);
        if (chance(50)) g = with_source(g, i, 1, g.dst_reg[i*REG_W +: REG_W]);
        if (i > 0 && chance(50)) g = with_source(g, i, 2, g.dst_reg[(i-1)*REG_W +: REG_W]);
      end
      g.checkpoint = chance(50);
      directed_q.push_back(g);
    end
    run_directed(200);
    probe_map();

    // idioms under each enable setting
    /* verilator unroll_disable */
    for (int v = 0; v < 4; v++) begin
      axi_write(8'h00, 32'(v));
      step(4);
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++) begin
        logic [REG_W-1:0] target;
        target = random_register(2);
        g = '0;
        /* verilator unroll_disable */
        for (int i = 0; i < SLOTS; i++) begin
          if (i % 4 == 0) g = with_dest(g, i, target, 1'b1, 1'b0);
          else if (i % 4 == 1) g = with_dest(g, i, random_register(2), 1'b0, 1'b1);
          else if (i % 4 == 2) g = with_dest(g, i, random_register(2), 1'b1, 1'b1);
          else begin
            g = with_slot(g, i);
            g.zero_idiom[i] = 1'b1;
            g.move_idiom[i] = 1'b1;
          end
          g = with_source(g, i, 0, target);
        end
        g.zero_idiom[SLOTS-1] = 1'b1;
        g.slot_valid[SLOTS-1] = 1'b0;
        g.dst_valid[SLOTS-1] = 1'b1;
        g.checkpoint = k % 2;
        directed_q.push_back(g);
      end
      run_directed(200);
    end
    axi_write(8'h00, 32'h3);
    probe_map();

    // disjoint tile sets, then integer-only after vector traffic
    /* verilator unroll_disable */
    for (int k = 0; k < 30; k++) begin
      int tile_a;
      int tile_b;
      tile_a = (k % 2 == 0) ? 0 : 7;
      tile_b = (k % 2 == 0) ? 2 : 5;
      g = '0;
      /* verilator unroll_disable */
      for (int i = 0; i < SLOTS; i++) begin
        int tile;
        logic [REG_W-1:0] register;
        tile = (i % 2 == 0) ? tile_a : tile_b;
        register = {tile >= 4, 5'(8 * (tile % 4) + random_below(8))};
        g = with_dest(g, i, register, chance(10), chance(10));
        register = {tile >= 4, 5'(8 * (tile % 4) + random_below(8))};
        g = with_source(g, i, 0, register);
      end
      g.checkpoint = chance(30);
      directed_q.push_back(g);
      if (k % 5 == 4) directed_q.push_back('0);
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 20; k++) directed_q.push_back(random_group(100, 20, 5, 1));
    /* verilator unroll_disable */
    for (int k = 0; k < 20; k++) directed_q.push_back(random_group(100, 20, 5, 0));
    run_directed(400);
    probe_map();
    alternate_tile_sets();
    gated_vector_tiles();

    // empty groups, with and without a checkpoint
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      g = '0;
      g.checkpoint = k % 2;
      directed_q.push_back(g);
    end
    run_directed(100);

    // case files
    replay_case("dependent");
    replay_case("same_register");
    replay_case("idioms");
    replay_case("disjoint_tiles");
    $display("case files replayed:%s", cases_replayed == "" ? " none" : cases_replayed);
    if (cases_missing != "") note($sformatf("case files missing:%s", cases_missing));

    // random mix to finish
    generator_kind = GEN_RANDOM;
    be_delay_min = 0;
    be_delay_max = 12;
    dec_source = SOURCE_GENERATOR;
    wait_accepted(300, 2000);
    drain(1000);
    probe_map();
    check_free_count("directed groups");
  endtask

  // Decode until the unit holds a group on the port with dec_ready low. That
  // group is wrong-path once the flush comes, and the decoder withdraws it.
  task automatic wait_for_stall(string cause);
    int start = edge_count;
    while (!(dec_valid && !dec_ready && edge_count - last_accept_edge > 6)) begin
      if (edge_count - start > 2000) begin
        fail($sformatf("no %s stall", cause));
        return;
      end
      step(1);
    end
  endtask

  // FLUSH TO THE FIRST CAPTURE
  bit first_capture_ids [NUM_CHECKPOINTS];

  // Group that writes every register of tile 0 and one register each of an
  // integer and a vector tile elsewhere.
  function automatic group_t tile_zero_writer(int round);
    group_t g;
    g = '0;
    /* verilator unroll_disable */
    for (int i = 0; i < REGS_PER_TILE; i++) begin
      g = with_source(g, i, 0, REG_W'((i + 1) % REGS_PER_TILE));
      g = with_dest(g, i, REG_W'(i), 1'b0, 1'b0);
    end
    g = with_dest(g, 8, {1'b0, 5'(REGS_PER_TILE + round % 24)}, 1'b0, 1'b0);
    g = with_dest(g, 9, {1'b1, 5'(round * 7 % 32)}, 1'b0, 1'b0);
    return g;
  endfunction

  // Group that writes one register of every tile and two more of tile 0.
  function automatic group_t every_tile_writer(int round);
    group_t g;
    g = '0;
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++)
      g = with_dest(g, tile, {1'(tile / 4), 5'(REGS_PER_TILE * (tile % 4) + round % REGS_PER_TILE)}, 1'b0, 1'b0);
    g = with_dest(g, 8, REG_W'((round + 1) % REGS_PER_TILE), 1'b0, 1'b0);
    g = with_dest(g, 9, REG_W'((round + 2) % REGS_PER_TILE), 1'b0, 1'b0);
    return g;
  endfunction

  // A younger group writes every tile and takes the next checkpoint, and the
  // flush goes to the older one, so the restore must bring back the first
  // group's map in every tile. Retirement is held until the flush, so that
  // both checkpoints are live and no other is.
  task automatic flush_to_first_capture(int round, string label);
    group_t g;
    be_delay_min = 200;
    be_delay_max = 200;
    be_release_on = 1'b0;
    g = tile_zero_writer(round);
    g.checkpoint = 1'b1;
    directed_q.push_back(g);
    g = every_tile_writer(round);
    g.checkpoint = 1'b1;
    directed_q.push_back(g);
    run_directed(100);
    if (live_q.size() != 2 || checkpoint_id_of(live_q[0]) < 0)
      fail($sformatf("bench: %s: %0d live checkpoints before the flush, expected 2", label, live_q.size()));
    else
      first_capture_ids[checkpoint_id_of(live_q[0])] = 1'b1;
    flush_oldest = 1'b1;
    flush_now(FLUSH_CHECKPOINT);
    flush_oldest = 1'b0;
    if (live_q.size() != 1)
      fail($sformatf("bench: %s: the flush did not name the older checkpoint", label));
    expect_status_live(1);
    probe_map();
    drain(2000);
  endtask

  task automatic test_flush_first_capture();
    group_t g;
    int covered;

    // first checkpoint after reset
    flush_to_first_capture(0, "first checkpoint after reset");

    // Tile 0 sits out NUM_CHECKPOINTS + 2 checkpoints before each writer, so
    // that every row has been captured with the tile idle. The writer then
    // takes the ID three after the previous writer's, which reaches every ID
    // in NUM_CHECKPOINTS rounds.
    /* verilator unroll_disable */
    for (int round = 1; round < NUM_CHECKPOINTS; round++) begin
      be_delay_min = 0;
      be_delay_max = 4;
      /* verilator unroll_disable */
      for (int k = 0; k < NUM_CHECKPOINTS + 2; k++) begin
        g = '0;
        /* verilator unroll_disable */
        for (int i = 0; i < SLOTS; i++) begin
          g = with_source(g, i, 0, REG_W'(REGS_PER_TILE + random_below(REGS - REGS_PER_TILE)));
          g = with_dest(g, i, REG_W'(REGS_PER_TILE + random_below(REGS - REGS_PER_TILE)), 1'b0, 1'b0);
        end
        g.checkpoint = 1'b1;
        directed_q.push_back(g);
      end
      run_directed(400);
      drain(2000);
      flush_to_first_capture(round, $sformatf("writer %0d after a wrap with tile 0 idle", round));
    end

    covered = 0;
    foreach (first_capture_ids[id]) covered += int'(first_capture_ids[id]);
    if (covered != NUM_CHECKPOINTS)
      fail($sformatf("bench: first captures of tile 0 took %0d of %0d checkpoint IDs", covered, NUM_CHECKPOINTS));
  endtask

  task automatic test_flush();
    int withdrawn;
    logic [REG_W-1:0] shared;
    group_t g;

    // before any other traffic
    test_flush_first_capture();

    generator_kind = GEN_RANDOM;
    gen_checkpoint_pct = 40;
    be_delay_min = 2;
    be_delay_max = 20;
    dec_source = SOURCE_GENERATOR;
    check_free_count("reset");

    // flushes with groups in every stage
    dec_source = SOURCE_GENERATOR;
    /* verilator unroll_disable */
    for (int k = 0; k < 24; k++) begin
      wait_accepted(8 + random_below(10), 400);
      flush_now(k % 4 == 3 ? FLUSH_COMMITTED : FLUSH_CHECKPOINT);
      if (k % 3 == 2) begin
        probe_map();
        check_free_count($sformatf("flush %0d with groups in every stage", k));
        dec_source = SOURCE_GENERATOR;
      end
    end

    // full dispatch queue
    dec_source = SOURCE_GENERATOR;
    wait_accepted(20, 200);
    be_ready_mode = READY_LOW;
    step(40);
    if (dec_ready) fail("dec_ready still high with dispatch_ready held low");
    flush_now(FLUSH_CHECKPOINT);
    be_ready_mode = READY_ALWAYS;
    probe_map();
    check_free_count("flush to a checkpoint with a full dispatch queue");
    dec_source = SOURCE_GENERATOR;
    wait_accepted(10, 200);
    be_ready_mode = READY_LOW;
    step(40);
    flush_now(FLUSH_COMMITTED);
    be_ready_mode = READY_ALWAYS;
    probe_map();
    check_free_count("flushes with a full dispatch queue");

    // committed flush with commits to one register and a release in the flush cycle
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++) begin
      drain(1000);
      shared = random_register(2);
      g = '0;
      /* verilator unroll_disable */
      for (int i = 0; i < 5; i++) g = with_dest(g, i, shared, 1'b0, 1'b0);
      /* verilator unroll_disable */
      for (int i = 5; i < SLOTS - 1; i++) g = with_dest(g, i, random_register(2), 1'b0, 1'b0);
      g.checkpoint = 1'b1;
      be_retire_on = 1'b0;
      be_release_on = 1'b0;
      directed_q.push_back(g);
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++) directed_q.push_back(random_group(90, 50, 10, 2));
      run_directed(100);
      flush_force_commit = 1'b1;
      flush_force_release = 1'b1;
      flush_now(round % 2 == 0 ? FLUSH_COMMITTED : FLUSH_CHECKPOINT);
      flush_force_commit = 1'b0;
      flush_force_release = 1'b0;
      be_retire_on = 1'b1;
      be_release_on = 1'b1;
      probe_map();
      if (round % 2 == 1) begin
        flush_now(FLUSH_COMMITTED);
        probe_map();
      end
    end
    check_free_count("flushes with commits in the flush cycle");

    // back-to-back flushes, not-live and out-of-range checkpoints, a release in the flush cycle
    dec_source = SOURCE_GENERATOR;
    be_delay_min = 8;
    be_delay_max = 30;
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++) begin
      wait_accepted(10 + random_below(10), 400);
      flush_back_to_back = 1'b1;
      flush_request = (k % 2 == 0) ? FLUSH_CHECKPOINT : FLUSH_NOT_LIVE;
      step(1);
      flush_request = (k % 3 == 0) ? FLUSH_COMMITTED : FLUSH_CHECKPOINT;
      step(1);
      flush_request = FLUSH_NONE;
      flush_back_to_back = 1'b0;
      step(1);
      wait_accepted(6, 400);
      flush_now(k % 2 == 0 ? FLUSH_OUT_OF_RANGE : FLUSH_NOT_LIVE);
      wait_accepted(6, 400);
      be_release_on = 1'b0;
      step(30);
      flush_now(FLUSH_RELEASED);
      be_release_on = 1'b1;
    end
    probe_map();
    check_free_count("back-to-back and not-live flushes");

    // a flush during each stall cause withdraws the group held on the port
    withdrawn = dec_withdrawn;
    be_retire_on = 1'b0;
    be_squash_on = 1'b0;
    generator_kind = GEN_CONSUME;
    consume_level = 0;
    dec_source = SOURCE_GENERATOR;
    wait_for_stall("tag");
    step(3);
    flush_now(FLUSH_COMMITTED);
    dec_source = SOURCE_NONE;
    consume_level = 65;
    generator_kind = GEN_RANDOM;
    be_retire_on = 1'b1;
    be_squash_on = 1'b1;
    probe_map();
    check_free_count("flush during a tag stall");

    gen_checkpoint_pct = 100;
    gen_density = 40;
    be_release_on = 1'b0;
    be_retire_on = 1'b0;
    dec_source = SOURCE_GENERATOR;
    wait_for_stall("checkpoint");
    step(3);
    flush_now(FLUSH_CHECKPOINT);
    dec_source = SOURCE_NONE;
    be_release_on = 1'b1;
    be_retire_on = 1'b1;
    gen_checkpoint_pct = 30;
    gen_density = 70;
    probe_map();
    check_free_count("flush during a checkpoint stall");

    be_ready_mode = READY_LOW;
    be_delay_min = 30;
    be_delay_max = 30;
    dec_source = SOURCE_GENERATOR;
    wait_for_stall("dispatch");
    step(3);
    flush_now(FLUSH_CHECKPOINT);
    dec_source = SOURCE_NONE;
    be_ready_mode = READY_ALWAYS;
    probe_map();
    if (dec_withdrawn - withdrawn < 3)
      fail($sformatf("only %0d wrong-path groups withdrawn", dec_withdrawn - withdrawn));
    check_free_count("flushes during stalls");

    // flush to the youngest checkpoint with every register rewritten, so that
    // the next group takes the following ID and every row of every tile is restored
    be_delay_min = 200;
    be_delay_max = 200;
    be_release_on = 1'b0;
    flush_youngest = 1'b1;
    /* verilator unroll_disable */
    for (int k = 0; k < 2 * NUM_CHECKPOINTS + 2; k++) begin
      g = '0;
      /* verilator unroll_disable */
      for (int i = 0; i < SLOTS; i++) g = with_dest(g, i, REG_W'((k * SLOTS + i) % REGS), 1'b0, 1'b0);
      g.checkpoint = 1'b1;
      directed_q.push_back(g);
      directed_q.push_back(random_group(80, 0, 0, 2));
      run_directed(100);
      flush_now(FLUSH_CHECKPOINT);
      push_probes();
      run_directed(100);
      if (k % 8 == 7) begin
        be_release_on = 1'b1;
        drain(2000);
        be_release_on = 1'b0;
        be_delay_min = 200;
        be_delay_max = 200;
      end
    end
    flush_youngest = 1'b0;
    be_release_on = 1'b1;
    drain(2000);
    check_free_count("flushes to the youngest checkpoint");

    // random mix of everything
    be_ready_mode = READY_RANDOM;
    be_delay_min = 0;
    be_delay_max = 25;
    dec_gap_pct = 10;
    dec_source = SOURCE_GENERATOR;
    /* verilator unroll_disable */
    for (int k = 0; k < 20; k++) begin
      wait_accepted(4 + random_below(20), 600);
      flush_now(1 + random_below(5));
    end
    dec_gap_pct = 0;
    probe_map();
    check_free_count("random flushes");
    $display("flushes %0d, squashed groups %0d, dropped groups %0d", flushes_seen, squashed_groups, dropped_groups);
  endtask

  task automatic test_backpressure();
    logic [31:0] counts_start [3];
    logic [31:0] counts_end [3];
    int stalls;
    generator_kind = GEN_RANDOM;
    gen_checkpoint_pct = 30;
    be_ready_mode = READY_RANDOM;
    be_low_pct = 15;
    be_delay_min = 0;
    be_delay_max = 10;
    dec_gap_pct = 20;
    read_counters(counts_start[0], counts_start[1], counts_start[2]);
    stalls = stall_cycles;
    dec_source = SOURCE_GENERATOR;
    wait_accepted(1500, 8000);
    dec_source = SOURCE_NONE;
    step(4);
    read_counters(counts_end[0], counts_end[1], counts_end[2]);
    stalls = stall_cycles - stalls;
    $display("backpressure: %0d stalled cycles, STALL_DISPATCH rose by %0d", stalls, counts_end[2] - counts_start[2]);
    if (counts_end[2] - counts_start[2] != stalls)
      fail($sformatf("STALL_DISPATCH rose by %0d over %0d stalled cycles", counts_end[2] - counts_start[2], stalls));
    if (counts_end[0] != counts_start[0] || counts_end[1] != counts_start[1])
      fail("tag or checkpoint stall counter moved under dispatch backpressure alone");
    if (stalls == 0) fail("backpressure never stalled decode");
    drain(2000);
    probe_map();
    check_free_count("backpressure");
  endtask

  task automatic exhaust_checkpoints(int limit, string label);
    logic [31:0] counts_start [3];
    logic [31:0] counts_end [3];
    int stalls;
    int start;
    drain(2000);
    read_counters(counts_start[0], counts_start[1], counts_start[2]);
    stalls = stall_cycles;
    be_release_on = 1'b0;
    gen_checkpoint_pct = 100;
    gen_density = 30;
    generator_kind = GEN_RANDOM;
    dec_source = SOURCE_GENERATOR;
    start = edge_count;
    while (!(dec_valid && !dec_ready && expect_q.size() == 0 && edge_count - last_accept_edge > 8)) begin
      if (edge_count - start > 600) begin
        fail($sformatf("%s: no checkpoint stall", label));
        break;
      end
      step(1);
    end
    step(10);
    if (live_q.size() > limit) fail($sformatf("%s: %0d live checkpoints, limit %0d", label, live_q.size(), limit));
    if (live_q.size() < limit - 1)
      fail($sformatf("%s: decode stalls with %0d live checkpoints, limit %0d", label, live_q.size(), limit));
    expect_status_live(live_q.size());
    $display("%s: stalled at %0d live checkpoints with the limit at %0d", label, live_q.size(), limit);
    dec_source = SOURCE_NONE;
    be_release_on = 1'b1;
    wait_dec_ready(200);
    step(4);
    stalls = stall_cycles - stalls;
    read_counters(counts_end[0], counts_end[1], counts_end[2]);
    if (counts_end[1] - counts_start[1] != stalls)
      fail($sformatf("%s: STALL_CHECKPOINTS rose by %0d over %0d stalled cycles", label, counts_end[1] - counts_start[1], stalls));
    if (counts_end[0] != counts_start[0] || counts_end[2] != counts_start[2])
      fail($sformatf("%s: tag or dispatch stall counter moved in a checkpoint stall", label));
    gen_checkpoint_pct = 30;
    gen_density = 70;
    drain(2000);
  endtask

  task automatic test_exhaust();
    logic [31:0] value;
    logic [31:0] counts_start [3];
    logic [31:0] counts_end [3];
    int stalls;

    be_delay_min = 0;
    be_delay_max = 6;
    check_free_count("reset");

    // tags, with the stall counter
    read_counters(counts_start[0], counts_start[1], counts_start[2]);
    stalls = stall_cycles;
    check_free_count("tag exhaustion");
    stalls = stall_cycles - stalls;
    read_counters(counts_end[0], counts_end[1], counts_end[2]);
    if (counts_end[0] - counts_start[0] != stalls)
      fail($sformatf("STALL_TAGS rose by %0d over %0d stalled cycles", counts_end[0] - counts_start[0], stalls));
    if (counts_end[1] != counts_start[1] || counts_end[2] != counts_start[2])
      fail("checkpoint or dispatch stall counter moved in a tag stall");

    // each class alone runs out of tags
    /* verilator unroll_disable */
    for (int c = 0; c < CLASSES; c++) begin
      int measured [CLASSES];
      drain(3000);
      exhaust_tags(c, $sformatf("class %0d alone", c), measured);
      $display("class %0d alone stalls with %0d tags free", c, measured[c]);
      if (measured[c] != calibrated_free[c])
        fail($sformatf("class %0d alone stalls with %0d tags free, %0d with both classes", c, measured[c],
                       calibrated_free[c]));
    end

    // sustained decode with the tags of one class nearly used up, frees arriving every cycle
    gen_density = 100;
    gen_checkpoint_pct = 5;
    be_delay_min = 50;
    be_delay_max = 70;
    dec_source = SOURCE_GENERATOR;
    /* verilator unroll_disable */
    for (int c = 0; c < 3; c++) begin
      gen_class_mode = c;
      wait_accepted(250, 3000);
    end
    gen_class_mode = 2;
    gen_density = 70;
    gen_checkpoint_pct = 30;
    be_delay_min = 0;
    be_delay_max = 6;
    check_free_count("decode under tag pressure");

    // checkpoints at the limit, then below NUM_CHECKPOINTS
    exhaust_checkpoints(NUM_CHECKPOINTS, "limit at reset value");
    axi_write(8'h04, 32'd5);
    exhaust_checkpoints(5, "limit 5");
    axi_write(8'h04, 32'hABCDEF0C);
    exhaust_checkpoints(12, "limit 12");
    axi_write(8'h04, 32'd2);
    exhaust_checkpoints(2, "limit 2");

    // out-of-range limit values
    axi_write(8'h04, 32'd0);
    axi_read(8'h04, value);
    if (value != 1) fail($sformatf("CHECKPOINT_LIMIT after writing 0 reads %0d, expected 1", value));
    step(6);
    if (dec_ready) fail("dec_ready high with CHECKPOINT_LIMIT at 1");
    axi_write(8'h04, 32'd25);
    axi_read(8'h04, value);
    if (value != NUM_CHECKPOINTS) fail($sformatf("CHECKPOINT_LIMIT after writing 25 reads %0d", value));
    axi_write(8'h04, 32'd31);
    axi_write(8'h04, 32'h1F, 4'b1110);
    axi_read(8'h04, value);
    if (value != NUM_CHECKPOINTS) fail($sformatf("CHECKPOINT_LIMIT after writing 31 reads %0d", value));
    wait_dec_ready(40);

    // limit changed under traffic with releases slow
    gen_checkpoint_pct = 100;
    gen_density = 50;
    be_delay_min = 10;
    be_delay_max = 40;
    be_ready_mode = READY_RANDOM;
    dec_source = SOURCE_GENERATOR;
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) begin
      wait_accepted(10, 2000);
      axi_write(8'h04, 32'(2 + random_below(NUM_CHECKPOINTS)));
      if (k % 4 == 3) flush_now(FLUSH_CHECKPOINT);
    end
    axi_write(8'h04, 32'(NUM_CHECKPOINTS));
    gen_checkpoint_pct = 30;
    gen_density = 70;
    drain(3000);
    $display("most live checkpoints seen: %0d", max_live);
    probe_map();
    check_free_count("limit changes");
  endtask

  task automatic test_retire();
    logic [REG_W-1:0] shared;
    group_t g;
    be_zero_free_pct = 20;
    be_delay_min = 0;
    be_delay_max = 15;
    be_width = SLOTS;
    check_free_count("reset");

    // random commits, squash frees and zero-tag frees, with narrow retire widths
    generator_kind = GEN_RANDOM;
    gen_idiom_pct = 25;
    dec_source = SOURCE_GENERATOR;
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      be_width = 1 + random_below(SLOTS);
      wait_accepted(60, 1500);
      if (k % 2 == 1) flush_now(FLUSH_CHECKPOINT);
    end
    be_width = SLOTS;
    drain(2000);
    flush_now(FLUSH_COMMITTED);
    probe_map();

    // several commits to one register in one cycle, then a committed flush
    /* verilator unroll_disable */
    for (int round = 0; round < 6; round++) begin
      shared = random_register(2);
      g = '0;
      /* verilator unroll_disable */
      for (int i = 0; i < SLOTS; i++)
        g = with_dest(g, i, (i % 3 == 0 || chance(40)) ? shared : random_register(2), chance(15), 1'b0);
      g.checkpoint = chance(50);
      be_retire_on = 1'b0;
      directed_q.push_back(g);
      run_directed(100);
      be_retire_on = 1'b1;
      drain(400);
      flush_now(FLUSH_COMMITTED);
      probe_map();
    end

    // a release with no checkpoint live is ignored
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      drain(1000);
      release_extra = 1'b1;
      step(4);
      if (release_extra) fail("bench: the release with no checkpoint live was not sent");
      expect_status_live(0);
      g = '0;
      g = with_dest(g, 0, random_register(2), 1'b0, 1'b0);
      g.checkpoint = 1'b1;
      be_retire_on = 1'b0;
      directed_q.push_back(g);
      directed_q.push_back(random_group(100, 0, 0, 2));
      run_directed(100);
      expect_status_live(1);
      flush_now(FLUSH_CHECKPOINT);
      be_retire_on = 1'b1;
      probe_map();
    end

    // commits spread over cycles while groups keep coming, then committed flushes
    gen_idiom_pct = 10;
    dec_source = SOURCE_GENERATOR;
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      wait_accepted(40, 1000);
      drain(1000);
      flush_now(FLUSH_COMMITTED);
      probe_map();
      dec_source = SOURCE_GENERATOR;
    end
    be_zero_free_pct = 0;
    check_free_count("retire traffic");
  endtask

  // Traffic on every port while a reset is applied.
  task automatic start_traffic();
    generator_kind = GEN_RANDOM;
    be_ready_mode = READY_RANDOM;
    be_delay_min = 0;
    be_delay_max = 10;
    dec_source = SOURCE_GENERATOR;
  endtask

  task automatic axi_traffic(int count);
    /* verilator unroll_disable */
    for (int k = 0; k < count; k++) begin
      void'(axi_push(1'b0, 8'(4 * random_below(7)), '0, '0, random_below(3), 0));
      if (k % 3 == 0) void'(axi_push(1'b1, 8'(8 + 4 * random_below(5)), 32'(random32()), 4'hF, random_below(3), 0));
    end
  endtask

  task automatic axi_idle();
    int start = edge_count;
    while (axi_write_q.size() > 0 || axi_read_q.size() > 0 || write_active || read_active
           || write_expect_q.size() > 0 || read_expect_q.size() > 0) begin
      if (edge_count - start > 600) begin
        fail("AXI traffic did not finish");
        return;
      end
      step(1);
    end
  endtask

  task automatic after_core_reset(string label);
    wait_dec_ready(60);
    dec_source = SOURCE_NONE;
    step(8);
    probe_map();
    drain(2000);
    check_free_count(label);
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] counters [3];
    check_free_count("power-up reset");

    // core reset alone in mid-traffic, on each phase and at the minimum length
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      axi_write(8'h00, 32'(k % 4));
      axi_write(8'h04, 32'(8 + k));
      start_traffic();
      axi_traffic(30);
      step(30 + random_below(20));
      while (edge_count % 2 != k % 2) step(1);
      garbage_in_reset = 1'b1;
      core_reset(k < 2 ? 4 : 4 + random_below(8), 0.1 + 0.2 * k);
      garbage_in_reset = 1'b0;
      axi_idle();
      axi_read(8'h00, value);
      if (value != k % 4) fail($sformatf("CONTROL %0d after a core reset, expected %0d kept", value, k % 4));
      axi_read(8'h04, value);
      if (value != 8 + k) fail($sformatf("CHECKPOINT_LIMIT %0d after a core reset, expected %0d kept", value, 8 + k));
      after_core_reset($sformatf("core reset %0d", k));
    end

    // stall counters are cleared, and a held decode group is taken once the unit is ready
    axi_write(8'h00, 32'h3);
    axi_write(8'h04, 32'(NUM_CHECKPOINTS));
    be_ready_mode = READY_LOW;
    dec_source = SOURCE_GENERATOR;
    step(40);
    dec_source = SOURCE_NONE;
    be_ready_mode = READY_ALWAYS;
    drain(400);
    read_counters(counters[0], counters[1], counters[2]);
    if (counters[2] == 0) fail("STALL_DISPATCH did not count");
    core_reset(4, 0.5);
    step(12);
    read_counters(counters[0], counters[1], counters[2]);
    if (counters[0] != 0 || counters[1] != 0 || counters[2] != 0)
      fail($sformatf("stall counters %0d %0d %0d after a core reset", counters[0], counters[1], counters[2]));
    fork
      core_reset(4, 0.7);
      begin
        step(3);
        directed_q.push_back(random_group(100, 100, 10, 2));
        dec_source = SOURCE_DIRECTED;
      end
    join
    run_directed(60);

    // core reset in each cycle of an AXI write crossing to the core and a counter read crossing back
    /* verilator unroll_disable */
    for (int offset = 0; offset < 6; offset++) begin
      int id;
      start_traffic();
      step(20);
      step_to_axi();
      id = axi_push(1'b1, 8'h00, 32'(offset % 4), 4'hF, 0, 0);
      void'(axi_push(1'b0, 8'h08, '0, '0, 4, 0));
      step(offset);
      core_reset(4, 0.3);
      axi_idle();
      axi_read(8'h00, value);
      if (value != offset % 4) fail($sformatf("CONTROL %0d after a core reset during its write", value));
      after_core_reset($sformatf("core reset %0d cycles into an AXI write", offset));
    end
    axi_write(8'h00, 32'h3);
    reset_rows();
    check_free_count("core resets over written rows");
    check_axi_across_resets(0);
  endtask

  // ROWS AFTER A CORE RESET
  // A tile takes every row to hold the reset map after a core reset and
  // skips captures into it, with its clock stopped, until a group of its own.
  // Each round writes every row of every tile, resets the core, takes k + 1
  // checkpoints with empty groups and flushes to the last, so that every
  // tile restores the row of the k-th checkpoint after the reset. The
  // committed map is checked the same way with a committed flush.
  task automatic reset_rows();
    group_t g;
    bit restored [NUM_CHECKPOINTS];
    int covered;
    /* verilator unroll_disable */
    for (int k = 0; k < NUM_CHECKPOINTS; k++) begin
      be_delay_min = 0;
      be_delay_max = 4;
      /* verilator unroll_disable */
      for (int j = 0; j < NUM_CHECKPOINTS + 2; j++) directed_q.push_back(workload_group(2));
      run_directed(400);
      drain(1000);
      core_reset(4, 0.3);
      wait_dec_ready(60);
      be_delay_min = 200;
      be_delay_max = 200;
      be_release_on = 1'b0;
      g = '0;
      g.checkpoint = 1'b1;
      /* verilator unroll_disable */
      for (int j = 0; j <= k; j++) directed_q.push_back(g);
      run_directed(100);
      flush_youngest = 1'b1;
      flush_target_id = -1;
      flush_now(FLUSH_CHECKPOINT);
      flush_youngest = 1'b0;
      if (flush_target_id >= 0) restored[flush_target_id] = 1'b1;
      be_release_on = 1'b1;
      probe_map();
      drain(2000);
    end
    covered = 0;
    foreach (restored[id]) covered += int'(restored[id]);
    if (covered != NUM_CHECKPOINTS)
      fail($sformatf("bench: flushes after a core reset restored %0d of %0d rows", covered, NUM_CHECKPOINTS));

    // every register committed, then a committed flush straight after a reset
    be_delay_min = 0;
    be_delay_max = 4;
    /* verilator unroll_disable */
    for (int j = 0; j < REGS; j += SLOTS) begin
      g = '0;
      /* verilator unroll_disable */
      for (int i = 0; i < SLOTS && j + i < REGS; i++) g = with_dest(g, i, REG_W'(j + i), 1'b0, 1'b0);
      directed_q.push_back(g);
    end
    run_directed(200);
    drain(1000);
    core_reset(4, 0.3);
    wait_dec_ready(60);
    flush_now(FLUSH_COMMITTED);
    probe_map();
    drain(2000);
  endtask

  // Requests held across a reset must be taken in the first cycle after it.
  task automatic check_axi_across_resets(int dropped_needed);
    $display("AXI requests taken in the first cycle after a reset: %0d, responses dropped by an AXI reset: %0d",
             axi_first_accepts, axi_dropped);
    if (axi_first_accepts == 0) fail("no AXI request was held across a reset");
    if (axi_dropped < dropped_needed) fail("no AXI response was pending at an AXI reset");
  endtask

  task automatic test_reset_axi();
    logic [31:0] value;
    logic [31:0] counts_start [3];
    logic [31:0] counts_end [3];
    int accepted;
    int stalls;
    check_free_count("power-up reset");

    // AXI reset alone in mid-traffic: the core keeps running
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      axi_write(8'h00, 32'(k % 3));
      axi_write(8'h04, 32'(4 + k));
      start_traffic();
      be_ready_mode = READY_ALWAYS;
      axi_traffic(24);
      step(20 + random_below(10));
      accepted = accepted_groups;
      axi_reset(k < 3 ? 4 : 4 + random_below(6), 0.1 + 0.15 * k);
      step(6);
      axi_idle();
      if (accepted_groups == accepted) fail("decode stopped during an AXI reset");
      axi_read(8'h00, value);
      if (value != 3) fail($sformatf("CONTROL 0x%0h after an AXI reset, expected 3", value));
      axi_read(8'h04, value);
      if (value != NUM_CHECKPOINTS) fail($sformatf("CHECKPOINT_LIMIT %0d after an AXI reset", value));
      step(30);
      drain(2000);
    end

    // counters survive an AXI reset
    be_ready_mode = READY_LOW;
    dec_source = SOURCE_GENERATOR;
    step(30);
    dec_source = SOURCE_NONE;
    be_ready_mode = READY_ALWAYS;
    drain(400);
    read_counters(counts_start[0], counts_start[1], counts_start[2]);
    stalls = stall_cycles;
    axi_reset(4, 0.5);
    step(4);
    read_counters(counts_end[0], counts_end[1], counts_end[2]);
    if (counts_start[2] == 0 || counts_end[0] != counts_start[0] || counts_end[1] != counts_start[1] || counts_end[2] != counts_start[2] + (stall_cycles - stalls))
      fail($sformatf("stall counters changed over an AXI reset: %0d %0d %0d to %0d %0d %0d", counts_start[0], counts_start[1],
                     counts_start[2], counts_end[0], counts_end[1], counts_end[2]));

    // AXI reset in each cycle of a write crossing to the core, with groups running
    /* verilator unroll_disable */
    for (int offset = 0; offset < 6; offset++) begin
      start_traffic();
      be_ready_mode = READY_ALWAYS;
      gen_idiom_pct = 40;
      step(10);
      step_to_axi();
      void'(axi_push(1'b1, 8'h00, 32'h0, 4'hF, 2, 0));
      step(offset);
      axi_reset(4, 0.25);
      step(6);
      axi_idle();
      axi_read(8'h00, value);
      step(20);
    end

    // pending responses are dropped, and an access waits for the first cycle after
    axi_write(8'h00, 32'h1);
    void'(axi_push(1'b0, 8'h00, '0, '0, 30, 0));
    void'(axi_push(1'b1, 8'h04, 32'd7, 4'hF, 30, 0));
    step(6);
    axi_reset(4, 0.6);
    void'(axi_push(1'b0, 8'h04, '0, '0, 0, 0));
    void'(axi_push(1'b1, 8'h00, 32'h2, 4'hF, 0, 0));
    axi_idle();
    axi_read(8'h00, value);
    if (value != 2) fail($sformatf("CONTROL 0x%0h after the first write past an AXI reset", value));
    gen_idiom_pct = 10;
    drain(2000);
    probe_map();
    check_free_count("AXI resets");
    check_axi_across_resets(1);
  endtask

  task automatic test_reset_both();
    logic [31:0] value;
    check_free_count("power-up reset");
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      axi_write(8'h00, 32'(k % 3));
      axi_write(8'h04, 32'(3 + k));
      start_traffic();
      axi_traffic(24);
      step(30 + random_below(30));
      garbage_in_reset = 1'b1;
      if (k % 3 == 0) both_resets(4, 0.2 + 0.1 * k);
      else if (k % 3 == 1) begin
        fork
          core_reset(8, 0.35);
          begin
            step(random_below(4));
            axi_reset(4, 0.6);
          end
        join
      end else begin
        fork
          axi_reset(5, 0.15);
          begin
            step(1 + random_below(5));
            core_reset(4 + random_below(3), 0.8);
          end
        join
      end
      garbage_in_reset = 1'b0;
      axi_idle();
      axi_read(8'h00, value);
      if (value != 3) fail($sformatf("CONTROL 0x%0h after both resets", value));
      axi_read(8'h04, value);
      if (value != NUM_CHECKPOINTS) fail($sformatf("CHECKPOINT_LIMIT %0d after both resets", value));
      after_core_reset($sformatf("both resets %0d", k));
    end
    check_axi_across_resets(1);
  endtask

  task automatic test_axi();
    logic [31:0] value;
    int id_write;
    int id_read;

    // reset values
    axi_read(8'h00, value);
    axi_read(8'h04, value);
    axi_read(8'h08, value);
    if (value != 0) fail("STALL_TAGS not 0 after reset");
    axi_read(8'h0C, value);
    if (value != 0) fail("STALL_CHECKPOINTS not 0 after reset");
    axi_read(8'h10, value);
    if (value != 0) fail("STALL_DISPATCH not 0 after reset");
    axi_read(8'h14, value);

    // every register, low address bits ignored, wstrb
    axi_write(8'h00, 32'hFFFF_FFF0);
    axi_read(8'h00, value);
    axi_write(8'h01, 32'h0000_0002);
    axi_read(8'h03, value);
    axi_write(8'h00, 32'h0000_0001, 4'b1110);
    axi_read(8'h00, value);
    axi_write(8'h00, 32'h0000_0001, 4'b0001);
    axi_read(8'h00, value);
    axi_write(8'h04, 32'h0000_0007);
    axi_read(8'h04, value);
    axi_write(8'h06, 32'h0000_0011, 4'b0001);
    axi_read(8'h05, value);
    axi_write(8'h04, 32'h0000_0003, 4'b1110);
    axi_read(8'h04, value);
    /* verilator unroll_disable */
    for (int v = 0; v <= 31; v += 3) begin
      axi_write(8'h04, 32'(v));
      axi_read(8'h04, value);
    end

    // read-only registers ignore writes, unmapped addresses answer SLVERR
    /* verilator unroll_disable */
    for (int a = 8; a <= 20; a += 4) begin
      axi_write(8'(a), 32'hFFFF_FFFF);
      axi_read(8'(a), value);
      if (a < 20 && value != 0) fail($sformatf("stall counter at 0x%02h reads 0x%0h after a write", a, value));
    end
    /* verilator unroll_disable */
    for (int a = 24; a < 256; a += 4 + 4 * random_below(6)) begin
      axi_write(8'(a), 32'h5A5A_5A5A);
      axi_read(8'(a), value);
    end
    axi_write(8'hFC, 32'h1);
    axi_read(8'hFF, value);

    // read and write of one register in the same cycle
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      logic [7:0] address;
      address = (k % 2 == 0) ? 8'h00 : 8'h04;
      step_to_axi();
      id_write = axi_push(1'b1, address, 32'(k + 1), 4'hF, 0, 0);
      id_read = axi_push(1'b0, address, '0, '0, 0, 2);
      axi_wait(id_write);
      axi_wait(id_read);
      if (axi_accept_edge[id_write] != axi_accept_edge[id_read])
        fail("same-cycle read and write were not accepted together");
    end

    // back to back, with bready and rready held low
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++) begin
      void'(axi_push(1'b1, (k % 2 == 0) ? 8'h00 : 8'h04, 32'(random32()), 4'hF, k % 4, k % 3));
      void'(axi_push(1'b0, 8'(4 * random_below(8)), '0, '0, (k + 1) % 5, 0));
    end
    axi_idle();
    /* verilator unroll_disable */
    for (int k = 0; k < 20; k++) void'(axi_push(1'b0, 8'(4 * random_below(6)), '0, '0, 0, 0));
    /* verilator unroll_disable */
    for (int k = 0; k < 20; k++) void'(axi_push(1'b1, 8'h00, 32'(random32()), 4'(random32()), 0, 0));
    axi_idle();

    // the registers act on groups
    generator_kind = GEN_RANDOM;
    gen_idiom_pct = 40;
    dec_source = SOURCE_GENERATOR;
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      axi_write(8'h00, 32'(k % 4));
      step(20);
      axi_read(8'h14, value);
    end
    drain(1000);
    expect_status_live(0);
    axi_write(8'h00, 32'h3);
  endtask

  // CHECKPOINT RELEASES
  // A release frees the oldest checkpoint live at the start of its cycle,
  // and a group's checkpoint is live from the end of its cycle in stage A.
  // Commits are held in each form, so that a committed restore would show.
  function automatic group_t checkpoint_writer(int slot, logic [REG_W-1:0] register);
    group_t g;
    g = with_dest('0, slot, register, 1'b0, 1'b0);
    g.checkpoint = 1'b1;
    return g;
  endfunction

  task automatic expect_taken_at_once(string label);
    if (last_accept_edge != present_edge)
      fail($sformatf("bench: %s: the group first shown in cycle %0d was accepted in cycle %0d", label, present_edge,
                     last_accept_edge));
  endtask

  // A negative ID accepts any single live checkpoint.
  function automatic int expect_one_live(string label, int id);
    if (live_q.size() != 1) begin
      fail($sformatf("bench: %s: %0d checkpoints live by the model, expected one", label, live_q.size()));
      return -1;
    end
    if (id >= 0 && checkpoint_id_of(live_q[0]) != id)
      fail($sformatf("bench: %s: checkpoint %0d live by the model, expected %0d", label, checkpoint_id_of(live_q[0]),
                     id));
    return checkpoint_id_of(live_q[0]);
  endfunction

  task automatic flush_to(string label, int id);
    flush_youngest = 1'b1;
    flush_target_id = -1;
    flush_now(FLUSH_CHECKPOINT);
    flush_youngest = 1'b0;
    if (flush_target_id != id)
      fail($sformatf("bench: %s: the flush restored checkpoint %0d, expected %0d", label, flush_target_id, id));
  endtask

  task automatic expect_read(string label, logic [REG_W-1:0] register, logic [ENTRY_W-1:0] expected);
    directed_q.push_back(with_source('0, 0, 0, register));
    run_directed(100);
    if (last_source_entry !== expected)
      fail($sformatf("%s: %s reads tag %0d zero %0b, expected tag %0d zero %0b", label, reg_name(register),
                     last_source_entry[TAG_W-1:0], last_source_entry[TAG_W], expected[TAG_W-1:0], expected[TAG_W]));
  endtask

  // Nothing is live when the release comes in the cycle after the group is
  // accepted, so the group's checkpoint must survive it.
  task automatic release_before_live();
    string label = "release in the cycle after the group is accepted";
    logic [ENTRY_W-1:0] written;
    int id;
    be_retire_on = 1'b0;
    be_release_on = 1'b0;
    present_release = '{1};
    directed_q.push_back(checkpoint_writer(1, REG_W'(5)));
    run_directed(100);
    expect_taken_at_once(label);
    written = spec_map[5];
    id = expect_one_live(label, -1);
    expect_status_live(1);
    flush_to(label, id);
    expect_read(label, REG_W'(5), written);
    expect_status_live(1);
    be_retire_on = 1'b1;
    be_release_on = 1'b1;
    drain(1000);
  endtask

  // With one checkpoint live, releases in the cycle a group is accepted and
  // in its stage A cycle free the older checkpoint and find none for the second.
  task automatic release_over_allocation();
    string label = "releases in the cycles a group is accepted and allocates";
    logic [ENTRY_W-1:0] written;
    int older;
    int id;
    be_retire_on = 1'b0;
    be_release_on = 1'b0;
    directed_q.push_back(checkpoint_writer(0, REG_W'(6)));
    run_directed(100);
    step(4);
    older = expect_one_live(label, -1);
    present_release = '{0, 1};
    directed_q.push_back(checkpoint_writer(2, REG_W'(7)));
    run_directed(100);
    expect_taken_at_once(label);
    written = spec_map[7];
    id = expect_one_live(label, (older + 1) % NUM_CHECKPOINTS);
    expect_status_live(1);
    flush_to(label, id);
    expect_read(label, REG_W'(7), written);
    expect_read(label, REG_W'(6), spec_map[6]);
    be_retire_on = 1'b1;
    be_release_on = 1'b1;
    drain(1000);
  endtask

  // Two live and a flush to the younger. A release in the flush cycle is
  // older than the flush and frees the older checkpoint, the next follows
  // the restore and frees the named one, and the third finds none live while
  // a group accepted in the cycle after the flush allocates.
  task automatic release_around_flush();
    string label = "releases in the flush cycle and the two after it";
    logic [ENTRY_W-1:0] written;
    int named;
    int id;
    be_retire_on = 1'b0;
    be_release_on = 1'b0;
    /* verilator unroll_disable */
    for (int k = 0; k < 2; k++) directed_q.push_back(checkpoint_writer(k, REG_W'(8 + k)));
    run_directed(100);
    step(4);
    if (live_q.size() != 2) fail($sformatf("bench: %s: %0d checkpoints live, expected 2", label, live_q.size()));
    named = checkpoint_id_of(live_q[live_q.size()-1]);
    dec_source = SOURCE_NONE;
    directed_q.push_back(checkpoint_writer(2, REG_W'(10)));
    present_after_flush = 1'b1;
    flush_release = '{0, 1, 2};
    flush_to(label, named);
    run_directed(100);
    if (last_accept_edge != last_flush_edge + 1)
      fail($sformatf("bench: %s: the group after the flush of cycle %0d was accepted in cycle %0d", label,
                     last_flush_edge, last_accept_edge));
    written = spec_map[10];
    id = expect_one_live(label, (named + 1) % NUM_CHECKPOINTS);
    expect_status_live(1);
    flush_to(label, id);
    expect_read(label, REG_W'(10), written);
    expect_read(label, REG_W'(9), spec_map[9]);
    be_retire_on = 1'b1;
    be_release_on = 1'b1;
    drain(1000);
  endtask

  // STATUS reads accepted in F, F+1 and F+2 of flushes to the oldest of
  // several live checkpoints. The design changes the count at the end of
  // F+1, so the read in F+1 must still show the count from before the flush.
  task automatic status_around_flush();
    string label;
    int read_id;
    int accept_edge;
    int live_before;
    be_retire_on = 1'b0;
    be_release_on = 1'b0;
    /* verilator unroll_disable */
    for (int offset = 0; offset < 3; offset++) begin
      label = $sformatf("STATUS read in F+%0d", offset);
      /* verilator unroll_disable */
      for (int k = 0; k < 2; k++) directed_q.push_back(checkpoint_writer(k, REG_W'(11 + k)));
      run_directed(100);
      step(4);
      live_before = live_q.size();

      // Reads are accepted on odd edges only. One queued just after an even
      // edge is accepted three edges later and one queued after an odd edge
      // four later, and a flush is applied two edges after its request.
      while (edge_count % 2 != (offset == 2 ? 1 : 0)) step(1);
      read_id = axi_push(1'b0, 8'h14, '0, '0, 0, 0);
      accept_edge = edge_count + (edge_count % 2 == 0 ? 3 : 4);
      while (edge_count < accept_edge - offset - 2) step(1);
      flush_oldest = 1'b1;
      flush_now(FLUSH_CHECKPOINT);
      flush_oldest = 1'b0;
      axi_wait(read_id);

      if (!axi_accept_edge.exists(read_id) || axi_accept_edge[read_id] != last_flush_edge + offset)
        fail($sformatf("bench: %s: the read was accepted at edge %0d, the flush applied at edge %0d", label,
                       axi_accept_edge.exists(read_id) ? axi_accept_edge[read_id] : -1, last_flush_edge));
      if (last_flush_live != live_before || live_q.size() == live_before)
        fail($sformatf("bench: %s: %0d live before the flush and %0d after it, expected a change from %0d", label,
                       last_flush_live, live_q.size(), live_before));
      $display("%s: read accepted at edge %0d, flush at edge %0d, %0d live before the restore and %0d after, STATUS showed %0d",
               label, axi_accept_edge[read_id], last_flush_edge, live_before, live_q.size(), axi_data[read_id][4:0]);
    end
    be_retire_on = 1'b1;
    be_release_on = 1'b1;
    drain(1000);
  endtask

  // Groups with a checkpoint and no destination wait on the port with the
  // limit reached. A release in a cycle with no allocation leaves room for
  // one, so dec_ready must be high in the next cycle and that cycle is no stall.
  task automatic release_at_limit(int limit, int rounds);
    string label;
    logic [31:0] counts_start [3];
    logic [31:0] counts_end [3];
    int stalls;
    int expected;
    int required;
    int start;
    group_t g;
    label = $sformatf("release at a limit of %0d", limit);
    axi_write(8'h04, 32'(limit));
    step(TAG_SETTLE + 4);
    be_retire_on = 1'b0;
    be_release_on = 1'b0;
    read_counters(counts_start[0], counts_start[1], counts_start[2]);
    stalls = stall_cycles;
    expected = checkpoint_stalls;
    required = ready_required;
    /* verilator unroll_disable */
    for (int k = 0; k < limit + rounds + 2; k++) begin
      g = with_source('0, 0, 0, random_register(2));
      g.checkpoint = 1'b1;
      directed_q.push_back(g);
    end
    dec_source = SOURCE_DIRECTED;
    /* verilator unroll_disable */
    for (int r = 0; r < rounds; r++) begin
      int release_edge;
      start = edge_count;
      while (!(live_q.size() == limit && dec_valid && !dec_ready && edge_count - last_accept_edge > 3)) begin
        if (edge_count - start > 200) begin
          fail($sformatf("%s: no stall with %0d live", label, limit));
          break;
        end
        step(1);
      end
      step(r % 3);
      release_edge = edge_count + 2;
      release_cycles.push_back(release_edge);
      while (edge_count < release_edge) step(1);
      // dec_ready as seen now is the value for the cycle after the release
      if (live_q.size() != limit - 1)
        fail($sformatf("bench: %s: %0d live after the release, expected %0d", label, live_q.size(), limit - 1));
      if (!dec_ready)
        fail($sformatf("%s: dec_ready low in the cycle after a release that left %0d live with no allocation",
                       label, limit - 1));
    end

    // let the last group in, so that no stall is counted while the counters are read
    dec_source = SOURCE_NONE;
    directed_q.delete();
    start = edge_count;
    while (dec_present && edge_count - start < 100) begin
      release_cycles.push_back(edge_count + 2);
      step(3);
    end
    step(4);
    read_counters(counts_end[0], counts_end[1], counts_end[2]);
    stalls = stall_cycles - stalls;
    expected = checkpoint_stalls - expected;
    $display("%s: %0d stalled cycles, %0d by the checkpoint term, STALL_CHECKPOINTS rose by %0d, dec_ready required high in %0d cycles",
             label, stalls, expected, counts_end[1] - counts_start[1], ready_required - required);
    if (counts_end[1] - counts_start[1] != expected)
      fail($sformatf("%s: STALL_CHECKPOINTS rose by %0d, expected %0d", label, counts_end[1] - counts_start[1],
                     expected));
    if (expected != stalls)
      fail($sformatf("%s: %0d stalled cycles, %0d of them by the checkpoint term", label, stalls, expected));
    if (counts_end[0] != counts_start[0] || counts_end[2] != counts_start[2])
      fail($sformatf("%s: tag or dispatch stall counter moved", label));
    if (ready_required - required < rounds)
      fail($sformatf("bench: %s: dec_ready required high in only %0d cycles", label, ready_required - required));
    axi_write(8'h04, 32'(NUM_CHECKPOINTS));
    be_retire_on = 1'b1;
    be_release_on = 1'b1;
    drain(1000);
  endtask

  // Empty groups with checkpoints at one a cycle and releases at random,
  // so that releases meet allocations, stalls and empty live sets, under
  // several limits. The counter must follow the rule over each round.
  task automatic random_releases();
    int limits [4] = '{2, 3, 5, NUM_CHECKPOINTS};
    logic [31:0] counts_start [3];
    logic [31:0] counts_end [3];
    logic [31:0] value;
    int expected;
    int required;
    int start;
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++) begin
      axi_write(8'h04, 32'(limits[round]));
      step(TAG_SETTLE + 4);
      read_counters(counts_start[0], counts_start[1], counts_start[2]);
      expected = checkpoint_stalls;
      required = ready_required;
      be_retire_on = 1'b1;
      be_release_on = 1'b0;
      be_delay_min = 0;
      be_delay_max = 10;
      release_pct = 20 + 10 * round;
      generator_kind = GEN_RANDOM;
      gen_density = 0;
      gen_checkpoint_pct = 80;
      dec_gap_pct = 10;
      dec_source = SOURCE_GENERATOR;
      /* verilator unroll_disable */
      for (int k = 0; k < 6; k++) begin
        step(40);
        axi_read(8'h14, value);
      end
      dec_source = SOURCE_NONE;
      start = edge_count;
      while (dec_present && edge_count - start < 200) step(1);
      step(4);
      read_counters(counts_end[0], counts_end[1], counts_end[2]);
      expected = checkpoint_stalls - expected;
      $display("random releases at a limit of %0d: %0d checkpoint stall cycles by the rule, STALL_CHECKPOINTS rose by %0d, dec_ready required high in %0d cycles",
               limits[round], expected, counts_end[1] - counts_start[1], ready_required - required);
      if (counts_end[1] - counts_start[1] != expected)
        fail($sformatf("random releases at a limit of %0d: STALL_CHECKPOINTS rose by %0d, expected %0d", limits[round],
                       counts_end[1] - counts_start[1], expected));
      if (ready_required == required)
        fail($sformatf("bench: random releases at a limit of %0d: dec_ready never required high", limits[round]));
      release_pct = 0;
      dec_gap_pct = 0;
      gen_density = 70;
      gen_checkpoint_pct = 30;
      be_release_on = 1'b1;
      drain(1000);
    end
    axi_write(8'h04, 32'(NUM_CHECKPOINTS));
  endtask

  task automatic test_release();
    release_before_live();
    release_over_allocation();
    release_around_flush();
    status_around_flush();
    release_at_limit(3, 6);
    random_releases();
    probe_map();
    check_free_count("checkpoint releases");
  endtask

  // MAIN
  initial begin
    int seed;
    dec_valid = 1'b0;
    dec_group = '0;
    dec_slot_valid = '0;
    dec_src_valid = '0;
    dec_src_reg = '0;
    dec_dst_valid = '0;
    dec_dst_reg = '0;
    dec_zero_idiom = '0;
    dec_move_idiom = '0;
    dec_checkpoint = 1'b0;
    dispatch_ready = 1'b0;
    retire_valid = '0;
    retire_squash = '0;
    retire_reg = '0;
    retire_tag = '0;
    retire_zero = '0;
    retire_free_tag = '0;
    retire_checkpoint = 1'b0;
    flush_valid = 1'b0;
    flush_committed = 1'b0;
    flush_checkpoint = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    write_current = '0;
    read_current = '0;
    write_held_resp = '0;
    read_held_resp = '0;
    read_held_data = '0;
    held_squashed = 1'b0;
    held_payload = '0;
    /* verilator unroll_disable */
    for (int e = 0; e < HISTORY; e++) begin
      control_history[e] = 4'b1000;
      limit_history[e] = NUM_CHECKPOINTS;
      live_history[e] = 0;
      ready_history[e] = 1'b0;
      held_history[e] = 0;
      claim_history[e] = 0;
      flush_history[e] = 1'b0;
      tags_history[e] = 1'b0;
    end
    /* verilator unroll_disable */
    for (int c = 0; c < NUM_CHECKPOINTS; c++) begin
      /* verilator unroll_disable */
      for (int r = 0; r < REGS; r++) checkpoint_map[c][r] = '0;
    end
    core_model_reset();

    void'($value$plusargs("test=%s", test_name));
    seed = 0;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(random32());
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    list_check_on = test_name inside {"workload", "idle", "intonly"};

    power_up();
    case (test_name)
      "workload": test_workload(2);
      "idle": test_idle();
      "intonly": test_workload(0);
      "directed": test_directed();
      "flush": test_flush();
      "backpressure": test_backpressure();
      "exhaust": test_exhaust();
      "retire": begin
        // the sign-off bench allows twelve runs, so the release checks share this one
        test_release();
        core_reset(4, 0.3);
        wait_dec_ready(60);
        test_retire();
      end
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "axi": test_axi();
      "release": test_release();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain(2000);
    if (expect_q.size() != 0) fail($sformatf("%0d groups never dispatched", expect_q.size()));

    $display("groups accepted %0d, dispatched %0d, squashed %0d, dropped %0d, flushes %0d, core resets %0d",
             accepted_groups, dispatched_groups, squashed_groups, dropped_groups, flushes_seen, core_resets_seen);
    $display("dec_ready required high by the rule in %0d cycles", ready_required);
    if (list_check_on) report_list_gates();
    report_tile_gates();
    report_root_gates();
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(period_ns * 400000.0);
    $display("watchdog: %0d cycles without finishing", edge_count);
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge clk)
    if (errors > MAX_ERRORS) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end

endmodule
