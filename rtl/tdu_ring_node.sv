// Register ring node on ring_clk. Frames addressed to other nodes, and every
// response, pass on after one register. A request to this node is answered by
// one response frame: the node's own registers answer at once, and core
// registers are reached through a four-phase handshake into the clk domain,
// raised only while core_ready is high and dropped with an error if it falls.
// One own request is served at a time, and the ring input waits meanwhile.
module tdu_ring_node
  import tdu_pkg::*;
(
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,

  input  logic [RING_NODE_W-1:0]     node_id,

  // ring input
  input  logic                       ring_in_valid,
  output logic                       ring_in_ready,
  input  logic                       ring_in_rsp,
  input  logic                       ring_in_write,
  input  logic                       ring_in_err,
  input  logic [RING_NODE_W-1:0]     ring_in_node,
  input  logic [RING_ADDR_W-1:0]     ring_in_addr,
  input  logic [RING_DATA_W-1:0]     ring_in_data,

  // ring output
  output logic                       ring_out_valid,
  input  logic                       ring_out_ready,
  output logic                       ring_out_rsp,
  output logic                       ring_out_write,
  output logic                       ring_out_err,
  output logic [RING_NODE_W-1:0]     ring_out_node,
  output logic [RING_ADDR_W-1:0]     ring_out_addr,
  output logic [RING_DATA_W-1:0]     ring_out_data,

  // handshake with the core registers
  output logic                       core_req,
  output logic                       core_write,
  output logic [RING_ADDR_W-1:0]     core_addr,
  output logic [RING_DATA_W-1:0]     core_wdata,
  input  logic                       core_ack,
  input  logic [RING_DATA_W-1:0]     core_rdata,
  input  logic                       core_err,
  input  logic                       core_ready
);

  localparam int FRAME_W = 3 + RING_NODE_W + RING_ADDR_W + RING_DATA_W;

  typedef enum logic [1:0] {
    OWN_IDLE,
    OWN_START,
    OWN_WAIT,
    OWN_RESPOND
  } own_state_t;

  // synchronizers
  logic ack_sync;
  logic core_ready_sync;

  tdu_sync u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  tdu_sync u_ready_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (core_ready),
    .sync_out (core_ready_sync)
  );

  // incoming frame
  logic               take;
  logic               own;
  logic               own_take;
  logic               pass;
  logic               local_reg;
  logic               core_reg;
  logic [FRAME_W-1:0] in_frame;

  assign take      = ring_in_valid && ring_in_ready;
  assign own       = !ring_in_rsp && (ring_in_node == node_id);
  assign own_take  = take && own;
  assign pass      = take && !own;
  assign local_reg = (ring_in_addr == REG_NODE_INFO) || (ring_in_addr == REG_NODE_STATUS);
  assign core_reg  = (ring_in_addr >= REG_CONTROL) && (ring_in_addr <= REG_COMPUTE_COUNT);
  assign in_frame  = {ring_in_rsp, ring_in_write, ring_in_err, ring_in_node, ring_in_addr, ring_in_data};

  // own request
  own_state_t             own_state;
  own_state_t             own_next;
  logic                   rsp_err;
  logic [RING_DATA_W-1:0] rsp_data;
  logic [RING_DATA_W-1:0] local_data;
  logic                   own_push;
  logic                   spare_valid;

  assign local_data = (ring_in_addr == REG_NODE_INFO) ? {16'd0, 8'(PQ_DEPTH), 8'(MACROS)} : {31'd0, core_ready_sync};
  assign own_push   = (own_state == OWN_RESPOND) && !spare_valid;

  always_comb begin
    own_next = own_state;
    case (own_state)
      OWN_IDLE: begin
        if (own_take) begin
          own_next = (core_reg && !local_reg) ? OWN_START : OWN_RESPOND;
        end
      end
      OWN_START: begin
        if (!core_ready_sync) begin
          own_next = OWN_RESPOND;
        end else if (!ack_sync) begin
          own_next = OWN_WAIT;
        end
      end
      OWN_WAIT: begin
        if (!core_ready_sync || ack_sync) begin
          own_next = OWN_RESPOND;
        end
      end
      default: begin
        if (own_push) begin
          own_next = OWN_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      own_state <= OWN_IDLE;
      core_req  <= 1'b0;
    end else begin
      own_state <= own_next;
      core_req  <= (own_next == OWN_WAIT);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (own_take) begin
      core_write <= ring_in_write;
      core_addr  <= ring_in_addr;
      core_wdata <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (own_take) begin
      if (local_reg) begin
        rsp_err  <= ring_in_write;
        rsp_data <= ring_in_write ? '0 : local_data;
      end else begin
        rsp_err  <= !core_reg;
        rsp_data <= '0;
      end
    end else if ((own_state == OWN_START) && !core_ready_sync) begin
      rsp_err <= 1'b1;
    end else if (own_state == OWN_WAIT) begin
      if (!core_ready_sync) begin
        rsp_err <= 1'b1;
      end else if (ack_sync) begin
        rsp_err  <= core_err;
        rsp_data <= core_rdata;
      end
    end
  end

  // output register with one spare entry
  logic               push;
  logic [FRAME_W-1:0] push_frame;
  logic               advance;
  logic               spare_next;
  logic [FRAME_W-1:0] spare_frame;
  logic [FRAME_W-1:0] out_frame;

  assign push       = pass || own_push;
  assign push_frame = own_push ? {1'b1, core_write, rsp_err, node_id, core_addr, rsp_data} : in_frame;
  assign advance    = !ring_out_valid || ring_out_ready;
  assign spare_next = !advance && (spare_valid || push);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      spare_valid    <= 1'b0;
      ring_in_ready  <= 1'b0;
    end else begin
      if (advance) begin
        ring_out_valid <= push || spare_valid;
      end
      spare_valid   <= spare_next;
      ring_in_ready <= (own_next == OWN_IDLE) && !spare_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (advance && (push || spare_valid)) begin
      out_frame <= spare_valid ? spare_frame : push_frame;
    end
    if (push && !advance) begin
      spare_frame <= push_frame;
    end
  end

  assign {ring_out_rsp, ring_out_write, ring_out_err, ring_out_node, ring_out_addr, ring_out_data} = out_frame;

endmodule
