// Ten-wide register rename unit with eight map-table tiles.
module rename_unit
  import rename_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         axi_clk,
  input  logic                         axi_rst_n,

  // DECODE GROUP IN
  input  logic                         dec_valid,
  output logic                         dec_ready,
  input  logic [SLOTS-1:0]             dec_slot_valid,
  input  logic [SRC_PORTS-1:0]         dec_src_valid,
  input  logic [SRC_PORTS*REG_W-1:0]   dec_src_reg,
  input  logic [SLOTS-1:0]             dec_dst_valid,
  input  logic [SLOTS*REG_W-1:0]       dec_dst_reg,
  input  logic [SLOTS-1:0]             dec_zero_idiom,
  input  logic [SLOTS-1:0]             dec_move_idiom,
  input  logic                         dec_checkpoint,

  // DISPATCH OUT
  output logic                         dispatch_valid,
  input  logic                         dispatch_ready,
  output logic                         dispatch_squashed,
  output logic [SLOTS-1:0]             dispatch_slot_valid,
  output logic [SRC_PORTS*TAG_W-1:0]   dispatch_src_tag,
  output logic [SRC_PORTS-1:0]         dispatch_src_zero,
  output logic [SLOTS-1:0]             dispatch_dst_valid,
  output logic [SLOTS*TAG_W-1:0]       dispatch_dst_tag,
  output logic [SLOTS*TAG_W-1:0]       dispatch_old_tag,
  output logic [SLOTS-1:0]             dispatch_zero_idiom,
  output logic [SLOTS-1:0]             dispatch_move_idiom,
  output logic                         dispatch_checkpoint,
  output logic [CKPT_W-1:0]            dispatch_checkpoint_id,

  // RETIRE IN
  input  logic [SLOTS-1:0]             retire_valid,
  input  logic [SLOTS-1:0]             retire_squash,
  input  logic [SLOTS*REG_W-1:0]       retire_reg,
  input  logic [SLOTS*TAG_W-1:0]       retire_tag,
  input  logic [SLOTS-1:0]             retire_zero,
  input  logic [SLOTS*TAG_W-1:0]       retire_free_tag,
  input  logic                         retire_checkpoint,

  // FLUSH IN
  input  logic                         flush_valid,
  input  logic                         flush_committed,
  input  logic [CKPT_W-1:0]            flush_checkpoint,

  // AXI4-LITE
  input  logic                         s_axi_awvalid,
  output logic                         s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]                   s_axi_awaddr,    // [1:0] ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic                         s_axi_wvalid,
  output logic                         s_axi_wready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                  s_axi_wdata,     // byte lane 0 only
  input  logic [3:0]                   s_axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic                         s_axi_bvalid,
  input  logic                         s_axi_bready,
  output logic [1:0]                   s_axi_bresp,
  input  logic                         s_axi_arvalid,
  output logic                         s_axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]                   s_axi_araddr,    // [1:0] ignored
  // verilator lint_on UNUSEDSIGNAL
  output logic                         s_axi_rvalid,
  input  logic                         s_axi_rready,
  output logic [31:0]                  s_axi_rdata,
  output logic [1:0]                   s_axi_rresp,

  // SCAN
  input  logic                         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]       scan_in,         // top chains stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  localparam int OCC_W = $clog2(QUEUE_DEPTH + 1);
  localparam int DISPATCH_RESERVE = 2;     // group accepted now and the next one

  // RESETS
  logic core_rst_n;
  logic axi_rst_n_sync;

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk         (axi_clk),
    .rst_n_async (axi_rst_n),
    .rst_n_sync  (axi_rst_n_sync)
  );

  // D REGISTER
  logic                       dec_ready_q;
  logic [2:0]                 stall_cause_q;     // tags, checkpoints, dispatch
  logic                       d_valid;
  logic                       d_clk;
  logic [SLOTS-1:0]           d_slot_valid;
  logic [SRC_PORTS-1:0]       d_src_valid;
  logic [SRC_PORTS*REG_W-1:0] d_src_reg;
  logic [SLOTS-1:0]           d_dst_valid;
  logic [SLOTS*REG_W-1:0]     d_dst_reg;
  logic [SLOTS-1:0]           d_zero_idiom;
  logic [SLOTS-1:0]           d_move_idiom;
  logic                       d_checkpoint;

  // The data register loads whenever dec_ready is high, because its clock
  // gate cannot wait for dec_valid, which arrives late in the cycle.
  clock_gate u_d_gate (
    .clk         (clk),
    .enable      (dec_ready_q | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_slot_valid <= dec_slot_valid;
    d_src_valid <= dec_src_valid;
    d_src_reg <= dec_src_reg;
    d_dst_valid <= dec_dst_valid;
    d_dst_reg <= dec_dst_reg;
    d_zero_idiom <= dec_zero_idiom;
    d_move_idiom <= dec_move_idiom;
    d_checkpoint <= dec_checkpoint;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= dec_valid && dec_ready_q && !flush_valid;
    end
  end

  // STAGE A
  logic                       zero_idiom_enable;
  logic                       move_idiom_enable;
  logic [SLOTS-1:0]           slot_dst;
  logic [SLOTS-1:0]           dst_class;
  logic [SLOTS-1:0]           zero_take;
  logic [SLOTS-1:0]           move_mark;
  logic [SLOTS-1:0]           need_int;
  logic [SLOTS-1:0]           need_vec;
  logic [SLOTS*TAG_W-1:0]     int_head;
  logic [SLOTS*TAG_W-1:0]     vec_head;
  logic [SLOTS*TAG_W-1:0]     new_tag;
  logic [SLOTS-1:0]           int_pop;
  logic [SLOTS-1:0]           vec_pop;
  logic                       int_pop_request;
  logic                       vec_pop_request;
  logic                       allocate;
  logic [CKPT_W-1:0]          alloc_id;

  // tag need
  for (genvar i = 0; i < SLOTS; i++) begin : g_need
    assign slot_dst[i] = d_slot_valid[i] && d_dst_valid[i];
    assign dst_class[i] = d_dst_reg[i*REG_W + REG_W - 1];
    assign zero_take[i] = slot_dst[i] && d_zero_idiom[i] && zero_idiom_enable;
    assign move_mark[i] = slot_dst[i] && d_move_idiom[i] && move_idiom_enable && !zero_take[i];
    assign need_int[i] = slot_dst[i] && !zero_take[i] && !dst_class[i];
    assign need_vec[i] = slot_dst[i] && !zero_take[i] && dst_class[i];
  end

  // tag selection
  // Slot i takes the head of column i of its class, so no slot waits for the
  // tag need of the slots before it.
  for (genvar i = 0; i < SLOTS; i++) begin : g_tag
    assign new_tag[i*TAG_W +: TAG_W] = ({TAG_W{need_int[i]}} & int_head[i*TAG_W +: TAG_W])
                                     | ({TAG_W{need_vec[i]}} & vec_head[i*TAG_W +: TAG_W]);
  end

  // pops
  // The flush pin kills allocation for the group in D, which is dropped.
  assign int_pop = need_int & {SLOTS{d_valid && !flush_valid}};
  assign vec_pop = need_vec & {SLOTS{d_valid && !flush_valid}};
  assign int_pop_request = |need_int && d_valid;
  assign vec_pop_request = |need_vec && d_valid;

  assign allocate = d_valid && d_checkpoint && !flush_valid;

  // BROADCAST TO THE TILES
  // The fields that come from logic are kept as nets, so that synthesis
  // leaves one copy on the spine for the tiles' hold gates to share. A keep
  // on a field that is a register output would rename the register and take
  // it out of the D register's placement guide.
  logic                       grp_valid;
  logic                       grp_load;
  (* keep *)
  logic [SRC_PORTS-1:0]       grp_src_valid;
  logic [SRC_PORTS*REG_W-1:0] grp_src_reg;
  (* keep *)
  logic [SLOTS-1:0]           grp_dst_valid;
  logic [SLOTS*REG_W-1:0]     grp_dst_reg;
  (* keep *)
  logic [SLOTS*ENTRY_W-1:0]   grp_dst_entry;
  logic                       grp_checkpoint;
  logic [CKPT_W-1:0]          grp_checkpoint_id;

  // The flush pin is kept off the long broadcast. A group in D during a flush
  // reaches stage R in the cycle of the restore, which takes priority in the
  // tiles, and the top drops its results in stage M.
  assign grp_valid = d_valid;
  assign grp_load = d_valid;
  assign grp_src_reg = d_src_reg;
  assign grp_dst_valid = slot_dst;
  assign grp_dst_reg = d_dst_reg;
  assign grp_checkpoint = d_checkpoint;
  assign grp_checkpoint_id = alloc_id;

  for (genvar s = 0; s < SRC_PORTS; s++) begin : g_src
    assign grp_src_valid[s] = d_slot_valid[s / SRCS] && d_src_valid[s];
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    assign grp_dst_entry[i*ENTRY_W +: ENTRY_W] = {zero_take[i], new_tag[i*TAG_W +: TAG_W]};
  end

  // CHECKPOINTS
  logic                       restore_valid;
  logic                       restore_committed;
  logic [CKPT_W-1:0]          restore_checkpoint;
  logic [CKPT_W-1:0]          checkpoint_limit;
  logic [CKPT_W-1:0]          live_count;
  logic                       limit_ok;

  rename_checkpoints u_checkpoints (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .alloc              (allocate),
    .alloc_id           (alloc_id),
    .retire_checkpoint  (retire_checkpoint),
    .flush_valid        (flush_valid),
    .flush_committed    (flush_committed),
    .flush_checkpoint   (flush_checkpoint),
    .limit              (checkpoint_limit),
    .dec_ready          (dec_ready_q),
    .limit_ok           (limit_ok),
    .live_count         (live_count),
    .restore_valid      (restore_valid),
    .restore_committed  (restore_committed),
    .restore_checkpoint (restore_checkpoint)
  );

  // RETIRE REGISTER
  logic [SLOTS-1:0]           retire_valid_q;
  logic [SLOTS-1:0]           commit_valid;
  logic [SLOTS*REG_W-1:0]     commit_reg;
  logic [SLOTS*ENTRY_W-1:0]   commit_entry;
  logic [SLOTS*TAG_W-1:0]     free_tag_q;
  logic [SLOTS-1:0]           int_free_valid;
  logic [SLOTS-1:0]           vec_free_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      retire_valid_q <= '0;
      commit_valid <= '0;
    end else begin
      retire_valid_q <= retire_valid;
      commit_valid <= retire_valid & ~retire_squash;
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_retire
    logic [REG_W-1:0]   reg_q;
    logic [ENTRY_W-1:0] entry_q;
    logic [TAG_W-1:0]   free_q;
    logic               retire_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (retire_valid[i] | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (retire_clk)
    );

    always_ff @(posedge retire_clk) begin
      reg_q <= retire_reg[i*REG_W +: REG_W];
      entry_q <= {retire_zero[i], retire_tag[i*TAG_W +: TAG_W]};
      free_q <= retire_free_tag[i*TAG_W +: TAG_W];
    end

    assign commit_reg[i*REG_W +: REG_W] = reg_q;
    assign commit_entry[i*ENTRY_W +: ENTRY_W] = entry_q;
    assign free_tag_q[i*TAG_W +: TAG_W] = free_q;
    assign int_free_valid[i] = retire_valid_q[i] && !reg_q[REG_W-1];
    assign vec_free_valid[i] = retire_valid_q[i] && reg_q[REG_W-1];
  end

  // FREE LISTS
  logic int_reserve_ok;
  logic vec_reserve_ok;

  rename_free_list u_int_free (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .free_valid  (int_free_valid),
    .free_tag    (free_tag_q),
    .pop         (int_pop),
    .pop_request (int_pop_request),
    .head_tag    (int_head),
    .reserve_ok  (int_reserve_ok)
  );

  rename_free_list u_vec_free (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .free_valid  (vec_free_valid),
    .free_tag    (free_tag_q),
    .pop         (vec_pop),
    .pop_request (vec_pop_request),
    .head_tag    (vec_head),
    .reserve_ok  (vec_reserve_ok)
  );

  // TOP PIPELINE
  // The fields that the tiles do not return travel beside them from A to M.
  logic                       r_valid;
  logic                       r_clk;
  logic [SLOTS-1:0]           r_slot_valid;
  logic [SLOTS-1:0]           r_dst_valid;
  logic [SLOTS*TAG_W-1:0]     r_dst_tag;
  logic [SLOTS-1:0]           r_zero_idiom;
  logic [SLOTS-1:0]           r_move_idiom;
  logic                       r_checkpoint;
  logic [CKPT_W-1:0]          r_checkpoint_id;

  logic                       m_valid;
  logic                       m_clk;
  logic [SLOTS-1:0]           m_slot_valid;
  logic [SLOTS-1:0]           m_dst_valid;
  logic [SLOTS*TAG_W-1:0]     m_dst_tag;
  logic [SLOTS-1:0]           m_zero_idiom;
  logic [SLOTS-1:0]           m_move_idiom;
  logic                       m_checkpoint;
  logic [CKPT_W-1:0]          m_checkpoint_id;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      r_valid <= 1'b0;
      m_valid <= 1'b0;
    end else begin
      r_valid <= d_valid && !flush_valid;
      m_valid <= r_valid;
    end
  end

  clock_gate u_r_gate (
    .clk         (clk),
    .enable      (d_valid | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_slot_valid <= d_slot_valid;
    r_dst_valid <= slot_dst;
    r_dst_tag <= new_tag;
    r_zero_idiom <= zero_take;
    r_move_idiom <= move_mark;
    r_checkpoint <= d_checkpoint;
    r_checkpoint_id <= d_checkpoint ? alloc_id : '0;
  end

  clock_gate u_m_gate (
    .clk         (clk),
    .enable      (r_valid | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_slot_valid <= r_slot_valid;
    m_dst_valid <= r_dst_valid;
    m_dst_tag <= r_dst_tag;
    m_zero_idiom <= r_zero_idiom;
    m_move_idiom <= r_move_idiom;
    m_checkpoint <= r_checkpoint;
    m_checkpoint_id <= r_checkpoint_id;
  end

  // ROW HOLD
  // A row's group fields are held at zero while the group in D has no
  // register of the row's class, and its commit fields while the retire
  // register has no commit of that class. A held tile owns nothing, so it
  // neither loads nor writes, and checkpoint capture stays on the shared
  // grp_checkpoint. The enables are registered, because the broadcast has
  // no room for the class OR in front of the tile pins.
  localparam int ROWS = 2;                 // row = register class
  localparam int ROW_TILES = TILES / ROWS;

  logic [ROWS-1:0]            group_has_class;
  logic [ROWS-1:0]            retire_has_class;
  logic [SRC_PORTS-1:0]       tile_src_valid [TILES];
  logic [SRC_PORTS*REG_W-1:0] tile_src_reg [TILES];
  logic [SLOTS-1:0]           tile_dst_valid [TILES];
  logic [SLOTS*REG_W-1:0]     tile_dst_reg [TILES];
  logic [SLOTS*ENTRY_W-1:0]   tile_dst_entry [TILES];
  logic [SLOTS-1:0]           tile_commit_valid [TILES];
  logic [SLOTS*REG_W-1:0]     tile_commit_reg [TILES];
  logic [SLOTS*ENTRY_W-1:0]   tile_commit_entry [TILES];
  logic [TILES-1:0]           group_enable;
  logic [TILES-1:0]           commit_enable;
  logic [TILES-1:0]           tile_class_active;

  // class presence
  // Slot valids are left out to keep the decode inputs' paths short. An
  // invalid slot that still carries a valid source of a class only costs power.
  for (genvar c = 0; c < ROWS; c++) begin : g_class
    logic [SRC_PORTS-1:0] src_match;
    logic [SLOTS-1:0]     dst_match;
    logic [SLOTS-1:0]     commit_match;

    for (genvar s = 0; s < SRC_PORTS; s++) begin : g_src
      assign src_match[s] = dec_src_valid[s] && dec_src_reg[s*REG_W + REG_W - 1] == 1'(c);
    end

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      assign dst_match[i] = dec_dst_valid[i] && dec_dst_reg[i*REG_W + REG_W - 1] == 1'(c);
      assign commit_match[i] = retire_valid[i] && !retire_squash[i] && retire_reg[i*REG_W + REG_W - 1] == 1'(c);
    end

    assign group_has_class[c] = |src_match || |dst_match;
    assign retire_has_class[c] = |commit_match;
  end

  // group hold
  // Every tile has an enable flop of its own, marked keep, because synthesis
  // would otherwise merge the four of a row and feed one gated copy of the
  // broadcast to the whole row. The block carries the D register's prefix so
  // that the flops start placement in its guide, since the decode inputs
  // leave little time to reach the tiles.
  for (genvar t = 0; t < TILES; t++) begin : d_group_hold
    logic enable;

    (* keep *)
    always_ff @(posedge d_clk) begin
      enable <= group_has_class[t / ROW_TILES];
    end

    assign group_enable[t] = enable;
    assign tile_src_valid[t] = grp_src_valid & {SRC_PORTS{enable}};
    assign tile_src_reg[t] = grp_src_reg & {SRC_PORTS*REG_W{enable}};
    assign tile_dst_valid[t] = grp_dst_valid & {SLOTS{enable}};
    assign tile_dst_reg[t] = grp_dst_reg & {SLOTS*REG_W{enable}};
    assign tile_dst_entry[t] = grp_dst_entry & {SLOTS*ENTRY_W{enable}};
  end

  // commit hold
  // The enable holds through cycles without a retire, as the retire register
  // does, so that the held commit fields stay still then.
  for (genvar t = 0; t < TILES; t++) begin : g_commit_hold
    logic enable;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        enable <= 1'b0;
      end else if (|retire_valid) begin
        enable <= retire_has_class[t / ROW_TILES];
      end
    end

    assign commit_enable[t] = enable;
    assign tile_commit_valid[t] = commit_valid & {SLOTS{enable}};
    assign tile_commit_reg[t] = commit_reg & {SLOTS*REG_W{enable}};
    assign tile_commit_entry[t] = commit_entry & {SLOTS*ENTRY_W{enable}};
  end

  // tile clock wake
  // A tile gates its own clock off unless this flag or its own state calls
  // for it. The flag covers every cycle in which the held fields can load
  // the tile's input register or write its committed map.
  assign tile_class_active = (group_enable & {TILES{grp_load}}) | (commit_enable & {TILES{|commit_valid}});

  // TILES
  logic [SRC_PORTS*ENTRY_W-1:0] res_src_entry [TILES];
  logic [SLOTS*TAG_W-1:0]       res_old_tag [TILES];

  rename_tile u_tile_0 (
    .*,
    .rst_n         (core_rst_n),
    .tile_id       (3'd0),
    .class_active  (tile_class_active[0]),
    .grp_src_valid (tile_src_valid[0]),
    .grp_src_reg   (tile_src_reg[0]),
    .grp_dst_valid (tile_dst_valid[0]),
    .grp_dst_reg   (tile_dst_reg[0]),
    .grp_dst_entry (tile_dst_entry[0]),
    .commit_valid  (tile_commit_valid[0]),
    .commit_reg    (tile_commit_reg[0]),
    .commit_entry  (tile_commit_entry[0]),
    .res_src_entry (res_src_entry[0]),
    .res_old_tag   (res_old_tag[0]),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  rename_tile u_tile_1 (
    .*,
    .rst_n         (core_rst_n),
    .tile_id       (3'd1),
    .class_active  (tile_class_active[1]),
    .grp_src_valid (tile_src_valid[1]),
    .grp_src_reg   (tile_src_reg[1]),
    .grp_dst_valid (tile_dst_valid[1]),
    .grp_dst_reg   (tile_dst_reg[1]),
    .grp_dst_entry (tile_dst_entry[1]),
    .commit_valid  (tile_commit_valid[1]),
    .commit_reg    (tile_commit_reg[1]),
    .commit_entry  (tile_commit_entry[1]),
    .res_src_entry (res_src_entry[1]),
    .res_old_tag   (res_old_tag[1]),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  rename_tile u_tile_2 (
    .*,
    .rst_n         (core_rst_n),
    .tile_id       (3'd2),
    .class_active  (tile_class_active[2]),
    .grp_src_valid (tile_src_valid[2]),
    .grp_src_reg   (tile_src_reg[2]),
    .grp_dst_valid (tile_dst_valid[2]),
    .grp_dst_reg   (tile_dst_reg[2]),
    .grp_dst_entry (tile_dst_entry[2]),
    .commit_valid  (tile_commit_valid[2]),
    .commit_reg    (tile_commit_reg[2]),
    .commit_entry  (tile_commit_entry[2]),
    .res_src_entry (res_src_entry[2]),
    .res_old_tag   (res_old_tag[2]),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  rename_tile u_tile_3 (
    .*,
    .rst_n         (core_rst_n),
    .tile_id       (3'd3),
    .class_active  (tile_class_active[3]),
    .grp_src_valid (tile_src_valid[3]),
    .grp_src_reg   (tile_src_reg[3]),
    .grp_dst_valid (tile_dst_valid[3]),
    .grp_dst_reg   (tile_dst_reg[3]),
    .grp_dst_entry (tile_dst_entry[3]),
    .commit_valid  (tile_commit_valid[3]),
    .commit_reg    (tile_commit_reg[3]),
    .commit_entry  (tile_commit_entry[3]),
    .res_src_entry (res_src_entry[3]),
    .res_old_tag   (res_old_tag[3]),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  rename_tile u_tile_4 (
    .*,
    .rst_n         (core_rst_n),
    .tile_id       (3'd4),
    .class_active  (tile_class_active[4]),
    .grp_src_valid (tile_src_valid[4]),
    .grp_src_reg   (tile_src_reg[4]),
    .grp_dst_valid (tile_dst_valid[4]),
    .grp_dst_reg   (tile_dst_reg[4]),
    .grp_dst_entry (tile_dst_entry[4]),
    .commit_valid  (tile_commit_valid[4]),
    .commit_reg    (tile_commit_reg[4]),
    .commit_entry  (tile_commit_entry[4]),
    .res_src_entry (res_src_entry[4]),
    .res_old_tag   (res_old_tag[4]),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8])
  );

  rename_tile u_tile_5 (
    .*,
    .rst_n         (core_rst_n),
    .tile_id       (3'd5),
    .class_active  (tile_class_active[5]),
    .grp_src_valid (tile_src_valid[5]),
    .grp_src_reg   (tile_src_reg[5]),
    .grp_dst_valid (tile_dst_valid[5]),
    .grp_dst_reg   (tile_dst_reg[5]),
    .grp_dst_entry (tile_dst_entry[5]),
    .commit_valid  (tile_commit_valid[5]),
    .commit_reg    (tile_commit_reg[5]),
    .commit_entry  (tile_commit_entry[5]),
    .res_src_entry (res_src_entry[5]),
    .res_old_tag   (res_old_tag[5]),
    .scan_in       (scan_in[11:10]),
    .scan_out      (scan_out[11:10])
  );

  rename_tile u_tile_6 (
    .*,
    .rst_n         (core_rst_n),
    .tile_id       (3'd6),
    .class_active  (tile_class_active[6]),
    .grp_src_valid (tile_src_valid[6]),
    .grp_src_reg   (tile_src_reg[6]),
    .grp_dst_valid (tile_dst_valid[6]),
    .grp_dst_reg   (tile_dst_reg[6]),
    .grp_dst_entry (tile_dst_entry[6]),
    .commit_valid  (tile_commit_valid[6]),
    .commit_reg    (tile_commit_reg[6]),
    .commit_entry  (tile_commit_entry[6]),
    .res_src_entry (res_src_entry[6]),
    .res_old_tag   (res_old_tag[6]),
    .scan_in       (scan_in[13:12]),
    .scan_out      (scan_out[13:12])
  );

  rename_tile u_tile_7 (
    .*,
    .rst_n         (core_rst_n),
    .tile_id       (3'd7),
    .class_active  (tile_class_active[7]),
    .grp_src_valid (tile_src_valid[7]),
    .grp_src_reg   (tile_src_reg[7]),
    .grp_dst_valid (tile_dst_valid[7]),
    .grp_dst_reg   (tile_dst_reg[7]),
    .grp_dst_entry (tile_dst_entry[7]),
    .commit_valid  (tile_commit_valid[7]),
    .commit_reg    (tile_commit_reg[7]),
    .commit_entry  (tile_commit_entry[7]),
    .res_src_entry (res_src_entry[7]),
    .res_old_tag   (res_old_tag[7]),
    .scan_in       (scan_in[15:14]),
    .scan_out      (scan_out[15:14])
  );

  // MERGE
  // A tile returns zeros for registers it does not own and after an idle
  // cycle, so the results combine by OR. The OR runs as a chain from west to
  // east, one column of two tiles at a time, so that the spine carries one
  // merged bus and not every tile's results to a single tree.
  localparam int MERGE_W = SRC_PORTS * ENTRY_W + SLOTS * TAG_W;

  logic [MERGE_W-1:0]           merge_chain [TILES/2+1];
  logic [SRC_PORTS*ENTRY_W-1:0] merged_src_entry;
  logic [SLOTS*TAG_W-1:0]       merged_old_tag;
  logic [SRC_PORTS*TAG_W-1:0]   merged_src_tag;
  logic [SRC_PORTS-1:0]         merged_src_zero;

  assign merge_chain[0] = '0;

  for (genvar c = 0; c < TILES / 2; c++) begin : g_column
    rename_merge_column u_merge (
      .from_west (merge_chain[c]),
      .north     ({res_old_tag[c], res_src_entry[c]}),
      .south     ({res_old_tag[c+TILES/2], res_src_entry[c+TILES/2]}),
      .to_east   (merge_chain[c+1])
    );
  end

  assign {merged_old_tag, merged_src_entry} = merge_chain[TILES/2];

  for (genvar s = 0; s < SRC_PORTS; s++) begin : g_merge
    assign {merged_src_zero[s], merged_src_tag[s*TAG_W +: TAG_W]} = merged_src_entry[s*ENTRY_W +: ENTRY_W];
  end

  // DISPATCH QUEUE
  logic [OCC_W-1:0] occupancy_written;

  rename_dispatch_queue u_queue (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .write_valid            (m_valid),
    .write_slot_valid       (m_slot_valid),
    .write_src_tag          (merged_src_tag),
    .write_src_zero         (merged_src_zero),
    .write_dst_valid        (m_dst_valid),
    .write_dst_tag          (m_dst_tag),
    .write_old_tag          (merged_old_tag),
    .write_zero_idiom       (m_zero_idiom),
    .write_move_idiom       (m_move_idiom),
    .write_checkpoint       (m_checkpoint),
    .write_checkpoint_id    (m_checkpoint_id),
    .squash                 (restore_valid),
    .occupancy_written      (occupancy_written),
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
    .dispatch_checkpoint_id (dispatch_checkpoint_id)
  );

  // DECODE READY
  // The queue must hold the groups between D and the queue, the group that
  // may be taken now and the next one. The group leaving the queue this cycle
  // counts as gone, which lets five entries carry one group per cycle.
  // dispatch_ready crosses the spine late, so it only selects between two
  // results computed from flops.
  logic [OCC_W+1:0] queue_claim;
  logic             tags_ok;
  logic             queue_ok;

  assign tags_ok = int_reserve_ok && vec_reserve_ok;
  assign queue_claim = (OCC_W+2)'(occupancy_written) + (OCC_W+2)'(r_valid) + (OCC_W+2)'(d_valid)
                       + (OCC_W+2)'(DISPATCH_RESERVE);
  assign queue_ok = (dispatch_valid && dispatch_ready) ? queue_claim <= (OCC_W+2)'(QUEUE_DEPTH + 1)
                                                       : queue_claim <= (OCC_W+2)'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      dec_ready_q <= 1'b0;
    end else begin
      dec_ready_q <= tags_ok && limit_ok && queue_ok;
    end
    stall_cause_q <= {!queue_ok, !limit_ok, !tags_ok};
  end

  assign dec_ready = dec_ready_q;

  // AXI REGISTERS
  rename_axi_regs u_axi_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_rst_n_sync),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr[7:2]),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata[7:0]),
    .s_axi_wstrb       (s_axi_wstrb[0]),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr[7:2]),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready_q),
    .stall_cause       (stall_cause_q),
    .live_count        (live_count),
    .zero_idiom_enable (zero_idiom_enable),
    .move_idiom_enable (move_idiom_enable),
    .checkpoint_limit  (checkpoint_limit)
  );

  // SCAN
  // The top's own chains are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_SCAN_CHAINS] = '0;

endmodule
