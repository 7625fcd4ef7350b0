// North raster port. Requests are registered next to the pins, checked against
// the raster subpass counter and sent to their slice. An end marker goes to all
// four slices and is answered once every slice has counted it, and a tile start
// waits for the dispatcher's turnover. Slice responses, marker answers, error
// answers and the tile answer merge into one output register.
module tdu_raster_in
  import tdu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       port_open,

  // raster port
  input  logic                       rast_req_valid,
  output logic                       rast_req_ready,
  input  logic [1:0]                 rast_req_kind,
  input  logic [QUAD_W-1:0]          rast_req_quad,
  input  logic                       rast_req_att,
  input  logic [PIXELS-1:0]          rast_req_mask,
  input  logic [SUBPASS_W-1:0]       rast_req_subpass,
  input  logic [TAG_W-1:0]           rast_req_tag,
  input  logic [DATA_W-1:0]          rast_req_data,
  output logic                       rast_rsp_valid,
  input  logic                       rast_rsp_ready,
  output logic [TAG_W-1:0]           rast_rsp_tag,
  output logic                       rast_rsp_parked,
  output logic                       rast_rsp_err,

  // slice requests, data shared by all four
  output logic [3:0]                 slice_req_valid,
  input  logic [3:0]                 slice_req_ready,
  output logic                       slice_req_end,
  output logic [WORD_W-1:0]          slice_req_word,
  output logic                       slice_req_att,
  output logic [PIXELS-1:0]          slice_req_mask,
  output logic [SUBPASS_W-1:0]       slice_req_subpass,
  output logic [TAG_W-1:0]           slice_req_tag,
  output logic [DATA_W-1:0]          slice_req_data,

  // slice responses
  input  logic [3:0]                 slice_rsp_valid,
  output logic [3:0]                 slice_rsp_ready,
  input  logic [3:0][TAG_W-1:0]      slice_rsp_tag,
  input  logic [3:0]                 slice_rsp_parked,

  // registered slice marker counts
  input  logic [3:0][MARK_W-1:0]     markers,

  // tile turnover
  output logic                       tile_request,
  input  logic                       tile_done,

  output logic                       err_request
);

  localparam int REQ_W    = 2 + QUAD_W + 1 + PIXELS + SUBPASS_W + TAG_W + DATA_W;
  localparam int MARKER_W = TAG_W + SUBPASS_W;
  localparam int SOURCES  = 7;
  localparam int SRC_ERR    = 4;
  localparam int SRC_MARKER = 5;
  localparam int SRC_TILE   = 6;

  // input register
  logic                 head_valid;
  logic                 head_ready;
  logic [REQ_W-1:0]     head;
  logic [1:0]           head_kind;
  logic [QUAD_W-1:0]    head_quad;
  logic                 head_att;
  logic [PIXELS-1:0]    head_mask;
  logic [SUBPASS_W-1:0] head_subpass;
  logic [TAG_W-1:0]     head_tag;
  logic [DATA_W-1:0]    head_data;
  logic                 tile_rsp_sent;

  tdu_port_skid #(
    .WIDTH (REQ_W)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open      (port_open),
    .in_close  (rast_req_kind == RAST_TILE),
    .reopen    (tile_rsp_sent),
    .in_valid  (rast_req_valid),
    .in_ready  (rast_req_ready),
    .in_data   ({rast_req_kind, rast_req_quad, rast_req_att, rast_req_mask, rast_req_subpass, rast_req_tag, rast_req_data}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head)
  );

  assign {head_kind, head_quad, head_att, head_mask, head_subpass, head_tag, head_data} = head;

  // request check
  logic [SUBPASS_W-1:0] raster_subpass;
  logic                 head_kind_bad;
  logic                 head_subpass_bad;
  logic                 head_error;
  logic                 head_write;
  logic                 head_end;
  logic                 head_tile;

  assign head_kind_bad    = (head_kind == 2'd3);
  assign head_subpass_bad = (head_kind != RAST_TILE) && ((head_subpass != raster_subpass) || (head_subpass == SUBPASS_NONE));
  assign head_error       = head_valid && (head_kind_bad || head_subpass_bad);
  assign head_write       = head_valid && !head_error && (head_kind == RAST_WRITE);
  assign head_end         = head_valid && !head_error && (head_kind == RAST_END);
  assign head_tile        = head_valid && !head_error && (head_kind == RAST_TILE);

  // marker tags
  logic                 marker_full;
  logic                 marker_empty;
  logic                 marker_pop;
  logic [MARKER_W-1:0]  marker_head;
  logic [TAG_W-1:0]     marker_tag;
  logic [SUBPASS_W-1:0] marker_subpass;
  logic                 marker_passed;
  logic                 marker_ready;
  logic                 end_complete;

  tdu_fifo #(
    .WIDTH (MARKER_W),
    .DEPTH (4)
  ) u_markers (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (end_complete),
    .push_data ({head_tag, head_subpass}),
    .pop       (marker_pop),
    .head      (marker_head),
    .empty     (marker_empty),
    .full      (marker_full),
    .count     ()
  );

  assign {marker_tag, marker_subpass} = marker_head;

  always_comb begin
    marker_passed = !marker_empty;
    for (int s = 0; s < 4; s++) begin
      if (markers[s] <= {1'b0, marker_subpass}) begin
        marker_passed = 1'b0;
      end
    end
  end

  // registered for timing, and low for one cycle after each answer so that it
  // always refers to the current head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_ready <= 1'b0;
    end else begin
      marker_ready <= marker_passed && !marker_pop;
    end
  end

  // distribution to the slices
  logic [1:0] target;
  logic [3:0] end_sent;
  logic [3:0] end_taken;
  logic       end_open;
  logic       write_taken;

  assign target   = {head_quad[4], head_quad[0]};
  assign end_open = head_end && !marker_full;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slice_req_valid[s] = (head_write && (target == 2'(s))) || (end_open && !end_sent[s]);
    end
  end

  assign end_taken    = end_sent | (slice_req_valid & slice_req_ready);
  assign end_complete = end_open && (end_taken == 4'hf);
  assign write_taken  = head_write && slice_req_ready[target];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_sent <= '0;
    end else if (end_complete) begin
      end_sent <= '0;
    end else if (end_open) begin
      end_sent <= end_taken;
    end
  end

  assign slice_req_end     = (head_kind == RAST_END);
  assign slice_req_word    = {head_quad[7:5], head_quad[3:1]};
  assign slice_req_att     = head_att;
  assign slice_req_mask    = head_mask;
  assign slice_req_subpass = head_subpass;
  assign slice_req_tag     = head_tag;
  assign slice_req_data    = head_data;

  // raster subpass counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raster_subpass <= '0;
    end else if (tile_done) begin
      raster_subpass <= '0;
    end else if (end_complete) begin
      raster_subpass <= raster_subpass + 1'b1;
    end
  end

  // tile start, answered when the turnover has finished
  logic             tile_rsp_valid;
  logic [TAG_W-1:0] tile_rsp_tag;

  assign tile_request = head_tile && marker_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_rsp_valid <= 1'b0;
    end else if (tile_done && head_tile) begin
      tile_rsp_valid <= 1'b1;
    end else if (tile_rsp_sent) begin
      tile_rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_done && head_tile) begin
      tile_rsp_tag <= head_tag;
    end
  end

  // error answer, taken off the head at once so the head never waits on the
  // response merge
  logic             err_rsp_valid;
  logic [TAG_W-1:0] err_rsp_tag;
  logic             err_rsp_sent;
  logic             err_take;

  assign err_take    = head_error && !err_rsp_valid;
  assign err_request = err_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_rsp_valid <= 1'b0;
    end else if (err_take) begin
      err_rsp_valid <= 1'b1;
    end else if (err_rsp_sent) begin
      err_rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (err_take) begin
      err_rsp_tag <= head_tag;
    end
  end

  // spine response registers
  logic [3:0]            spine_valid;
  logic [3:0]            spine_ready;
  logic [3:0][TAG_W-1:0] spine_tag;
  logic [3:0]            spine_parked;

  for (genvar s = 0; s < 4; s++) begin : g_spine
    tdu_skid #(
      .WIDTH (TAG_W + 1)
    ) u_spine (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (slice_rsp_valid[s]),
      .in_ready  (slice_rsp_ready[s]),
      .in_data   ({slice_rsp_tag[s], slice_rsp_parked[s]}),
      .out_valid (spine_valid[s]),
      .out_ready (spine_ready[s]),
      .out_data  ({spine_tag[s], spine_parked[s]})
    );
  end

  // response merge
  logic [SOURCES-1:0] merge_request;
  logic [SOURCES-1:0] merge_grant;
  logic               merge_valid;
  logic               merge_ready;
  logic [TAG_W-1:0]   merge_tag;
  logic               merge_parked;
  logic               merge_err;
  logic               merge_taken;

  assign merge_request = {tile_rsp_valid, marker_ready, err_rsp_valid, spine_valid};
  assign merge_valid   = |merge_request;
  assign merge_taken   = merge_valid && merge_ready;

  tdu_rr_arb #(
    .N (SOURCES)
  ) u_merge_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (merge_request),
    .advance (merge_taken),
    .grant   (merge_grant)
  );

  always_comb begin
    merge_tag    = '0;
    merge_parked = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (merge_grant[s]) begin
        merge_tag    = merge_tag | spine_tag[s];
        merge_parked = merge_parked | spine_parked[s];
      end
    end
    if (merge_grant[SRC_ERR]) begin
      merge_tag = merge_tag | err_rsp_tag;
    end
    if (merge_grant[SRC_MARKER]) begin
      merge_tag = merge_tag | marker_tag;
    end
    if (merge_grant[SRC_TILE]) begin
      merge_tag = merge_tag | tile_rsp_tag;
    end
    merge_err = merge_grant[SRC_ERR];
  end

  assign spine_ready   = merge_grant[3:0] & {4{merge_ready}};
  assign marker_pop    = merge_grant[SRC_MARKER] && merge_ready;
  assign tile_rsp_sent = merge_grant[SRC_TILE] && merge_ready;
  assign err_rsp_sent  = merge_grant[SRC_ERR] && merge_ready;

  assign head_ready = write_taken || end_complete || err_take || (head_tile && tile_done);

  // north output register
  tdu_skid #(
    .WIDTH (TAG_W + 2)
  ) u_north (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (merge_valid),
    .in_ready  (merge_ready),
    .in_data   ({merge_tag, merge_parked, merge_err}),
    .out_valid (rast_rsp_valid),
    .out_ready (rast_rsp_ready),
    .out_data  ({rast_rsp_tag, rast_rsp_parked, rast_rsp_err})
  );

endmodule
