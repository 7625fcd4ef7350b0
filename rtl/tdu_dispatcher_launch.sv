// Launch and done handling of the dispatcher. The head descriptor of the
// circular buffer is fetched from the descriptor memory and launches once its
// subpass has retired, no workgroup of an earlier subpass on its bin is live and
// its link has a launch credit. A done for a live workgroup reads the
// descriptor back for its bin and link, clears the live bit and returns the
// credit. A done for a workgroup that is not live is dropped and flagged.
module tdu_dispatcher_launch
  import tdu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // circular buffer
  input  logic [WG_W:0]              write_ptr,
  output logic                       slot_free,
  output logic                       busy,
  input  logic [MARK_W-1:0]          retired_count,

  // launch credits
  input  logic [3:0]                 credit_init,
  input  logic                       tile_reset,

  // descriptor memory reads, answered in the next cycle
  output logic                       fetch_request,
  output logic [WG_W-1:0]            fetch_slot,
  input  logic                       fetch_grant,
  output logic                       done_read,
  output logic [WG_W-1:0]            done_read_slot,
  input  logic [DESC_W-1:0]          mem_rdata,

  // launches
  output logic [3:0]                 launch_valid,
  input  logic [3:0]                 launch_ready,
  output logic [WG_W-1:0]            launch_wg,
  output logic [DESC_W-1:0]          launch_desc,

  // dones from the links
  input  logic [3:0]                 done_valid,
  output logic [3:0]                 done_ready,
  input  logic [3:0][WG_W-1:0]       done_wg,

  // done applied, once its event has a slot
  output logic                       done_event_request,
  input  logic                       done_event_grant,
  output logic [WG_W-1:0]            done_event_wg,
  output logic [BIN_W-1:0]           done_bin,
  output logic                       err_done_dead
);

  localparam int SLOTS = DESC_WORDS;

  typedef enum logic [1:0] {
    HEAD_EMPTY,
    HEAD_FETCH,
    HEAD_WAIT,
    HEAD_LAUNCH
  } head_state_t;

  typedef enum logic [2:0] {
    DONE_IDLE,
    DONE_CHECK,
    DONE_READ,
    DONE_CAPTURE,
    DONE_APPLY
  } done_state_t;

  logic [WG_W:0]             launch_ptr;
  logic [SLOTS-1:0]          live;
  logic [15:0][COUNT_W-1:0]  live_count;
  logic [15:0][SUBPASS_W-1:0] live_subpass;
  logic [3:0][3:0]           credit;

  head_state_t               head_state;
  logic [WG_W-1:0]           head_slot;
  logic [DESC_W-1:0]         head_desc;
  logic [SUBPASS_W-1:0]      head_subpass;
  logic [BIN_W-1:0]          head_bin;
  logic [LINK_W-1:0]         head_link;
  logic                      head_go;

  done_state_t               done_state;
  logic [WG_W-1:0]           done_slot;
  logic [BIN_W-1:0]          done_slot_bin;
  logic [LINK_W-1:0]         done_slot_link;
  logic                      done_apply;

  // buffer occupancy
  logic [WG_W:0] unlaunched;

  assign unlaunched = write_ptr - launch_ptr;
  assign slot_free  = (unlaunched != (WG_W + 1)'(SLOTS)) && !live[write_ptr[WG_W-1:0]];
  assign busy       = (unlaunched != '0) || (head_state != HEAD_EMPTY) || (live != '0) || (done_state != DONE_IDLE);

  // head fetch
  assign fetch_request = (head_state == HEAD_EMPTY) && (unlaunched != '0);
  assign fetch_slot    = launch_ptr[WG_W-1:0];

  assign head_subpass = head_desc[DESC_SUBPASS_LSB +: SUBPASS_W];
  assign head_bin     = head_desc[DESC_BIN_LSB +: BIN_W];
  assign head_link    = head_desc[DESC_LINK_LSB +: LINK_W];

  // launch rules
  logic retired_ok;
  logic bin_ok;
  logic credit_ok;

  assign retired_ok = ({1'b0, head_subpass} < retired_count);
  assign bin_ok     = (live_count[head_bin] == '0) || (live_subpass[head_bin] == head_subpass);
  assign credit_ok  = (credit[head_link] != '0);
  assign head_go    = (head_state == HEAD_WAIT) && retired_ok && bin_ok && credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_state <= HEAD_EMPTY;
      launch_ptr <= '0;
    end else begin
      case (head_state)
        HEAD_EMPTY: begin
          if (fetch_request && fetch_grant) begin
            head_state <= HEAD_FETCH;
          end
        end
        HEAD_FETCH: begin
          head_state <= HEAD_WAIT;
        end
        HEAD_WAIT: begin
          if (head_go) begin
            head_state <= HEAD_LAUNCH;
            launch_ptr <= launch_ptr + 1'b1;
          end
        end
        default: begin
          if (launch_ready[head_link]) begin
            head_state <= HEAD_EMPTY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_request && fetch_grant) begin
      head_slot <= launch_ptr[WG_W-1:0];
    end
  end

  tdu_data_reg #(
    .WIDTH (DESC_W)
  ) u_head_desc (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (head_state == HEAD_FETCH),
    .d       (mem_rdata),
    .q       (head_desc)
  );

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      launch_valid[l] = (head_state == HEAD_LAUNCH) && (head_link == LINK_W'(l));
    end
  end

  assign launch_wg   = head_slot;
  assign launch_desc = head_desc;

  // done intake
  logic [3:0] done_grant;

  tdu_rr_arb #(
    .N (4)
  ) u_done_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (done_valid),
    .advance ((done_state == DONE_IDLE) && (done_valid != 4'h0)),
    .grant   (done_grant)
  );

  assign done_ready = (done_state == DONE_IDLE) ? done_grant : 4'h0;

  always_ff @(posedge clk) begin
    if ((done_state == DONE_IDLE) && (done_valid != 4'h0)) begin
      for (int l = 0; l < 4; l++) begin
        if (done_grant[l]) begin
          done_slot <= done_wg[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_state <= DONE_IDLE;
    end else begin
      case (done_state)
        DONE_IDLE: begin
          if (done_valid != 4'h0) begin
            done_state <= DONE_CHECK;
          end
        end
        DONE_CHECK: begin
          done_state <= live[done_slot] ? DONE_READ : DONE_IDLE;
        end
        DONE_READ: begin
          done_state <= DONE_CAPTURE;
        end
        DONE_CAPTURE: begin
          done_state <= DONE_APPLY;
        end
        default: begin
          if (done_event_grant) begin
            done_state <= DONE_IDLE;
          end
        end
      endcase
    end
  end

  assign err_done_dead  = (done_state == DONE_CHECK) && !live[done_slot];
  assign done_read      = (done_state == DONE_READ);
  assign done_read_slot = done_slot;

  always_ff @(posedge clk) begin
    if (done_state == DONE_CAPTURE) begin
      done_slot_bin  <= mem_rdata[DESC_BIN_LSB +: BIN_W];
      done_slot_link <= mem_rdata[DESC_LINK_LSB +: LINK_W];
    end
  end

  assign done_event_request = (done_state == DONE_APPLY);
  assign done_apply         = done_event_request && done_event_grant;
  assign done_event_wg      = done_slot;
  assign done_bin           = done_slot_bin;

  // live bits
  always_ff @(posedge clk) begin
    for (int w = 0; w < SLOTS; w++) begin
      if (!rst_n) begin
        live[w] <= 1'b0;
      end else if (head_go && (head_slot == WG_W'(w))) begin
        live[w] <= 1'b1;
      end else if (done_apply && (done_slot == WG_W'(w))) begin
        live[w] <= 1'b0;
      end
    end
  end

  // Live workgroups by bin. All live workgroups of one bin share a subpass,
  // because a later subpass launches there only once the bin has none.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      if (!rst_n) begin
        live_count[b] <= '0;
      end else begin
        live_count[b] <= live_count[b] + COUNT_W'(head_go && (head_bin == BIN_W'(b))) - COUNT_W'(done_apply && (done_slot_bin == BIN_W'(b)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      if (head_go && (head_bin == BIN_W'(b))) begin
        live_subpass[b] <= head_subpass;
      end
    end
  end

  // launch credits
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (!rst_n) begin
        credit[l] <= 4'(LAUNCH_CREDITS_RESET);
      end else if (tile_reset) begin
        credit[l] <= credit_init;
      end else begin
        credit[l] <= credit[l] - 4'(head_go && (head_link == LINK_W'(l))) + 4'(done_apply && (done_slot_link == LINK_W'(l)));
      end
    end
  end

endmodule
