// Free tags of one register class, from the banked free vector to the ready queue.
module rename_free_list
  import rename_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // FREES FROM THE RETIRE REGISTER
  input  logic [SLOTS-1:0]         free_valid,
  input  logic [SLOTS*TAG_W-1:0]   free_tag,

  // ALLOCATION IN STAGE A
  input  logic [SLOTS-1:0]         pop,          // slot k takes the head of column k
  input  logic                     pop_request,  // a pop is possible, ahead of the flush kill
  output logic [SLOTS*TAG_W-1:0]   head_tag,
  output logic                     reserve_ok    // every column can serve three more groups
);

  localparam int INDEX_W = $clog2(BANK_W);
  localparam int BANK_SEL_W = $clog2(FREE_BANKS);
  localparam int COLUMN_DEPTH = READY_DEPTH / SLOTS;
  localparam int COUNT_W = $clog2(COLUMN_DEPTH + 1);
  localparam int RESERVED_GROUPS = 3;          // group in D, group accepted now, next group

  // BANK OFFERS
  logic [FREE_BANKS-1:0]         offer_valid;
  logic [FREE_BANKS*INDEX_W-1:0] offer_index;
  logic [FREE_BANKS-1:0]         bank_taken;

  // REFILL
  logic [FREE_BANKS-1:0]        start_bank;   // one-hot
  logic [SLOTS-1:0]             lane_valid;
  logic [TAG_W-1:0]             lane_tag [SLOTS];
  logic [SLOTS-1:0]             column_need;
  logic [SLOTS-1:0]             push;
  logic [SLOTS-1:0]             column_reserve;

  // FREES
  // A lane without a free of this class passes a zero tag, so that the bank
  // decoders stay still while the retires go to the other class. The keep
  // holds the masking ahead of the decoders.
  (* keep *)
  logic [SLOTS*TAG_W-1:0]       valid_tag;

  for (genvar k = 0; k < SLOTS; k++) begin : g_free
    assign valid_tag[k*TAG_W +: TAG_W] = free_tag[k*TAG_W +: TAG_W] & {TAG_W{free_valid[k]}};
  end

  // LIST CLOCK
  // A class that frees nothing, may pop nothing, has every column full and
  // every nonempty bank offering has nothing that can change, so the whole
  // list stops. The pop request is taken ahead of the flush kill to keep the
  // flush pin off this gate.
  logic [FREE_BANKS-1:0]        bank_filled;
  logic                         list_enable;
  logic                         list_clk;

  assign list_enable = (|free_valid) | pop_request | (|column_need) | (|(~offer_valid & bank_filled)) | !rst_n;

  clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_enable),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  // FREE VECTOR BANKS
  // Each bank moves its lowest free tag into an offer register, so the
  // refill works from flops and never sees a tag that is still in the vector.
  for (genvar b = 0; b < FREE_BANKS; b++) begin : g_bank
    localparam logic [BANK_W-1:0] BANK_MASK = (b == 0) ? {{(BANK_W-1){1'b1}}, 1'b0} : '1;

    logic [BANK_W-1:0]  free_bits;
    logic [BANK_W-1:0]  set_bits;
    logic [BANK_W-1:0]  lowest_bit;
    logic [INDEX_W-1:0] lowest_index;
    logic [INDEX_W-1:0] index;
    logic               load;
    logic               bank_clk;

    // set from frees
    // A free of the zero tag is dropped by the bank mask.
    always_comb begin
      set_bits = '0;
      for (int k = 0; k < SLOTS; k++) begin
        if (free_valid[k] && valid_tag[k*TAG_W + INDEX_W +: BANK_SEL_W] == BANK_SEL_W'(b)) begin
          set_bits[valid_tag[k*TAG_W +: INDEX_W]] = 1'b1;
        end
      end
    end

    // lowest free tag
    always_comb begin
      logic lower_free;
      lower_free = 1'b0;
      for (int j = 0; j < BANK_W; j++) begin
        lowest_bit[j] = free_bits[j] && !lower_free;
        lower_free = lower_free || free_bits[j];
      end
    end

    always_comb begin
      lowest_index = '0;
      for (int j = 0; j < BANK_W; j++) begin
        if (lowest_bit[j]) begin
          lowest_index = lowest_index | INDEX_W'(j);
        end
      end
    end

    // offer register
    assign bank_filled[b] = |free_bits;
    assign load = (!offer_valid[b] || bank_taken[b]) && bank_filled[b];

    clock_gate u_gate (
      .clk         (list_clk),
      .enable      (load | (|set_bits) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (!rst_n) begin
        free_bits <= BANK_MASK;
      end else begin
        free_bits <= ((free_bits & ~(load ? lowest_bit : '0)) | set_bits) & BANK_MASK;
      end
      if (load) begin
        index <= lowest_index;
      end
    end

    always_ff @(posedge list_clk) begin
      if (!rst_n) begin
        offer_valid[b] <= 1'b0;
      end else begin
        offer_valid[b] <= (offer_valid[b] && !bank_taken[b]) || bank_filled[b];
      end
    end

    assign offer_index[b*INDEX_W +: INDEX_W] = index;
  end

  // LANES
  // Column k is refilled from bank start + k. The start moves by one bank in
  // every cycle in which a column needs a tag, so every bank serves every
  // column in turn and the banks drain evenly, which keeps ten of them with a
  // free tag while the class is far from empty. The start holds while every
  // column is full, so that the lanes of an idle class stay still. It is
  // kept one-hot, so each lane select is a rotation of it and needs no
  // decoder.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      lane_valid[k] = 1'b0;
      lane_tag[k] = '0;
      for (int b = 0; b < FREE_BANKS; b++) begin
        if (start_bank[(b - k + FREE_BANKS) % FREE_BANKS] && offer_valid[b]) begin
          lane_valid[k] = 1'b1;
          lane_tag[k] = lane_tag[k] | {BANK_SEL_W'(b), offer_index[b*INDEX_W +: INDEX_W]};
        end
      end
    end
  end

  assign push = column_need & lane_valid;

  always_comb begin
    for (int b = 0; b < FREE_BANKS; b++) begin
      bank_taken[b] = 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        if (start_bank[(b - k + FREE_BANKS) % FREE_BANKS] && push[k]) begin
          bank_taken[b] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge list_clk) begin
    if (!rst_n) begin
      start_bank <= FREE_BANKS'(1);
    end else if (|column_need) begin
      start_bank <= {start_bank[FREE_BANKS-2:0], start_bank[FREE_BANKS-1]};
    end
  end

  // READY QUEUE COLUMNS
  // Column k serves slot k, so a group takes at most one tag from each column
  // and the head of every column is a fixed register.
  for (genvar k = 0; k < SLOTS; k++) begin : g_column
    logic [TAG_W-1:0]   entry [COLUMN_DEPTH];
    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] write_position;
    logic               column_clk;

    assign column_need[k] = count < COUNT_W'(COLUMN_DEPTH);
    assign column_reserve[k] = count >= COUNT_W'(RESERVED_GROUPS);
    assign write_position = count - COUNT_W'(pop[k]);
    assign head_tag[k*TAG_W +: TAG_W] = entry[0];

    clock_gate u_gate (
      .clk         (list_clk),
      .enable      (pop[k] | push[k] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    for (genvar j = 0; j < COLUMN_DEPTH; j++) begin : g_entry
      logic [TAG_W-1:0] above;

      if (j + 1 < COLUMN_DEPTH) begin : g_shift
        assign above = entry[j+1];
      end else begin : g_top
        assign above = entry[j];
      end

      always_ff @(posedge column_clk) begin
        if (push[k] && write_position == COUNT_W'(j)) begin
          entry[j] <= lane_tag[k];
        end else if (pop[k]) begin
          entry[j] <= above;
        end
      end
    end

    always_ff @(posedge list_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count - COUNT_W'(pop[k]) + COUNT_W'(push[k]);
      end
    end
  end

  assign reserve_ok = &column_reserve;

endmodule
