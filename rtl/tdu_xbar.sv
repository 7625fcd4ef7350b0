// Crossbar between the four links and the four slices. Ports named ft_ are
// indexed by link and connect to the link's carrying slice. Ports named cmp_
// are indexed by slice.
module tdu_xbar
  import tdu_pkg::*;
#(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       port_open,

  // link requests from the carrying slices
  input  logic [3:0]                 ft_req_valid,
  output logic [3:0]                 ft_req_ready,
  input  logic [3:0][1:0]            ft_req_kind,
  input  logic [3:0][QUAD_W-1:0]     ft_req_quad,
  input  logic [3:0]                 ft_req_att,
  input  logic [3:0][PIXELS-1:0]     ft_req_mask,
  input  logic [3:0][SUBPASS_W-1:0]  ft_req_subpass,
  input  logic [3:0]                 ft_req_release,
  input  logic [3:0][TAG_W-1:0]      ft_req_tag,
  input  logic [3:0][WG_W-1:0]       ft_req_wg,
  input  logic [3:0][DATA_W-1:0]     ft_req_data,

  // link responses to the carrying slices
  output logic [3:0]                 ft_rsp_valid,
  input  logic [3:0]                 ft_rsp_ready,
  output logic [3:0][1:0]            ft_rsp_kind,
  output logic [3:0][TAG_W-1:0]      ft_rsp_tag,
  output logic [3:0][PIXELS-1:0]     ft_rsp_flags,
  output logic [3:0]                 ft_rsp_err,
  output logic [3:0][DATA_W-1:0]     ft_rsp_data,

  // slice compute requests
  output logic [3:0]                 cmp_req_valid,
  input  logic [3:0]                 cmp_req_ready,
  output logic [3:0][1:0]            cmp_req_kind,
  output logic [3:0][WORD_W-1:0]     cmp_req_word,
  output logic [3:0]                 cmp_req_att,
  output logic [3:0][PIXELS-1:0]     cmp_req_mask,
  output logic [3:0][SUBPASS_W-1:0]  cmp_req_subpass,
  output logic [3:0]                 cmp_req_release,
  output logic [3:0][CTAG_W-1:0]     cmp_req_tag,
  output logic [3:0][DATA_W-1:0]     cmp_req_data,

  // slice compute responses
  input  logic [3:0]                 cmp_rsp_valid,
  output logic [3:0]                 cmp_rsp_ready,
  input  logic [3:0][1:0]            cmp_rsp_kind,
  input  logic [3:0][CTAG_W-1:0]     cmp_rsp_tag,
  input  logic [3:0][PIXELS-1:0]     cmp_rsp_flags,
  input  logic [3:0]                 cmp_rsp_err,
  input  logic [3:0][DATA_W-1:0]     cmp_rsp_data,

  // launches by link
  input  logic [3:0]                 launch_valid,
  output logic [3:0]                 launch_ready,
  input  logic [WG_W-1:0]            launch_wg,
  input  logic [DESC_W-1:0]          launch_desc,

  // dones by link
  output logic [3:0]                 done_valid,
  input  logic [3:0]                 done_ready,
  output logic [3:0][WG_W-1:0]       done_wg
);

  localparam int QUEUE_ENTRY_W = 2 + WORD_W + 1 + PIXELS + SUBPASS_W + 1 + TAG_W + DATA_W;

  // queue heads, [link][slice]
  logic [3:0][3:0]              queue_valid;
  logic [3:0][3:0]              queue_pop;
  logic [3:0][3:0][QUEUE_ENTRY_W-1:0] queue_head;

  // the same, [slice][link]
  logic [3:0][3:0]              slice_queue_valid;
  logic [3:0][3:0]              slice_queue_pop;
  logic [3:0][3:0][QUEUE_ENTRY_W-1:0] slice_queue_head;

  logic [3:0]                   rsp_return;

  // link inputs
  for (genvar l = 0; l < 4; l++) begin : g_link_in
    tdu_xbar_in #(
      .DEPTH   (QUEUE_DEPTH),
      .QUEUE_ENTRY_W (QUEUE_ENTRY_W)
    ) u_in (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .port_open   (port_open),
      .ft_valid    (ft_req_valid[l]),
      .ft_ready    (ft_req_ready[l]),
      .ft_kind     (ft_req_kind[l]),
      .ft_quad     (ft_req_quad[l]),
      .ft_att      (ft_req_att[l]),
      .ft_mask     (ft_req_mask[l]),
      .ft_subpass  (ft_req_subpass[l]),
      .ft_release  (ft_req_release[l]),
      .ft_tag      (ft_req_tag[l]),
      .ft_wg       (ft_req_wg[l]),
      .ft_data     (ft_req_data[l]),
      .queue_valid (queue_valid[l]),
      .queue_pop   (queue_pop[l]),
      .queue_head  (queue_head[l]),
      .done_valid  (done_valid[l]),
      .done_ready  (done_ready[l]),
      .done_wg     (done_wg[l]),
      .rsp_return  (rsp_return[l])
    );
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int l = 0; l < 4; l++) begin
        slice_queue_valid[s][l] = queue_valid[l][s];
        slice_queue_head[s][l]  = queue_head[l][s];
        queue_pop[l][s]         = slice_queue_pop[s][l];
      end
    end
  end

  // slice inputs
  for (genvar s = 0; s < 4; s++) begin : g_slice_in
    tdu_xbar_slice_arb #(
      .QUEUE_ENTRY_W (QUEUE_ENTRY_W)
    ) u_arb (
      .clk             (clk),
      .rst_n           (rst_n),
      .queue_valid     (slice_queue_valid[s]),
      .queue_pop       (slice_queue_pop[s]),
      .queue_head      (slice_queue_head[s]),
      .cmp_req_valid   (cmp_req_valid[s]),
      .cmp_req_ready   (cmp_req_ready[s]),
      .cmp_req_kind    (cmp_req_kind[s]),
      .cmp_req_word    (cmp_req_word[s]),
      .cmp_req_att     (cmp_req_att[s]),
      .cmp_req_mask    (cmp_req_mask[s]),
      .cmp_req_subpass (cmp_req_subpass[s]),
      .cmp_req_release (cmp_req_release[s]),
      .cmp_req_tag     (cmp_req_tag[s]),
      .cmp_req_data    (cmp_req_data[s])
    );
  end

  // slice responses by link
  logic [3:0][3:0]         rsp_valid;
  logic [3:0][3:0]         rsp_ready;
  logic [3:0][TAG_W-1:0]   rsp_tag;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      rsp_tag[s] = cmp_rsp_tag[s][TAG_W-1:0];
      for (int l = 0; l < 4; l++) begin
        rsp_valid[l][s] = cmp_rsp_valid[s] && (cmp_rsp_tag[s][CTAG_W-1:TAG_W] == LINK_W'(l));
      end
    end
    for (int s = 0; s < 4; s++) begin
      cmp_rsp_ready[s] = 1'b0;
      for (int l = 0; l < 4; l++) begin
        cmp_rsp_ready[s] = cmp_rsp_ready[s] | rsp_ready[l][s];
      end
    end
  end

  // link outputs
  for (genvar l = 0; l < 4; l++) begin : g_link_out
    tdu_xbar_out u_out (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .slice_valid  (rsp_valid[l]),
      .slice_ready  (rsp_ready[l]),
      .slice_kind   (cmp_rsp_kind),
      .slice_tag    (rsp_tag),
      .slice_flags  (cmp_rsp_flags),
      .slice_err    (cmp_rsp_err),
      .slice_data   (cmp_rsp_data),
      .launch_valid (launch_valid[l]),
      .launch_ready (launch_ready[l]),
      .launch_wg    (launch_wg),
      .launch_desc  (launch_desc),
      .rsp_return   (rsp_return[l]),
      .ft_valid     (ft_rsp_valid[l]),
      .ft_ready     (ft_rsp_ready[l]),
      .ft_kind      (ft_rsp_kind[l]),
      .ft_tag       (ft_rsp_tag[l]),
      .ft_flags     (ft_rsp_flags[l]),
      .ft_err       (ft_rsp_err[l]),
      .ft_data      (ft_rsp_data[l])
    );
  end

endmodule
