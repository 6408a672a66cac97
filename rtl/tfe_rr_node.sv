// ============================================================================
// tfe_rr_node.sv : register ring node and ring half of crossing
// ============================================================================
module tfe_rr_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_ahead,

  input  logic        rr_in_valid,
  input  logic [63:0] rr_in_data,
  output logic        rr_out_valid,
  output logic [63:0] rr_out_data,

  output logic        req_toggle,
  output logic [21:0] req_address,
  output logic        req_write,
  output logic [31:0] req_data,
  output logic        ring_down,
  output logic        ring_up,

  input  logic        ack_toggle,
  input  logic [31:0] ack_data,
  input  logic [1:0]  ack_status,
  input  logic        core_down
);

  localparam logic [1:0] OP_NONE      = 2'd0;
  localparam logic [1:0] OP_READ      = 2'd1;
  localparam logic [1:0] OP_WRITE     = 2'd2;
  localparam logic [1:0] OP_RESERVED  = 2'd3;

  localparam logic [1:0] STATUS_NONE  = 2'd0;
  localparam logic [1:0] STATUS_OK    = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  logic        ack_synced;
  logic        core_down_synced;

  logic [1:0]  in_op;
  logic [5:0]  in_hop;
  logic [1:0]  in_status;
  logic [5:0]  next_hop;
  logic        serve_here;
  logic        busy;
  logic        accept;
  logic [63:0] passed_beat;

  logic        staged;
  logic        waiting;
  logic        answer_ready;
  logic [1:0]  answer_status;
  logic [31:0] answer_data;
  logic [63:0] answer_beat;

  // ==========================================================================
  // Crossing synchronizers
  // ==========================================================================
  tfe_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (clk),
    .d   ({ack_toggle, core_down}),
    .q   ({ack_synced, core_down_synced})
  );

  // ==========================================================================
  // Link state
  // ==========================================================================
  // Down, wait (both flags low) and up. The node leaves down only once the
  // core has shown it is down too, and it comes up only once the core is up
  // and has cleared its toggle, so neither side can miss a short reset of
  // the other.
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_down <= 1'b1;
      ring_up   <= 1'b0;
    end else if (ring_down) begin
      ring_down <= ~core_down_synced;
    end else if (!ring_up) begin
      ring_up   <= ~core_down_synced & ~ack_synced;
    end else if (core_down_synced) begin
      ring_down <= 1'b1;
      ring_up   <= 1'b0;
    end
  end

  // ==========================================================================
  // Beat decode
  // ==========================================================================
  assign in_op      = rr_in_data[63:62];
  assign in_hop     = rr_in_data[61:56];
  assign in_status  = rr_in_data[55:54];
  assign next_hop   = (in_hop == 6'd0) ? 6'd0 : in_hop - 6'd1;
  assign serve_here = rr_in_valid
                    & (in_op != OP_NONE)
                    & (in_status == STATUS_NONE)
                    & (in_hop == 6'd0);
  assign busy       = staged | waiting | answer_ready;

  // A request is taken only when the toggles agree, so that no answer to an
  // earlier request can be taken for it.
  assign accept = serve_here
                & ring_up
                & ~busy
                & (in_op != OP_RESERVED)
                & (ack_synced == req_toggle);

  always_comb begin
    passed_beat = rr_in_data;
    if (in_status == STATUS_NONE) begin
      passed_beat[61:56] = next_hop;
    end
    if (serve_here) begin
      passed_beat[55:54] = STATUS_ERROR;
    end
  end

  assign answer_beat = {req_write ? OP_WRITE : OP_READ,
                        6'd0,
                        answer_status,
                        req_address,
                        answer_data};

  // ==========================================================================
  // Request to core
  // ==========================================================================
  // A taken request waits one cycle before its toggle goes to the core. A
  // ring reset that began before the request arrived shows on rst_ahead by
  // then, and the request is dropped without any effect.
  always_ff @(posedge clk) begin
    if (rst)
      staged <= 1'b0;
    else
      staged <= accept;
  end

  // The core samples the request fields without synchronizers, so they have
  // no reset, and the toggle is cleared only once the core is seen down. A
  // ring reset then never changes what the core may be sampling, and never
  // shows it a request.
  always_ff @(posedge clk) begin
    if (accept) begin
      req_address <= rr_in_data[53:32];
      req_write   <= (in_op == OP_WRITE);
      req_data    <= rr_in_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_down_synced)
      req_toggle <= 1'b0;
    else if (staged && ring_up && !rst_ahead)
      req_toggle <= ~req_toggle;
  end

  // ==========================================================================
  // Answer from core
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting       <= 1'b0;
      answer_ready  <= 1'b0;
      answer_status <= STATUS_NONE;
      answer_data   <= 32'd0;
    end else begin
      if (accept) begin
        waiting <= 1'b1;
      end else if (staged && rst_ahead) begin
        waiting <= 1'b0;
      end else if (waiting && !ring_up) begin
        waiting       <= 1'b0;
        answer_ready  <= 1'b1;
        answer_status <= STATUS_ERROR;
        answer_data   <= req_data;
      end else if (waiting && !staged && ack_synced == req_toggle) begin
        waiting       <= 1'b0;
        answer_ready  <= 1'b1;
        answer_status <= ack_status;
        if (!req_write && ack_status == STATUS_OK)
          answer_data <= ack_data;
        else
          answer_data <= req_data;
      end

      if (answer_ready && !(rr_in_valid && !accept)) begin
        answer_ready <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // The checks of this unit start once its reset has acted: until then its
  // flops and macros hold their power-up contents.
  bit checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  // Answer fields unchanged from the acknowledge toggle to their capture
  realtime ack_rise_time;
  realtime ack_fall_time;
  realtime answer_change_time;

  always @(posedge ack_toggle)
    ack_rise_time <= $realtime;

  always @(negedge ack_toggle)
    ack_fall_time <= $realtime;

  always @(ack_status or ack_data)
    answer_change_time <= $realtime;

  always_ff @(posedge clk) begin
    if (checks_on & ~rst & waiting & ring_up & ~staged & (ack_synced == req_toggle)
        & (answer_change_time > (req_toggle ? ack_rise_time : ack_fall_time)))
      $error("tfe_rr_node: answer fields changed after the acknowledge toggle and before the node took them");
  end
`endif

  // ==========================================================================
  // Ring output
  // ==========================================================================
  // Passing beats and refused requests go first. A finished answer waits in
  // its register for the first free cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      rr_out_valid <= 1'b0;
      rr_out_data  <= 64'd0;
    end else if (rr_in_valid && !accept) begin
      rr_out_valid <= 1'b1;
      rr_out_data  <= passed_beat;
    end else if (answer_ready) begin
      rr_out_valid <= 1'b1;
      rr_out_data  <= answer_beat;
    end else begin
      rr_out_valid <= 1'b0;
    end
  end

endmodule
