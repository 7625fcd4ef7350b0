// Claim expander: a claim on bin b becomes eight check slots, one for each of the
// bin's four words in this slice and each attachment. A claim end is one slot.
module tdu_slice_claim
  import tdu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // command at the head of the scoreboard operation queue
  input  logic                 command_valid,
  input  logic [1:0]           command_kind,
  input  logic [BIN_W-1:0]     command_bin,
  output logic                 command_pop,

  // check slots
  output logic                 slot_valid,
  output logic                 slot_end,
  output logic [WORD_W-1:0]    slot_word,
  output logic                 slot_att,
  input  logic                 slot_taken,

  // clear
  output logic                 clear_request,
  input  logic                 clear_start
);

  logic [2:0] slot;
  logic       last_slot;
  logic       unknown;

  assign slot_valid    = command_valid && ((command_kind == SBOP_CLAIM) || (command_kind == SBOP_CLAIM_END));
  assign slot_end      = (command_kind == SBOP_CLAIM_END);
  assign clear_request = command_valid && (command_kind == SBOP_CLEAR);
  assign unknown       = command_valid && (command_kind == 2'd3);

  // slot {h, v, att} addresses word {by, h, bx, v}
  assign slot_word = {command_bin[3:2], slot[2], command_bin[1:0], slot[1]};
  assign slot_att  = slot[0];
  assign last_slot = slot_end || (slot == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 3'd0;
    end else if (slot_taken) begin
      slot <= last_slot ? 3'd0 : slot + 3'd1;
    end
  end

  // The undefined kind is dropped without effect.
  assign command_pop = (slot_taken && last_slot) || clear_start || unknown;

endmodule
