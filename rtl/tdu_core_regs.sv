// Core-side registers of the ring node. A request from the ring_clk domain
// arrives as a four-phase handshake: the request level is synchronized, the
// access is made while the ring side holds address and data stable, and the
// acknowledge stays high until the request falls. The read data and error
// change only on an access and have no reset, so they hold from one access to
// the next, across a core reset too. After a reset no request is taken until
// the synchronizer has sampled the request pin twice and then seen it low,
// and none while core-ready is low.
module tdu_core_regs
  import tdu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       mbist_mode,
  input  logic                       core_ready,

  // handshake with the ring node
  input  logic                       ring_req,
  input  logic                       ring_write,
  input  logic [RING_ADDR_W-1:0]     ring_addr,
  input  logic [RING_DATA_W-1:0]     ring_wdata,
  output logic                       ring_ack,
  output logic [RING_DATA_W-1:0]     ring_rdata,
  output logic                       ring_err,

  // register sources
  input  logic [MACROS-1:0]          bist_done,
  input  logic [MACROS-1:0]          bist_fail,
  input  logic [ERR_BITS-1:0]        err_set,
  input  logic [3:0]                 stat_raster,
  input  logic [3:0]                 stat_compute,

  // controls
  output logic                       bist_start,
  output logic [3:0]                 launch_credits
);

  // request synchronizer
  logic req_sync;
  logic req_seen_low;

  tdu_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ring_req),
    .sync_out (req_sync)
  );

  // The synchronizer restarts from 0 with the reset, so its output shows the
  // live request only from the second cycle after the reset.
  logic [1:0] sync_filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_filled <= '0;
    end else if (sync_filled != 2'd2) begin
      sync_filled <= sync_filled + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen_low <= 1'b0;
    end else if ((sync_filled == 2'd2) && !req_sync) begin
      req_seen_low <= 1'b1;
    end
  end

  // access
  logic access;
  logic access_write;

  // No access while core-ready is low. A short reset can end before the ring
  // side sees core-ready fall, so a request may arrive during the clear; the
  // ring node answers it with err 1 once it sees core-ready low.
  assign access       = req_sync && !ring_ack && req_seen_low && core_ready;
  assign access_write = access && ring_write;

  // counters
  logic [RING_DATA_W-1:0] cycles;
  logic [RING_DATA_W-1:0] raster_count;
  logic [RING_DATA_W-1:0] compute_count;
  logic [2:0]             raster_step;
  logic [2:0]             compute_step;

  // the slices' pulses are summed a cycle ahead of the 32-bit add
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raster_step  <= '0;
      compute_step <= '0;
    end else begin
      raster_step  <= 3'(stat_raster[0]) + 3'(stat_raster[1]) + 3'(stat_raster[2]) + 3'(stat_raster[3]);
      compute_step <= 3'(stat_compute[0]) + 3'(stat_compute[1]) + 3'(stat_compute[2]) + 3'(stat_compute[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles        <= '0;
      raster_count  <= '0;
      compute_count <= '0;
    end else begin
      cycles        <= cycles + 1'b1;
      raster_count  <= raster_count + RING_DATA_W'(raster_step);
      compute_count <= compute_count + RING_DATA_W'(compute_step);
    end
  end

  // error flags, set wins over a clear in the same cycle
  logic [ERR_BITS-1:0] err_flags;
  logic                err_clear;

  assign err_clear = access_write && (ring_addr == REG_ERR_FLAGS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_flags <= '0;
    end else begin
      err_flags <= (err_flags & ~(err_clear ? ring_wdata[ERR_BITS-1:0] : '0)) | err_set;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_credits <= 4'(LAUNCH_CREDITS_RESET);
      bist_start     <= 1'b0;
    end else begin
      if (access_write && (ring_addr == REG_CONTROL)) begin
        launch_credits <= ring_wdata[7:4];
      end
      bist_start <= access_write && (ring_addr == REG_CONTROL) && ring_wdata[0] && mbist_mode;
    end
  end

  // read data and status
  logic [RING_DATA_W-1:0] read_data;
  logic                   read_only;
  logic                   known;

  always_comb begin
    read_data = '0;
    read_only = 1'b1;
    known     = 1'b1;
    case (ring_addr)
      REG_CONTROL: begin
        read_data = {24'd0, launch_credits, 4'd0};
        read_only = 1'b0;
      end
      REG_BIST_DONE: begin
        read_data = RING_DATA_W'(bist_done);
      end
      REG_BIST_FAIL: begin
        read_data = RING_DATA_W'(bist_fail);
      end
      REG_ERR_FLAGS: begin
        read_data = RING_DATA_W'(err_flags);
        read_only = 1'b0;
      end
      REG_CYCLES: begin
        read_data = cycles;
      end
      REG_RASTER_COUNT: begin
        read_data = raster_count;
      end
      REG_COMPUTE_COUNT: begin
        read_data = compute_count;
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  // acknowledge, held until the request falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_ack <= 1'b0;
    end else if (access) begin
      ring_ack <= 1'b1;
    end else if (!req_sync) begin
      ring_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      ring_rdata <= (ring_write || !known) ? '0 : read_data;
      ring_err   <= !known || (ring_write && read_only);
    end
  end

endmodule
