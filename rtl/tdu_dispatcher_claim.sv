// Claim issue of the dispatcher. Completed bin runs (subpass, bin, count) and
// close entries wait in the claim queue in load order. A bin claim leaves once
// its subpass is closed, every slice has passed that subpass's end marker and
// the bin's outstanding count stays within 31. A close entry sends the claim
// end of every subpass up to the one it names. Each operation goes to all four
// slices through one broadcast register. The turnover's clear empties the
// queue: the close entries still waiting then wait only for the end markers of
// subpasses that have no descriptors and whose END can no longer come.
module tdu_dispatcher_claim
  import tdu_pkg::*;
#(
  parameter int DEPTH = 17
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // completed runs and closes, in load order
  input  logic                       push,
  input  logic                       push_end,
  input  logic [SUBPASS_W-1:0]       push_subpass,
  input  logic [BIN_W-1:0]           push_bin,
  input  logic [COUNT_W-1:0]         push_count,
  output logic                       push_room,

  input  logic [SUBPASS_W-1:0]       next_open,
  input  logic [3:0][MARK_W-1:0]     markers,

  // an accepted done of a workgroup on done_bin
  input  logic                       done_valid,
  input  logic [BIN_W-1:0]           done_bin,

  // tile turnover
  input  logic                       tile_reset,
  input  logic                       clear_request,
  output logic                       clear_sent,
  output logic                       quiet,

  // scoreboard operations to the slices
  output logic [3:0]                 sbop_valid,
  input  logic [3:0]                 sbop_ready,
  output logic [1:0]                 sbop_kind,
  output logic [BIN_W-1:0]           sbop_bin,
  output logic [COUNT_W-1:0]         sbop_count,
  output logic [SUBPASS_W-1:0]       sbop_subpass,

  output logic                       err_claim_held
);

  localparam int CLAIM_ENTRY_W = 1 + SUBPASS_W + BIN_W + COUNT_W;

  // claim queue
  logic                 queue_empty;
  logic                 queue_full;
  logic                 queue_pop;
  logic [CLAIM_ENTRY_W-1:0] queue_head;
  logic                 head_valid;
  logic                 head_consume;
  logic [CLAIM_ENTRY_W-1:0] head_entry;
  logic                 head_end;
  logic [SUBPASS_W-1:0] head_subpass;
  logic [BIN_W-1:0]     head_bin;
  logic [COUNT_W-1:0]   head_count;

  // the clear empties the queue
  logic clear_go;
  logic queue_rst_n;

  assign queue_rst_n = rst_n && !clear_go;

  tdu_fifo #(
    .WIDTH (CLAIM_ENTRY_W),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (queue_rst_n),
    .push      (push),
    .push_data ({push_end, push_subpass, push_bin, push_count}),
    .pop       (queue_pop),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     ()
  );

  assign push_room = !queue_full;

  // head register in front of the issue logic
  assign queue_pop = !queue_empty && (!head_valid || head_consume);

  always_ff @(posedge clk) begin
    if (!rst_n || clear_go) begin
      head_valid <= 1'b0;
    end else if (!head_valid || head_consume) begin
      head_valid <= !queue_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      head_entry <= queue_head;
    end
  end

  assign {head_end, head_subpass, head_bin, head_count} = head_entry;

  // next subpass to receive its claim end (bin entries at the head belong to it)
  logic [MARK_W-1:0] claim_subpass;
  logic              subpass_closed;
  logic              markers_passed;

  assign subpass_closed = (claim_subpass < {1'b0, next_open});

  always_comb begin
    markers_passed = 1'b1;
    for (int s = 0; s < 4; s++) begin
      if (markers[s] <= claim_subpass) begin
        markers_passed = 1'b0;
      end
    end
  end

  // outstanding claims by bin
  logic [15:0][COUNT_W-1:0] outstanding;
  logic [COUNT_W:0]         claim_total;
  logic                     over_limit;

  assign claim_total = {1'b0, outstanding[head_bin]} + {1'b0, head_count};
  assign over_limit  = (claim_total > (COUNT_W + 1)'(31));

  // broadcast register
  logic bcast_free;
  logic bin_ready;
  logic bin_go;
  logic end_go;
  logic end_last;

  assign bcast_free = ((sbop_valid & ~sbop_ready) == 4'h0);
  assign bin_ready  = head_valid && !head_end && subpass_closed && markers_passed;
  assign bin_go     = bin_ready && !over_limit && bcast_free && !clear_request;
  assign end_go     = head_valid && head_end && markers_passed && bcast_free && !clear_request;
  assign end_last   = (claim_subpass == {1'b0, head_subpass});
  assign clear_go     = clear_request && bcast_free;
  assign head_consume = bin_go || (end_go && end_last);
  assign clear_sent   = clear_go;
  // Nothing in the broadcast register, and the queue empty or a claim end at
  // its head that waits for a marker. Bin entries behind such a head stand
  // behind an unlaunched descriptor, which the launch side reports as busy.
  assign quiet        = ((queue_empty && !head_valid) || (head_valid && head_end && !markers_passed)) && (sbop_valid == 4'h0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sbop_valid <= '0;
    end else if (bin_go || end_go || clear_go) begin
      sbop_valid <= 4'hf;
    end else begin
      sbop_valid <= sbop_valid & ~sbop_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_go) begin
      sbop_kind    <= SBOP_CLAIM;
      sbop_bin     <= head_bin;
      sbop_count   <= head_count;
      sbop_subpass <= claim_subpass[SUBPASS_W-1:0];
    end else if (end_go) begin
      sbop_kind    <= SBOP_CLAIM_END;
      sbop_bin     <= '0;
      sbop_count   <= '0;
      sbop_subpass <= claim_subpass[SUBPASS_W-1:0];
    end else if (clear_go) begin
      sbop_kind    <= SBOP_CLEAR;
      sbop_bin     <= '0;
      sbop_count   <= '0;
      sbop_subpass <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_subpass <= '0;
    end else if (tile_reset) begin
      claim_subpass <= '0;
    end else if (end_go) begin
      claim_subpass <= claim_subpass + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      if (!rst_n || tile_reset) begin
        outstanding[b] <= '0;
      end else begin
        outstanding[b] <= outstanding[b] + ((bin_go && (head_bin == BIN_W'(b))) ? head_count : '0) - COUNT_W'(done_valid && (done_bin == BIN_W'(b)));
      end
    end
  end

  // held claim, flagged once
  logic held_flagged;

  assign err_claim_held = bin_ready && over_limit && !held_flagged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_flagged <= 1'b0;
    end else if (head_consume) begin
      held_flagged <= 1'b0;
    end else if (err_claim_held) begin
      held_flagged <= 1'b1;
    end
  end

endmodule
