// AXI4-Lite registers for the idiom enables, the checkpoint limit, the stall counters and status.
module rename_axi_regs
  import rename_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,        // synchronized core reset
  input  logic               axi_clk,
  input  logic               axi_rst_n,    // synchronized AXI reset
  input  logic               scan_en,

  // AXI4-LITE
  input  logic               s_axi_awvalid,
  output logic               s_axi_awready,
  input  logic [7:2]         s_axi_awaddr,
  input  logic               s_axi_wvalid,
  output logic               s_axi_wready,
  input  logic [7:0]         s_axi_wdata,  // byte lane 0
  input  logic               s_axi_wstrb,  // strobe of byte lane 0
  output logic               s_axi_bvalid,
  input  logic               s_axi_bready,
  output logic [1:0]         s_axi_bresp,
  input  logic               s_axi_arvalid,
  output logic               s_axi_arready,
  input  logic [7:2]         s_axi_araddr,
  output logic               s_axi_rvalid,
  input  logic               s_axi_rready,
  output logic [31:0]        s_axi_rdata,
  output logic [1:0]         s_axi_rresp,

  // CORE DOMAIN
  input  logic               dec_valid,
  input  logic               dec_ready,
  input  logic [2:0]         stall_cause,  // tags, checkpoints, dispatch
  input  logic [CKPT_W-1:0]  live_count,
  output logic               zero_idiom_enable,
  output logic               move_idiom_enable,
  output logic [CKPT_W-1:0]  checkpoint_limit
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] CONTROL_RESET = 2'b11;
  localparam int STALL_CAUSES = 3;

  logic              core_reset_q;
  logic              port_hold;
  logic [1:0]        control;
  logic [CKPT_W-1:0] limit;

  logic              write_ready_q;
  logic              write_accept;
  logic              write_known;
  logic              bvalid_q;
  logic [1:0]        bresp_q;

  logic              rvalid_q;
  logic              read_accept;
  logic              read_known;
  logic [31:0]       read_value;
  logic [31:0]       rdata_q;
  logic [1:0]        rresp_q;
  logic              read_clk;

  logic [STALL_CAUSES-1:0] stall_event;
  logic [31:0]       stall_count [STALL_CAUSES];

  function automatic logic [CKPT_W-1:0] clamp_limit(input logic [7:0] value);
    if (value == 8'd0) begin
      return CKPT_W'(1);
    end
    if (value > 8'(NUM_CHECKPOINTS)) begin
      return CKPT_W'(NUM_CHECKPOINTS);
    end
    return value[CKPT_W-1:0];
  endfunction

  // PORT HOLD
  // The core reset is copied onto axi_clk so that the port and the counters
  // behind it enter and leave reset on the same axi_clk edge.
  always_ff @(posedge axi_clk) begin
    core_reset_q <= !rst_n;
  end

  assign port_hold = !axi_rst_n || core_reset_q;

  // WRITE CHANNEL
  // The ready flop keeps following the valids while the port is held, so a
  // write that waits through a reset is taken in the first cycle after it.
  assign s_axi_awready = write_ready_q && !port_hold;
  assign s_axi_wready = write_ready_q && !port_hold;
  assign write_accept = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign write_known = s_axi_awaddr <= ADDR_STATUS[7:2];

  always_ff @(posedge axi_clk) begin
    write_ready_q <= s_axi_awvalid && s_axi_wvalid && !bvalid_q && !write_accept;
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      control <= CONTROL_RESET;
      limit <= CKPT_W'(NUM_CHECKPOINTS);
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      if (write_accept && s_axi_wstrb && s_axi_awaddr == ADDR_CONTROL[7:2]) begin
        control <= s_axi_wdata[1:0];
      end
      if (write_accept && s_axi_wstrb && s_axi_awaddr == ADDR_CHECKPOINT_LIMIT[7:2]) begin
        limit <= clamp_limit(s_axi_wdata);
      end
      if (write_accept) begin
        bvalid_q <= 1'b1;
        bresp_q <= write_known ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = bresp_q;

  // READ CHANNEL
  // Counters and status are sampled straight from the core domain. The
  // crossing is timed, since axi_clk is clk divided by two.
  assign s_axi_arready = !rvalid_q && !port_hold;
  assign read_accept = s_axi_arvalid && s_axi_arready;
  assign read_known = s_axi_araddr <= ADDR_STATUS[7:2];

  always_comb begin
    unique case (s_axi_araddr)
      ADDR_CONTROL[7:2]:           read_value = {30'd0, control};
      ADDR_CHECKPOINT_LIMIT[7:2]:  read_value = {27'd0, limit};
      ADDR_STALL_TAGS[7:2]:        read_value = stall_count[0];
      ADDR_STALL_CHECKPOINTS[7:2]: read_value = stall_count[1];
      ADDR_STALL_DISPATCH[7:2]:    read_value = stall_count[2];
      ADDR_STATUS[7:2]:            read_value = {19'd0, 5'(NUM_CHECKPOINTS), 3'd0, live_count};
      default:                     read_value = '0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      rvalid_q <= 1'b0;
    end else if (read_accept) begin
      rvalid_q <= 1'b1;
    end else if (s_axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  clock_gate u_read_gate (
    .clk         (axi_clk),
    .enable      (read_accept | !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!axi_rst_n) begin
      rdata_q <= '0;
      rresp_q <= RESP_OKAY;
    end else begin
      rdata_q <= read_value;
      rresp_q <= read_known ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = rresp_q;

  // CORE-DOMAIN COPIES
  always_ff @(posedge clk) begin
    zero_idiom_enable <= control[0];
    move_idiom_enable <= control[1];
    checkpoint_limit <= limit;
  end

  // STALL COUNTERS
  // A stalled cycle is registered first and counted one cycle later, so that
  // no clock-gate enable depends on dec_valid in its own cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_event <= '0;
    end else begin
      stall_event <= {STALL_CAUSES{dec_valid && !dec_ready}} & stall_cause;
    end
  end

  for (genvar c = 0; c < STALL_CAUSES; c++) begin : g_counter
    logic [31:0] count;
    logic        counter_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stall_event[c] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end

    assign stall_count[c] = count;
  end

endmodule
