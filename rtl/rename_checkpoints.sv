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
  logic              flush_q;
  logic              committed_q;
  logic [CKPT_W-1:0] flush_id_q;

  logic [CKPT_W-1:0] oldest_restored;
  logic [CKPT_W-1:0] live_restored;
  logic [CKPT_W-1:0] next_id_next;
  logic              release_take;
  logic [CKPT_W-1:0] oldest_next;
  logic [CKPT_W-1:0] live_next;
  logic [CKPT_W-1:0] live_kept;
  logic [CKPT_W-1:0] live_after_release;
  logic              named_live_held;
  logic              named_live_released;
  logic              named_live;
  logic              limit_ok_held;
  logic              limit_ok_released;

  function automatic logic [CKPT_W-1:0] wrap_next(input logic [CKPT_W-1:0] id);
    return (id == CKPT_W'(NUM_CHECKPOINTS - 1)) ? '0 : id + 1'b1;
  endfunction

  // Modulo NUM_CHECKPOINTS. The sum may wrap the field, which cancels.
  function automatic logic [CKPT_W-1:0] distance(input logic [CKPT_W-1:0] id,
                                                 input logic [CKPT_W-1:0] base);
    return (id >= base) ? id - base : id + CKPT_W'(NUM_CHECKPOINTS) - base;
  endfunction

  // RESTORE
  // The flush registered in F is applied in F+1, ahead of that cycle's
  // release. A flush never meets an allocation, since the group behind a
  // flush was refused at the decode port.
  always_comb begin
    oldest_restored = oldest;
    live_restored = live;
    next_id_next = next_id;
    if (flush_q) begin
      if (committed_q) begin
        oldest_restored = next_id;
        live_restored = '0;
      end else begin
        next_id_next = wrap_next(flush_id_q);
        live_restored = distance(flush_id_q, oldest) + 1'b1;
      end
    end else if (alloc) begin
      next_id_next = wrap_next(next_id);
    end
  end

  // RELEASE
  // A release frees the oldest checkpoint live at the start of its own
  // cycle, so the checkpoint that stage A takes in that cycle is never freed
  // by it. retire_checkpoint arrives late, so each result that depends on it
  // is computed both ways and selected by the pin.
  assign live_after_release = live_restored - 1'b1;
  assign release_take = retire_checkpoint && live_restored != '0;
  assign oldest_next = release_take ? wrap_next(oldest_restored) : oldest_restored;
  assign live_kept = release_take ? live_after_release : live_restored;
  assign live_next = live_kept + CKPT_W'(alloc && !flush_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= '0;
      next_id <= '0;
      live <= '0;
      flush_q <= 1'b0;
    end else begin
      oldest <= oldest_next;
      next_id <= next_id_next;
      live <= live_next;
      flush_q <= flush_valid;
    end
  end

  // FLUSH REGISTER
  // Liveness is decided here, a cycle ahead, so that the restore pins of the
  // tiles come straight from flops. A release presented with the flush is
  // older and is already applied. The count leaves out the allocation,
  // which the flush pin cancels anyway.
  assign named_live_held = distance(flush_checkpoint, oldest_restored) < live_restored;
  assign named_live_released = live_restored != '0
                               && distance(flush_checkpoint, wrap_next(oldest_restored)) < live_after_release;
  assign named_live = flush_checkpoint < CKPT_W'(NUM_CHECKPOINTS)
                      && (retire_checkpoint ? named_live_released : named_live_held);

  always_ff @(posedge clk) begin
    committed_q <= flush_committed || !named_live;
    flush_id_q <= flush_checkpoint;
  end

  // LIMIT CHECK
  // One checkpoint is reserved for the next group and one for the group that
  // may be accepted now, which exists only while dec_ready is high. Without
  // that, a limit of 1 would stop the decode port for good.
  logic [CKPT_W+1:0] reserved_extra;

  assign reserved_extra = (CKPT_W+2)'(1) + (CKPT_W+2)'(dec_ready) + (CKPT_W+2)'(alloc && !flush_q);
  assign limit_ok_held = {2'b0, live_restored} + reserved_extra <= {2'b0, limit};
  assign limit_ok_released = live_restored == '0 ? limit_ok_held
                             : {2'b0, live_after_release} + reserved_extra <= {2'b0, limit};
  assign limit_ok = retire_checkpoint ? limit_ok_released : limit_ok_held;

  // OUTPUTS
  assign alloc_id = next_id;
  assign live_count = live;
  assign restore_valid = flush_q;
  assign restore_committed = committed_q;
  assign restore_checkpoint = flush_id_q;

endmodule
