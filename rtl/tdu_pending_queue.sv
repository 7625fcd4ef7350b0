// Pending queue of parked raster writes.
// Each entry keeps the write and a copy of the quad's pending compute reads at
// the moment it parked; every release of that quad and attachment counts the copy
// down. An entry may replay once its copy is zero and no older entry covers one of
// its pixels, and among those the oldest goes first. The candidate is registered
// from the next state of the queue, so the issue stage takes it from a flop.
module tdu_pending_queue
  import tdu_pkg::*;
#(
  parameter int DEPTH = PQ_DEPTH
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // park, at the end of the check
  input  logic                       insert,
  input  logic [WORD_W-1:0]          insert_word,
  input  logic                       insert_att,
  input  logic [PIXELS-1:0]          insert_mask,
  input  logic [SUBPASS_W-1:0]       insert_subpass,
  input  logic [COUNT_W-1:0]         insert_copy,
  input  logic [DATA_W-1:0]          insert_data,

  // release, at the end of the check
  input  logic                       release_valid,
  input  logic [WORD_W-1:0]          release_word,
  input  logic                       release_att,

  // replay candidate, taken by the issue stage
  output logic                       replay_valid,
  output logic [WORD_W-1:0]          replay_word,
  output logic                       replay_att,
  output logic [PIXELS-1:0]          replay_mask,
  output logic [SUBPASS_W-1:0]       replay_subpass,
  output logic [DATA_W-1:0]          replay_data,
  input  logic                       replay_take,

  // status
  output logic [$clog2(DEPTH+1)-1:0] free_count,
  output logic                       empty,
  input  logic [MARK_W-1:0]          retire_subpass,
  output logic                       holds_retire
);

  logic [DEPTH-1:0]     valid;
  logic [WORD_W-1:0]    word [DEPTH];
  logic [DEPTH-1:0]     att;
  logic [PIXELS-1:0]    mask [DEPTH];
  logic [SUBPASS_W-1:0] subpass [DEPTH];
  logic [COUNT_W-1:0]   copy [DEPTH];
  logic [DATA_W-1:0]    data [DEPTH];

  // older[i][j]: entry i parked before entry j
  // blocker[i][j]: entry j is older than entry i and covers one of its pixels
  logic [DEPTH-1:0]     older [DEPTH];
  logic [DEPTH-1:0]     blocker [DEPTH];

  logic [DEPTH-1:0]     candidate;
  logic [DEPTH-1:0]     allocate;
  logic [DEPTH-1:0]     load;
  logic [DEPTH-1:0]     take;
  logic [DEPTH-1:0]     remaining;
  logic [DEPTH-1:0]     eligible;
  logic [DEPTH-1:0]     oldest;
  logic [DEPTH-1:0]     overlap;
  logic [DEPTH-1:0]     release_hit;
  logic [DEPTH-1:0]     copy_zero_next;
  logic [DEPTH-1:0]     gated_clk;

  // free entry for the next park, lowest index first
  always_comb begin
    allocate = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        allocate = '0;
        allocate[i] = 1'b1;
      end
    end
  end

  assign load = insert ? allocate : '0;
  assign take = replay_take ? candidate : '0;

`ifndef SYNTHESIS
  // Checked only once a reset has been seen: until the top's reset reaches
  // the slice, its registers hold their power-up values.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!insert || !(&valid));
    end
  end
`endif

  // valid bits and claim copies
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      release_hit[i]    = release_valid && valid[i] && (word[i] == release_word) && (att[i] == release_att) && (copy[i] != '0);
      copy_zero_next[i] = (copy[i] == '0) || (release_hit[i] && (copy[i] == COUNT_W'(1)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~take) | load;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (load[i]) begin
        copy[i] <= insert_copy;
      end else if (release_hit[i]) begin
        copy[i] <= copy[i] - 1'b1;
      end
    end
  end

  // overlap of the parking write with every queued entry
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      overlap[j] = valid[j] && (word[j] == insert_word) && (att[j] == insert_att) && (|(mask[j] & insert_mask));
    end
  end

  // age and blocker matrices
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (load[i]) begin
          older[i][j]   <= 1'b0;
          blocker[i][j] <= (i != j) && overlap[j];
        end else if (load[j]) begin
          older[i][j]   <= valid[i];
          blocker[i][j] <= 1'b0;
        end
      end
    end
  end

  // entry fields, clocked only when the entry is filled
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WORD_W-1:0]    entry_word;
    logic                 entry_att;
    logic [PIXELS-1:0]    entry_mask;
    logic [SUBPASS_W-1:0] entry_subpass;
    logic [DATA_W-1:0]    entry_data;

    tdu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[i])
    );

    always_ff @(posedge gated_clk[i]) begin
      entry_word    <= insert_word;
      entry_att     <= insert_att;
      entry_mask    <= insert_mask;
      entry_subpass <= insert_subpass;
      entry_data    <= insert_data;
    end

    assign word[i]    = entry_word;
    assign att[i]     = entry_att;
    assign mask[i]    = entry_mask;
    assign subpass[i] = entry_subpass;
    assign data[i]    = entry_data;
  end

  // Replay eligibility, oldest first, from the state after this edge, so that a
  // release that frees an older entry is seen before a younger candidate is taken.
  assign remaining = valid & ~take;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      eligible[i] = remaining[i] && copy_zero_next[i] && !(|(blocker[i] & remaining));
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      oldest[i] = eligible[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (eligible[j] && older[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate    <= '0;
      replay_valid <= 1'b0;
    end else begin
      candidate    <= oldest;
      replay_valid <= |eligible;
    end
  end

  // candidate fields
  always_comb begin
    replay_word    = '0;
    replay_att     = 1'b0;
    replay_mask    = '0;
    replay_subpass = '0;
    replay_data    = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (candidate[i]) begin
        replay_word    = replay_word | word[i];
        replay_att     = replay_att | att[i];
        replay_mask    = replay_mask | mask[i];
        replay_subpass = replay_subpass | subpass[i];
        replay_data    = replay_data | data[i];
      end
    end
  end

  // status
  always_comb begin
    free_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      free_count = free_count + ($clog2(DEPTH+1))'(!valid[i]);
    end
  end

  assign empty = !(|valid);

  always_comb begin
    holds_retire = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (valid[i] && ({1'b0, subpass[i]} <= retire_subpass)) begin
        holds_retire = 1'b1;
      end
    end
  end

endmodule
