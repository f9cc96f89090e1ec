// Map-table tile for eight architectural registers of one class.
module rename_tile
  import rename_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,     // synchronized core reset
  input  logic [2:0]                     tile_id,   // tied off at the top
  input  logic                           class_active,  // a group or commit of the tile's class is on its way

  // GROUP FROM STAGE A
  input  logic                           grp_valid,
  input  logic                           grp_load,  // early load enable for the input register
  input  logic [SRC_PORTS-1:0]           grp_src_valid,
  input  logic [SRC_PORTS*REG_W-1:0]     grp_src_reg,
  input  logic [SLOTS-1:0]               grp_dst_valid,
  input  logic [SLOTS*REG_W-1:0]         grp_dst_reg,
  input  logic [SLOTS*ENTRY_W-1:0]       grp_dst_entry,
  input  logic                           grp_checkpoint,
  input  logic [CKPT_W-1:0]              grp_checkpoint_id,

  // FLUSH
  input  logic                           restore_valid,
  input  logic                           restore_committed,
  input  logic [CKPT_W-1:0]              restore_checkpoint,

  // COMMITS
  input  logic [SLOTS-1:0]               commit_valid,
  input  logic [SLOTS*REG_W-1:0]         commit_reg,
  input  logic [SLOTS*ENTRY_W-1:0]       commit_entry,

  // RESULTS TO STAGE M
  output logic [SRC_PORTS*ENTRY_W-1:0]   res_src_entry,
  output logic [SLOTS*TAG_W-1:0]         res_old_tag,

  // SCAN
  input  logic                           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_SCAN_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0]    scan_out
);

  localparam int INDEX_W = $clog2(REGS_PER_TILE);
  localparam int OWNER_W = REG_W - INDEX_W;       // {class, index[4:3]}, compared with tile_id
  localparam logic [ENTRY_W-1:0] RESET_ENTRY = {1'b1, {TAG_W{1'b0}}};

  typedef logic [REGS_PER_TILE-1:0][ENTRY_W-1:0] map_t;

  logic reset;
  logic tile_clock;

  assign reset = !rst_n;

  // Chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

  // OWNERSHIP OF THE INCOMING GROUP
  logic [SRC_PORTS-1:0]                 src_owned;
  logic [SRC_PORTS-1:0][INDEX_W-1:0]    src_index;
  logic [SLOTS-1:0]                     dst_owned;
  logic [SLOTS-1:0][INDEX_W-1:0]        dst_index;
  logic                                 tile_touched;
  logic                                 data_load;

  // The owned bits load as zero during reset.
  always_comb begin
    for (int port = 0; port < SRC_PORTS; port++) begin
      src_owned[port] = rst_n && grp_src_valid[port] && grp_src_reg[port*REG_W+INDEX_W +: OWNER_W] == tile_id;
      src_index[port] = grp_src_reg[port*REG_W +: INDEX_W];
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      dst_owned[slot] = rst_n && grp_dst_valid[slot] && grp_dst_reg[slot*REG_W+INDEX_W +: OWNER_W] == tile_id;
      dst_index[slot] = grp_dst_reg[slot*REG_W +: INDEX_W];
    end
  end

  assign tile_touched = |src_owned || |dst_owned;
  assign data_load = grp_load && tile_touched;

  // INPUT REGISTER
  logic                                 input_clock;
  logic                                 checkpoint_id_clock;
  logic [SRC_PORTS-1:0]                 r_src_owned;        // stage R
  logic [SRC_PORTS-1:0][INDEX_W-1:0]    r_src_index;
  logic [SLOTS-1:0]                     r_dst_owned;
  logic [SLOTS-1:0][INDEX_W-1:0]        r_dst_index;
  logic [SLOTS-1:0][ENTRY_W-1:0]        r_dst_entry;
  logic [CKPT_W-1:0]                    r_checkpoint_id;
  logic                                 r_active;
  logic                                 r_capture;

  clock_gate u_input_gate (
    .clk         (tile_clock),
    .enable      (data_load || reset),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    r_src_owned <= src_owned;
    r_src_index <= src_index;
    r_dst_owned <= dst_owned;
    r_dst_index <= dst_index;
    r_dst_entry <= grp_dst_entry;
  end

  clock_gate u_checkpoint_id_gate (
    .clk         (tile_clock),
    .enable      ((grp_load && grp_checkpoint) || reset),
    .test_enable (scan_en),
    .gated_clk   (checkpoint_id_clock)
  );

  always_ff @(posedge checkpoint_id_clock) begin
    r_checkpoint_id <= grp_checkpoint_id;
  end

  // The gated registers above keep their last group when they are not
  // loaded. These ungated bits are set only in a cycle that loads them, so a
  // stale destination or checkpoint ID never reaches the map.
  always_ff @(posedge tile_clock) begin
    if (reset) begin
      r_active <= 1'b0;
      r_capture <= 1'b0;
    end else begin
      r_active <= grp_valid && data_load;
      r_capture <= grp_valid && grp_load && grp_checkpoint;
    end
  end

  // GROUP IN STAGE R
  logic [SRC_PORTS-1:0]       src_used;
  logic [SLOTS-1:0]           dst_used;
  logic [REGS_PER_TILE-1:0]   slot_writes [SLOTS];

  assign src_used = r_active ? r_src_owned : '0;
  assign dst_used = r_active ? r_dst_owned : '0;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int entry = 0; entry < REGS_PER_TILE; entry++) begin
        slot_writes[slot][entry] = dst_used[slot] && r_dst_index[slot] == INDEX_W'(entry);
      end
    end
  end

  // IN-GROUP OVERRIDE
  // written_before[slot] marks the entries that slots below it write, and
  // latest_before[slot] holds the youngest such write. Neither depends on the
  // map, so the map only passes through the final select.
  logic [REGS_PER_TILE-1:0]   written_before [SLOTS+1];
  map_t                       latest_before [SLOTS+1];
  map_t                       map_before [SLOTS+1];  // index SLOTS is the map after the group
  map_t                       spec_map;

  always_comb begin
    written_before[0] = '0;
    for (int entry = 0; entry < REGS_PER_TILE; entry++) begin
      latest_before[0][entry] = r_dst_entry[0];  // never selected
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      written_before[slot+1] = written_before[slot] | slot_writes[slot];
      for (int entry = 0; entry < REGS_PER_TILE; entry++) begin
        if (slot_writes[slot][entry]) begin
          latest_before[slot+1][entry] = r_dst_entry[slot];
        end else begin
          latest_before[slot+1][entry] = latest_before[slot][entry];
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot <= SLOTS; slot++) begin
      for (int entry = 0; entry < REGS_PER_TILE; entry++) begin
        if (written_before[slot][entry]) begin
          map_before[slot][entry] = latest_before[slot][entry];
        end else begin
          map_before[slot][entry] = spec_map[entry];
        end
      end
    end
  end

  // READ PORTS
  logic [SRC_PORTS*ENTRY_W-1:0]   src_result;
  logic [TAG_W-1:0]               old_tag;
  logic [SLOTS*TAG_W-1:0]         old_result;

  always_comb begin
    for (int port = 0; port < SRC_PORTS; port++) begin
      src_result[port*ENTRY_W +: ENTRY_W] = '0;
      if (src_used[port]) begin
        src_result[port*ENTRY_W +: ENTRY_W] = map_before[port/SRCS][r_src_index[port]];
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      old_tag = '0;
      if (dst_used[slot]) begin
        old_tag = TAG_W'(map_before[slot][r_dst_index[slot]]);
      end
      old_result[slot*TAG_W +: TAG_W] = old_tag;
    end
  end

  // OUTPUT REGISTER
  // The register is clocked once more after the last active group so that it
  // loads zeros, because the top ORs the results of all tiles.
  logic results_held;
  logic results_clock;

  always_ff @(posedge tile_clock) begin
    if (reset) begin
      results_held <= 1'b0;
    end else begin
      results_held <= r_active;
    end
  end

  clock_gate u_results_gate (
    .clk         (tile_clock),
    .enable      (r_active || results_held || reset),
    .test_enable (scan_en),
    .gated_clk   (results_clock)
  );

  always_ff @(posedge results_clock) begin
    res_src_entry <= src_result;
    res_old_tag <= old_result;
  end

  // COMMITTED MAP
  logic [SLOTS-1:0]           commit_owned;
  logic [REGS_PER_TILE-1:0]   commit_writes [SLOTS];
  logic [REGS_PER_TILE-1:0]   commit_written;
  map_t                       commit_latest;
  map_t                       committed_map;
  map_t                       committed_next;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      commit_owned[slot] = commit_valid[slot] && commit_reg[slot*REG_W+INDEX_W +: OWNER_W] == tile_id;
      for (int entry = 0; entry < REGS_PER_TILE; entry++) begin
        commit_writes[slot][entry] = commit_owned[slot] && commit_reg[slot*REG_W +: INDEX_W] == INDEX_W'(entry);
      end
    end
  end

  always_comb begin
    commit_written = '0;
    for (int entry = 0; entry < REGS_PER_TILE; entry++) begin
      commit_latest[entry] = commit_entry[0 +: ENTRY_W];  // never selected
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      commit_written = commit_written | commit_writes[slot];
      for (int entry = 0; entry < REGS_PER_TILE; entry++) begin
        if (commit_writes[slot][entry]) begin
          commit_latest[entry] = commit_entry[slot*ENTRY_W +: ENTRY_W];
        end
      end
    end
  end

  for (genvar entry = 0; entry < REGS_PER_TILE; entry++) begin : g_committed
    logic               entry_clock;
    logic [ENTRY_W-1:0] stored;

    clock_gate u_gate (
      .clk         (tile_clock),
      .enable      (commit_written[entry] || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (reset) begin
        stored <= RESET_ENTRY;
      end else begin
        stored <= commit_latest[entry];
      end
    end

    assign committed_map[entry] = stored;
    assign committed_next[entry] = commit_written[entry] ? commit_latest[entry] : committed_map[entry];
  end

  // CHECKPOINTS
  map_t                       checkpoint_rows [NUM_CHECKPOINTS];
  map_t                       capture_entries;
  map_t                       checkpoint_read;
  logic                       capture;

  // A restore takes priority over a group in stage R for the checkpoints as
  // well as for the map.
  assign capture = r_capture && !restore_valid;

  always_comb begin
    for (int entry = 0; entry < REGS_PER_TILE; entry++) begin
      capture_entries[entry] = reset ? RESET_ENTRY : map_before[SLOTS][entry];
    end
  end

  // CAPTURE SKIP
  // row_current[k] is set while row k holds exactly the speculative map, and
  // a capture into such a row is skipped while the map cannot change. The
  // bits are cleared on r_active and restore_valid, which are early, rather
  // than on the map's own write enables, which are not.
  logic [NUM_CHECKPOINTS-1:0] row_current;
  logic [NUM_CHECKPOINTS-1:0] row_capture;
  logic                       current_clock;

  for (genvar row = 0; row < NUM_CHECKPOINTS; row++) begin : g_capture
    assign row_capture[row] = capture && r_checkpoint_id == CKPT_W'(row) && (r_active || !row_current[row]);
  end

  clock_gate u_current_gate (
    .clk         (tile_clock),
    .enable      (r_active || restore_valid || |row_capture || reset),
    .test_enable (scan_en),
    .gated_clk   (current_clock)
  );

  // A group in R may change the map, so only the row it captures into is
  // left current.
  always_ff @(posedge current_clock) begin
    if (reset) begin
      row_current <= '1;
    end else if (restore_valid) begin
      row_current <= '0;
    end else if (r_active) begin
      row_current <= row_capture;
    end else begin
      row_current <= row_current | row_capture;
    end
  end

  for (genvar row = 0; row < NUM_CHECKPOINTS; row++) begin : g_checkpoint
    logic row_clock;
    map_t stored;

    clock_gate u_gate (
      .clk         (tile_clock),
      .enable      (row_capture[row] || reset),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      stored <= capture_entries;
    end

    assign checkpoint_rows[row] = stored;
  end

  always_comb begin
    checkpoint_read = '0;
    for (int row = 0; row < NUM_CHECKPOINTS; row++) begin
      if (restore_checkpoint == CKPT_W'(row)) begin
        checkpoint_read = checkpoint_rows[row];
      end
    end
  end

  // SPECULATIVE MAP
  // Each entry is clocked only when it is written, so its next value never
  // depends on the entry itself.
  map_t restore_entries;

  assign restore_entries = restore_committed ? committed_next : checkpoint_read;

  for (genvar entry = 0; entry < REGS_PER_TILE; entry++) begin : g_speculative
    logic               entry_clock;
    logic [ENTRY_W-1:0] stored;

    clock_gate u_gate (
      .clk         (tile_clock),
      .enable      (written_before[SLOTS][entry] || restore_valid || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (reset) begin
        stored <= RESET_ENTRY;
      end else if (restore_valid) begin
        stored <= restore_entries[entry];
      end else begin
        stored <= latest_before[SLOTS][entry];
      end
    end

    assign spec_map[entry] = stored;
  end

  // ROOT CLOCK GATE
  // The whole tile stops while nothing of its class comes from the top, no
  // restore is asserted, the group in R and its cleared results have gone,
  // and every checkpoint row holds the speculative map. The gated register
  // and flag of the checkpoint ID then go stale, which is safe: with every
  // row current and no group in R they select no row, and they load afresh
  // with the next checkpoint after the clock resumes.
  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (class_active || restore_valid || r_active || results_held || !(&row_current) || reset),
    .test_enable (scan_en),
    .gated_clk   (tile_clock)
  );

endmodule
