// Registered link feedthrough across the slice, one two-entry skid buffer in each
// direction. Requests close with request_enable_next; responses always pass.
module tdu_feedthrough
  import tdu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   request_enable_next,

  // requests, outer edge to spine edge
  input  logic                   req_in_valid,
  output logic                   req_in_ready,
  input  logic [1:0]             req_in_kind,
  input  logic [QUAD_W-1:0]      req_in_quad,
  input  logic                   req_in_att,
  input  logic [PIXELS-1:0]      req_in_mask,
  input  logic [SUBPASS_W-1:0]   req_in_subpass,
  input  logic                   req_in_release,
  input  logic [TAG_W-1:0]       req_in_tag,
  input  logic [WG_W-1:0]        req_in_wg,
  input  logic [DATA_W-1:0]      req_in_data,
  output logic                   req_out_valid,
  input  logic                   req_out_ready,
  output logic [1:0]             req_out_kind,
  output logic [QUAD_W-1:0]      req_out_quad,
  output logic                   req_out_att,
  output logic [PIXELS-1:0]      req_out_mask,
  output logic [SUBPASS_W-1:0]   req_out_subpass,
  output logic                   req_out_release,
  output logic [TAG_W-1:0]       req_out_tag,
  output logic [WG_W-1:0]        req_out_wg,
  output logic [DATA_W-1:0]      req_out_data,

  // responses, spine edge to outer edge
  input  logic                   rsp_in_valid,
  output logic                   rsp_in_ready,
  input  logic [1:0]             rsp_in_kind,
  input  logic [TAG_W-1:0]       rsp_in_tag,
  input  logic [PIXELS-1:0]      rsp_in_flags,
  input  logic                   rsp_in_err,
  input  logic [DATA_W-1:0]      rsp_in_data,
  output logic                   rsp_out_valid,
  input  logic                   rsp_out_ready,
  output logic [1:0]             rsp_out_kind,
  output logic [TAG_W-1:0]       rsp_out_tag,
  output logic [PIXELS-1:0]      rsp_out_flags,
  output logic                   rsp_out_err,
  output logic [DATA_W-1:0]      rsp_out_data
);

  localparam int REQ_W = 2 + QUAD_W + 1 + PIXELS + SUBPASS_W + 1 + TAG_W + WG_W + DATA_W;
  localparam int RSP_W = 2 + TAG_W + PIXELS + 1 + DATA_W;

  // requests
  tdu_slice_skid #(
    .WIDTH (REQ_W)
  ) u_request (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable_next (request_enable_next),
    .in_valid    (req_in_valid),
    .in_ready    (req_in_ready),
    .in_data     ({req_in_kind, req_in_quad, req_in_att, req_in_mask, req_in_subpass, req_in_release, req_in_tag, req_in_wg, req_in_data}),
    .out_valid   (req_out_valid),
    .out_ready   (req_out_ready),
    .out_data    ({req_out_kind, req_out_quad, req_out_att, req_out_mask, req_out_subpass, req_out_release, req_out_tag, req_out_wg, req_out_data})
  );

  // responses
  tdu_slice_skid #(
    .WIDTH (RSP_W)
  ) u_response (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable_next (1'b1),
    .in_valid    (rsp_in_valid),
    .in_ready    (rsp_in_ready),
    .in_data     ({rsp_in_kind, rsp_in_tag, rsp_in_flags, rsp_in_err, rsp_in_data}),
    .out_valid   (rsp_out_valid),
    .out_ready   (rsp_out_ready),
    .out_data    ({rsp_out_kind, rsp_out_tag, rsp_out_flags, rsp_out_err, rsp_out_data})
  );

endmodule
