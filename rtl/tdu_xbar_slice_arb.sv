// Round-robin choice among the four links' queues for one slice. The chosen
// request goes straight into the slice's input register, tagged with its link.
module tdu_xbar_slice_arb
  import tdu_pkg::*;
#(
  parameter int QUEUE_ENTRY_W = 2 + WORD_W + 1 + PIXELS + SUBPASS_W + 1 + TAG_W + DATA_W
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [3:0]                 queue_valid,
  output logic [3:0]                 queue_pop,
  input  logic [3:0][QUEUE_ENTRY_W-1:0] queue_head,

  output logic                       cmp_req_valid,
  input  logic                       cmp_req_ready,
  output logic [1:0]                 cmp_req_kind,
  output logic [WORD_W-1:0]          cmp_req_word,
  output logic                       cmp_req_att,
  output logic [PIXELS-1:0]          cmp_req_mask,
  output logic [SUBPASS_W-1:0]       cmp_req_subpass,
  output logic                       cmp_req_release,
  output logic [CTAG_W-1:0]          cmp_req_tag,
  output logic [DATA_W-1:0]          cmp_req_data
);


  logic [3:0]         grant;
  logic [QUEUE_ENTRY_W-1:0] selected;
  logic [LINK_W-1:0]  link;
  logic [TAG_W-1:0]   tag;

  assign cmp_req_valid = |queue_valid;

  tdu_rr_arb #(
    .N (4)
  ) u_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (queue_valid),
    .advance (cmp_req_valid && cmp_req_ready),
    .grant   (grant)
  );

  always_comb begin
    selected = '0;
    link     = '0;
    for (int l = 0; l < 4; l++) begin
      if (grant[l]) begin
        selected = selected | queue_head[l];
        link     = link | LINK_W'(l);
      end
    end
  end

  assign queue_pop = grant & {4{cmp_req_ready}};

  assign {cmp_req_kind, cmp_req_word, cmp_req_att, cmp_req_mask, cmp_req_subpass, cmp_req_release, tag, cmp_req_data} = selected;
  assign cmp_req_tag = {link, tag};

endmodule
