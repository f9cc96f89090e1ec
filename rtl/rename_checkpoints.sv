// Checkpoint pointers, live count against the limit, release and flush.
module rename_checkpoints
  import rename_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // ALLOCATION IN STAGE A
  input  logic               alloc,
  output logic [CKPT_W-1:0]  alloc_id,

  // RELEASE AND FLUSH PINS
  input  logic               retire_checkpoint,
  input  logic               flush_valid,
  input  logic               flush_committed,
  input  logic [CKPT_W-1:0]  flush_checkpoint,

  // LIMIT
  input  logic [CKPT_W-1:0]  limit,
  input  logic               dec_ready,
  output logic               limit_ok,     // the groups not yet in stage A stay within the limit
  output logic [CKPT_W-1:0]  live_count,

  // RESTORE TO THE TILES
  output logic               restore_valid,
  output logic               restore_committed,
  output logic [CKPT_W-1:0]  restore_checkpoint
);

  logic [CKPT_W-1:0] oldest;
  logic [CKPT_W-1:0] next_id;
  logic [CKPT_W-1:0] live;
  logic              release_q;
  logic              flush_q;
  logic              committed_q;
  logic [CKPT_W-1:0] flush_id_q;

  logic              release_take;
  logic [CKPT_W-1:0] oldest_released;
  logic [CKPT_W-1:0] live_released;
  logic [CKPT_W-1:0] oldest_next;
  logic [CKPT_W-1:0] next_id_next;
  logic [CKPT_W-1:0] live_next;
  logic [CKPT_W-1:0] live_kept;
  logic [CKPT_W:0]   live_reserved;
  logic [CKPT_W-1:0] named_distance;
  logic              named_live;

  function automatic logic [CKPT_W-1:0] wrap_next(input logic [CKPT_W-1:0] id);
    return (id == CKPT_W'(NUM_CHECKPOINTS - 1)) ? '0 : id + 1'b1;
  endfunction

  // Modulo NUM_CHECKPOINTS. The sum may wrap the field, which cancels.
  function automatic logic [CKPT_W-1:0] distance(input logic [CKPT_W-1:0] id,
                                                 input logic [CKPT_W-1:0] base);
    return (id >= base) ? id - base : id + CKPT_W'(NUM_CHECKPOINTS) - base;
  endfunction

  // RELEASE BEFORE FLUSH
  assign release_take = release_q && live != '0;
  assign oldest_released = release_take ? wrap_next(oldest) : oldest;
  assign live_released = live - CKPT_W'(release_take);

  // NEXT STATE
  // A flush never meets an allocation, since the group behind a flush was
  // refused at the decode port.
  always_comb begin
    oldest_next = oldest_released;
    next_id_next = next_id;
    live_kept = live_released;
    if (flush_q) begin
      if (committed_q) begin
        oldest_next = next_id;
        live_kept = '0;
      end else begin
        next_id_next = wrap_next(flush_id_q);
        live_kept = distance(flush_id_q, oldest_released) + 1'b1;
      end
    end else if (alloc) begin
      next_id_next = wrap_next(next_id);
    end
  end

  assign live_next = live_kept + CKPT_W'(alloc && !flush_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= '0;
      next_id <= '0;
      live <= '0;
      release_q <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      oldest <= oldest_next;
      next_id <= next_id_next;
      live <= live_next;
      release_q <= retire_checkpoint;
      flush_q <= flush_valid;
    end
  end

  // FLUSH REGISTER
  // Liveness is decided here, a cycle ahead, so that the restore pins of the
  // tiles come straight from flops. A release presented with the flush is
  // older and frees the oldest checkpoint first. The count leaves out the
  // allocation, which the flush pin cancels anyway.
  assign named_distance = distance(flush_checkpoint, oldest_next);
  assign named_live = flush_checkpoint < CKPT_W'(NUM_CHECKPOINTS)
                      && named_distance < live_kept
                      && !(retire_checkpoint && named_distance == '0);

  always_ff @(posedge clk) begin
    committed_q <= flush_committed || !named_live;
    flush_id_q <= flush_checkpoint;
  end

  // LIMIT CHECK
  // One checkpoint is reserved for the next group and one for the group that
  // may be accepted now, which exists only while dec_ready is high. Without
  // that, a limit of 1 would stop the decode port for good. The allocation of
  // the group in D depends on the flush pin, so it selects between two
  // precomputed results.
  assign live_reserved = {1'b0, live_kept} + (CKPT_W+1)'(1) + (CKPT_W+1)'(dec_ready);
  assign limit_ok = (alloc && !flush_q) ? live_reserved + 1'b1 <= {1'b0, limit}
                                        : live_reserved <= {1'b0, limit};

  // OUTPUTS
  assign alloc_id = next_id;
  assign live_count = live;
  assign restore_valid = flush_q;
  assign restore_committed = committed_q;
  assign restore_checkpoint = flush_id_q;

endmodule
