// Queue of renamed groups in front of the dispatch port.
module rename_dispatch_queue
  import rename_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // WRITE FROM STAGE M
  input  logic                         write_valid,
  input  logic [SLOTS-1:0]             write_slot_valid,
  input  logic [SRC_PORTS*TAG_W-1:0]   write_src_tag,
  input  logic [SRC_PORTS-1:0]         write_src_zero,
  input  logic [SLOTS-1:0]             write_dst_valid,
  input  logic [SLOTS*TAG_W-1:0]       write_dst_tag,
  input  logic [SLOTS*TAG_W-1:0]       write_old_tag,
  input  logic [SLOTS-1:0]             write_zero_idiom,
  input  logic [SLOTS-1:0]             write_move_idiom,
  input  logic                         write_checkpoint,
  input  logic [CKPT_W-1:0]            write_checkpoint_id,
  input  logic                         squash,          // marks every group held and the one written
  output logic [$clog2(QUEUE_DEPTH+1)-1:0] occupancy_written,  // after this cycle's write, before its transfer

  // DISPATCH PORT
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
  output logic [CKPT_W-1:0]            dispatch_checkpoint_id
);

  localparam int OCC_W = $clog2(QUEUE_DEPTH + 1);
  localparam int PAYLOAD_W = 4 * SLOTS + SRC_PORTS * (TAG_W + 1) + 2 * SLOTS * TAG_W + 1 + CKPT_W;

  logic [PAYLOAD_W-1:0] write_payload;
  logic [PAYLOAD_W-1:0] payload [QUEUE_DEPTH];
  logic [PAYLOAD_W-1:0] head_payload;
  logic [QUEUE_DEPTH-1:0] squashed;
  logic [QUEUE_DEPTH-1:0] write_ptr;     // one-hot
  logic [QUEUE_DEPTH-1:0] read_ptr;      // one-hot
  logic [OCC_W-1:0]     occupancy;
  logic                 dequeue;
  logic [OCC_W-1:0]     occupancy_next;

  function automatic logic [QUEUE_DEPTH-1:0] wrap_next(input logic [QUEUE_DEPTH-1:0] ptr);
    return {ptr[QUEUE_DEPTH-2:0], ptr[QUEUE_DEPTH-1]};
  endfunction

  assign write_payload = {write_slot_valid, write_src_tag, write_src_zero, write_dst_valid,
                          write_dst_tag, write_old_tag, write_zero_idiom, write_move_idiom,
                          write_checkpoint, write_checkpoint_id};

  // ENTRIES
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic [PAYLOAD_W-1:0] stored;
    logic                 write_here;
    logic                 entry_clk;

    assign write_here = write_valid && write_ptr[e];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_here | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_payload;
    end

    assign payload[e] = stored;

    always_ff @(posedge clk) begin
      squashed[e] <= squash || (squashed[e] && !write_here);
    end
  end

  // POINTERS
  assign dispatch_valid = occupancy != '0;
  assign dequeue = dispatch_valid && dispatch_ready;
  assign occupancy_written = occupancy + OCC_W'(write_valid);
  assign occupancy_next = occupancy_written - OCC_W'(dequeue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= QUEUE_DEPTH'(1);
      read_ptr <= QUEUE_DEPTH'(1);
      occupancy <= '0;
    end else begin
      if (write_valid) begin
        write_ptr <= wrap_next(write_ptr);
      end
      if (dequeue) begin
        read_ptr <= wrap_next(read_ptr);
      end
      occupancy <= occupancy_next;
    end
  end

  // HEAD
  // The squash marks the head directly as well, because the squashed bits of
  // the entries change only at the end of the cycle.
  always_comb begin
    head_payload = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (read_ptr[e]) begin
        head_payload = head_payload | payload[e];
      end
    end
  end

  assign dispatch_squashed = dispatch_valid && ((|(squashed & read_ptr)) || squash);

  assign {dispatch_slot_valid, dispatch_src_tag, dispatch_src_zero, dispatch_dst_valid,
          dispatch_dst_tag, dispatch_old_tag, dispatch_zero_idiom, dispatch_move_idiom,
          dispatch_checkpoint, dispatch_checkpoint_id} = head_payload;

endmodule
