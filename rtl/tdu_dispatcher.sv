// Dispatcher. Descriptors arrive over the dispatch port sorted by subpass and
// bin, are checked against the order rules and stored in the descriptor memory
// as a circular buffer. Completed bin runs become claims for the slices, and
// the retired subpass count lets the head of the buffer launch in load order.
// A tile start from both the raster and the dispatch port clears the slices
// once the tile has drained.
module tdu_dispatcher
  import tdu_pkg::*;
#(
  parameter int CLAIM_DEPTH = 17
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       mbist_mode,
  input  logic                       port_open,

  // descriptor memory BIST
  input  logic                       bist_start,
  output logic                       bist_done,
  output logic                       bist_fail,

  // dispatch port
  input  logic                       disp_cmd_valid,
  output logic                       disp_cmd_ready,
  input  logic [1:0]                 disp_cmd_kind,
  input  logic [DESC_W-1:0]          disp_cmd_data,
  output logic                       disp_evt_valid,
  input  logic                       disp_evt_ready,
  output logic [1:0]                 disp_evt_kind,
  output logic [SUBPASS_W-1:0]       disp_evt_subpass,
  output logic [WG_W-1:0]            disp_evt_wg,

  // registered slice status
  input  logic [3:0][MARK_W-1:0]     markers,
  input  logic [3:0][MARK_W-1:0]     retired,
  input  logic [3:0]                 idle,
  input  logic [3:0]                 clearing,

  // scoreboard operations
  output logic [3:0]                 sbop_valid,
  input  logic [3:0]                 sbop_ready,
  output logic [1:0]                 sbop_kind,
  output logic [BIN_W-1:0]           sbop_bin,
  output logic [COUNT_W-1:0]         sbop_count,
  output logic [SUBPASS_W-1:0]       sbop_subpass,

  // launches by link
  output logic [3:0]                 launch_valid,
  input  logic [3:0]                 launch_ready,
  output logic [WG_W-1:0]            launch_wg,
  output logic [DESC_W-1:0]          launch_desc,

  // dones by link
  input  logic [3:0]                 done_valid,
  output logic [3:0]                 done_ready,
  input  logic [3:0][WG_W-1:0]       done_wg,

  // tile turnover
  input  logic                       raster_tile_request,
  output logic                       tile_done,

  input  logic [3:0]                 launch_credits,

  output logic                       err_desc_order,
  output logic                       err_desc_count,
  output logic                       err_close_order,
  output logic                       err_done_dead,
  output logic                       err_claim_held,
  output logic                       err_event_lost,
  output logic                       err_disp_cmd
);

  // command register
  logic                 cmd_valid;
  logic                 cmd_pop;
  logic [1:0]           cmd_kind;
  logic [DESC_W-1:0]    cmd_data;

  tdu_port_skid #(
    .WIDTH (2 + DESC_W)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open      (port_open),
    .in_close  (disp_cmd_kind == DCMD_TILE),
    .reopen    (tile_done),
    .in_valid  (disp_cmd_valid),
    .in_ready  (disp_cmd_ready),
    .in_data   ({disp_cmd_kind, disp_cmd_data}),
    .out_valid (cmd_valid),
    .out_ready (cmd_pop),
    .out_data  ({cmd_kind, cmd_data})
  );

  logic                 cmd_load;
  logic                 cmd_close;
  logic                 cmd_tile;
  logic                 cmd_bad;
  logic [SUBPASS_W-1:0] cmd_subpass;
  logic [BIN_W-1:0]     cmd_bin;

  assign cmd_load    = cmd_valid && (cmd_kind == DCMD_LOAD);
  assign cmd_close   = cmd_valid && (cmd_kind == DCMD_CLOSE);
  assign cmd_tile    = cmd_valid && (cmd_kind == DCMD_TILE);
  assign cmd_bad     = cmd_valid && (cmd_kind == 2'd3);
  assign cmd_subpass = cmd_data[DESC_SUBPASS_LSB +: SUBPASS_W];
  assign cmd_bin     = cmd_data[DESC_BIN_LSB +: BIN_W];

  // open subpass and its current bin run
  logic [SUBPASS_W-1:0] next_open;
  logic                 run_valid;
  logic [BIN_W-1:0]     run_bin;
  logic [COUNT_W-1:0]   run_count;
  logic [WG_W:0]        write_ptr;

  // load rules
  logic load_order_ok;
  logic load_count_ok;
  logic load_new_bin;
  logic load_skip;
  logic load_write_request;
  logic load_write;
  logic slot_free;
  logic claim_room;

  assign load_order_ok      = (cmd_subpass == next_open) && (next_open != SUBPASS_NONE) && (!run_valid || (cmd_bin >= run_bin));
  assign load_count_ok      = !(run_valid && (cmd_bin == run_bin) && (run_count == 5'd31));
  assign load_new_bin       = run_valid && (cmd_bin != run_bin);
  assign load_skip          = cmd_load && !(load_order_ok && load_count_ok);
  assign load_write_request = cmd_load && load_order_ok && load_count_ok && slot_free && (!load_new_bin || claim_room);

  // close rules
  logic close_bad;
  logic close_flush;
  logic close_end;

  assign close_bad   = cmd_close && ((cmd_subpass == SUBPASS_NONE) || (cmd_subpass < next_open));
  assign close_flush = cmd_close && !close_bad && run_valid && claim_room;
  assign close_end   = cmd_close && !close_bad && !run_valid && claim_room;

  // claim pushes: a finished run, or the close itself
  logic claim_push;
  logic claim_push_end;

  assign claim_push     = (load_write && load_new_bin) || close_flush || close_end;
  assign claim_push_end = close_end;

  // descriptor memory port: done reads, then head fetches, then loads
  logic              fetch_request;
  logic [WG_W-1:0]   fetch_slot;
  logic              fetch_grant;
  logic              done_read;
  logic [WG_W-1:0]   done_read_slot;
  logic              mem_enable;
  logic [WG_W-1:0]   mem_addr;
  logic [DESC_W-1:0] mem_rdata;

  assign fetch_grant = fetch_request && !done_read;
  assign load_write  = load_write_request && !done_read && !fetch_request;
  assign mem_enable  = done_read || fetch_request || load_write;

  always_comb begin
    if (done_read) begin
      mem_addr = done_read_slot;
    end else if (fetch_request) begin
      mem_addr = fetch_slot;
    end else begin
      mem_addr = write_ptr[WG_W-1:0];
    end
  end

  tdu_sram_128x64 u_desc_mem (
    .clk        (clk),
    .rst_n      (rst_n),
    .mbist_mode (mbist_mode),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .enable     (mem_enable),
    .write      (load_write),
    .addr       (mem_addr),
    .wdata      (cmd_data),
    .rdata      (mem_rdata)
  );

  // events: tile, done, skipped descriptor, retired subpass
  logic                 tile_event_request;
  logic                 done_event_request;
  logic                 skip_event_request;
  logic                 retire_event_request;
  logic                 done_event_grant;
  logic                 skip_event_grant;
  logic                 retire_event_grant;
  logic [WG_W-1:0]      done_event_wg;
  logic [MARK_W-1:0]    retired_count;
  logic                 event_push;
  logic [1:0]           event_kind;
  logic [SUBPASS_W-1:0] event_subpass;
  logic [WG_W-1:0]      event_wg;

  assign done_event_grant   = done_event_request && !tile_event_request;
  assign skip_event_request = load_skip;
  assign skip_event_grant   = skip_event_request && !tile_event_request && !done_event_request;
  assign retire_event_grant = retire_event_request && !tile_event_request && !done_event_request && !skip_event_request;
  assign event_push         = tile_event_request || done_event_request || skip_event_request || retire_event_request;

  always_comb begin
    event_subpass = '0;
    event_wg      = '0;
    if (tile_event_request) begin
      event_kind = DEVT_TILE;
    end else if (done_event_request) begin
      event_kind = DEVT_DONE;
      event_wg   = done_event_wg;
    end else if (skip_event_request) begin
      event_kind    = DEVT_SKIPPED;
      event_subpass = cmd_subpass;
    end else begin
      event_kind    = DEVT_RETIRED;
      event_subpass = retired_count[SUBPASS_W-1:0];
    end
  end

  tdu_shift_fifo #(
    .WIDTH (2 + SUBPASS_W + WG_W),
    .DEPTH (4)
  ) u_events (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (event_push),
    .push_data ({event_kind, event_subpass, event_wg}),
    .dropped   (err_event_lost),
    .out_valid (disp_evt_valid),
    .out_ready (disp_evt_ready),
    .out_data  ({disp_evt_kind, disp_evt_subpass, disp_evt_wg})
  );

  // retire: one subpass a cycle, each with its event
  always_comb begin
    retire_event_request = 1'b1;
    for (int s = 0; s < 4; s++) begin
      if (retired[s] <= retired_count) begin
        retire_event_request = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_count <= '0;
    end else if (tile_done) begin
      retired_count <= '0;
    end else if (retire_event_grant) begin
      retired_count <= retired_count + 1'b1;
    end
  end

  // command state
  assign cmd_pop = load_write || (load_skip && skip_event_grant) || close_bad || close_end || (cmd_tile && tile_done) || cmd_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      next_open <= '0;
      run_valid <= 1'b0;
    end else if (tile_done) begin
      next_open <= '0;
      run_valid <= 1'b0;
    end else begin
      if (load_write) begin
        write_ptr <= write_ptr + 1'b1;
        run_valid <= 1'b1;
      end
      if (close_flush) begin
        run_valid <= 1'b0;
      end
      if (close_end) begin
        next_open <= cmd_subpass + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      run_bin   <= cmd_bin;
      run_count <= (run_valid && !load_new_bin) ? run_count + 1'b1 : 5'd1;
    end
  end

  assign err_desc_order  = load_skip && skip_event_grant && !load_order_ok;
  assign err_desc_count  = load_skip && skip_event_grant && load_order_ok;
  assign err_close_order = close_bad;
  assign err_disp_cmd    = cmd_bad;

  // claims
  logic             claim_quiet;
  logic             clear_request;
  logic             clear_sent;
  logic             done_apply;
  logic [BIN_W-1:0] done_bin;

  tdu_dispatcher_claim #(
    .DEPTH (CLAIM_DEPTH)
  ) u_claim (
    .clk            (clk),
    .rst_n          (rst_n),
    .push           (claim_push),
    .push_end       (claim_push_end),
    .push_subpass   (claim_push_end ? cmd_subpass : next_open),
    .push_bin       (run_bin),
    .push_count     (run_count),
    .push_room      (claim_room),
    .next_open      (next_open),
    .markers        (markers),
    .done_valid     (done_apply),
    .done_bin       (done_bin),
    .tile_reset     (tile_done),
    .clear_request  (clear_request),
    .clear_sent     (clear_sent),
    .quiet          (claim_quiet),
    .sbop_valid     (sbop_valid),
    .sbop_ready     (sbop_ready),
    .sbop_kind      (sbop_kind),
    .sbop_bin       (sbop_bin),
    .sbop_count     (sbop_count),
    .sbop_subpass   (sbop_subpass),
    .err_claim_held (err_claim_held)
  );

  // launches and dones
  logic launch_busy;

  tdu_dispatcher_launch u_launch (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .write_ptr          (write_ptr),
    .slot_free          (slot_free),
    .busy               (launch_busy),
    .retired_count      (retired_count),
    .credit_init        (launch_credits),
    .tile_reset         (tile_done),
    .fetch_request      (fetch_request),
    .fetch_slot         (fetch_slot),
    .fetch_grant        (fetch_grant),
    .done_read          (done_read),
    .done_read_slot     (done_read_slot),
    .mem_rdata          (mem_rdata),
    .launch_valid       (launch_valid),
    .launch_ready       (launch_ready),
    .launch_wg          (launch_wg),
    .launch_desc        (launch_desc),
    .done_valid         (done_valid),
    .done_ready         (done_ready),
    .done_wg            (done_wg),
    .done_event_request (done_event_request),
    .done_event_grant   (done_event_grant),
    .done_event_wg      (done_event_wg),
    .done_bin           (done_bin),
    .err_done_dead      (err_done_dead)
  );

  assign done_apply = done_event_grant;

  // tile turnover
  typedef enum logic [1:0] {
    TURN_IDLE,
    TURN_CLEAR,
    TURN_WAIT
  } turn_state_t;

  turn_state_t turn_state;
  logic [3:0]  clear_seen;
  logic        drained;

  // Both TILEs are in, so no END and no raster write can follow. With no
  // descriptor waiting and no bin claim left, a close entry that still waits
  // for an end marker waits for one that cannot come, and the clear drops it.
  assign drained            = raster_tile_request && cmd_tile && !launch_busy && claim_quiet && (idle == 4'hf);
  assign clear_request      = (turn_state == TURN_CLEAR);
  assign tile_event_request = (turn_state == TURN_WAIT) && (clear_seen == 4'hf) && (clearing == 4'h0);
  assign tile_done          = tile_event_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_state <= TURN_IDLE;
      clear_seen <= '0;
    end else begin
      case (turn_state)
        TURN_IDLE: begin
          if (drained) begin
            turn_state <= TURN_CLEAR;
          end
        end
        TURN_CLEAR: begin
          clear_seen <= '0;
          if (clear_sent) begin
            turn_state <= TURN_WAIT;
          end
        end
        default: begin
          clear_seen <= clear_seen | clearing;
          if (tile_done) begin
            turn_state <= TURN_IDLE;
          end
        end
      endcase
    end
  end

endmodule
