// Self-checking top-level testbench of the tile
`timescale 1ns / 1ps

module tdu_tb;
  import tdu_pkg::*;
  import tdu_ref_model_pkg::*;
  import tdu_tb_pkg::*;

  // ------------------------------------------------------------------
  // clocks, resets and test controls
  // ------------------------------------------------------------------

  real  period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic scan_mode;
  logic mbist_mode;
  logic [SCAN_W-1:0] scan_in;
  wire  [SCAN_W-1:0] scan_out;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring clock near 100 MHz, its phase drifting against clk
  initial begin
    ring_clk = 1'b0;
    #3.37;
    forever #5.013 ring_clk = ~ring_clk;
  end

  // ------------------------------------------------------------------
  // ports
  // ------------------------------------------------------------------

  logic         rast_req_valid;
  wire          rast_req_ready;
  logic [1:0]   rast_req_kind;
  logic [7:0]   rast_req_quad;
  logic         rast_req_att;
  logic [3:0]   rast_req_mask;
  logic [5:0]   rast_req_subpass;
  logic [7:0]   rast_req_tag;
  logic [255:0] rast_req_data;
  wire          rast_rsp_valid;
  logic         rast_rsp_ready;
  wire  [7:0]   rast_rsp_tag;
  wire          rast_rsp_parked;
  wire          rast_rsp_err;

  logic         lreq_valid   [4];
  logic [1:0]   lreq_kind    [4];
  logic [7:0]   lreq_quad    [4];
  logic         lreq_att     [4];
  logic [3:0]   lreq_mask    [4];
  logic [5:0]   lreq_subpass [4];
  logic         lreq_release [4];
  logic [7:0]   lreq_tag     [4];
  logic [6:0]   lreq_wg      [4];
  logic [255:0] lreq_data    [4];
  wire          lreq_ready   [4];
  logic         lrsp_ready   [4];
  wire          lrsp_valid   [4];
  wire  [1:0]   lrsp_kind    [4];
  wire  [7:0]   lrsp_tag     [4];
  wire  [3:0]   lrsp_flags   [4];
  wire          lrsp_err     [4];
  wire  [255:0] lrsp_data    [4];

  // link 0
  wire link0_req_valid = lreq_valid[0];
  wire [1:0] link0_req_kind = lreq_kind[0];
  wire [7:0] link0_req_quad = lreq_quad[0];
  wire link0_req_att = lreq_att[0];
  wire [3:0] link0_req_mask = lreq_mask[0];
  wire [5:0] link0_req_subpass = lreq_subpass[0];
  wire link0_req_release = lreq_release[0];
  wire [7:0] link0_req_tag = lreq_tag[0];
  wire [6:0] link0_req_wg = lreq_wg[0];
  wire [255:0] link0_req_data = lreq_data[0];
  wire link0_req_ready;
  wire link0_rsp_ready = lrsp_ready[0];
  wire link0_rsp_valid;
  wire [1:0] link0_rsp_kind;
  wire [7:0] link0_rsp_tag;
  wire [3:0] link0_rsp_flags;
  wire link0_rsp_err;
  wire [255:0] link0_rsp_data;
  // link 1
  wire link1_req_valid = lreq_valid[1];
  wire [1:0] link1_req_kind = lreq_kind[1];
  wire [7:0] link1_req_quad = lreq_quad[1];
  wire link1_req_att = lreq_att[1];
  wire [3:0] link1_req_mask = lreq_mask[1];
  wire [5:0] link1_req_subpass = lreq_subpass[1];
  wire link1_req_release = lreq_release[1];
  wire [7:0] link1_req_tag = lreq_tag[1];
  wire [6:0] link1_req_wg = lreq_wg[1];
  wire [255:0] link1_req_data = lreq_data[1];
  wire link1_req_ready;
  wire link1_rsp_ready = lrsp_ready[1];
  wire link1_rsp_valid;
  wire [1:0] link1_rsp_kind;
  wire [7:0] link1_rsp_tag;
  wire [3:0] link1_rsp_flags;
  wire link1_rsp_err;
  wire [255:0] link1_rsp_data;
  // link 2
  wire link2_req_valid = lreq_valid[2];
  wire [1:0] link2_req_kind = lreq_kind[2];
  wire [7:0] link2_req_quad = lreq_quad[2];
  wire link2_req_att = lreq_att[2];
  wire [3:0] link2_req_mask = lreq_mask[2];
  wire [5:0] link2_req_subpass = lreq_subpass[2];
  wire link2_req_release = lreq_release[2];
  wire [7:0] link2_req_tag = lreq_tag[2];
  wire [6:0] link2_req_wg = lreq_wg[2];
  wire [255:0] link2_req_data = lreq_data[2];
  wire link2_req_ready;
  wire link2_rsp_ready = lrsp_ready[2];
  wire link2_rsp_valid;
  wire [1:0] link2_rsp_kind;
  wire [7:0] link2_rsp_tag;
  wire [3:0] link2_rsp_flags;
  wire link2_rsp_err;
  wire [255:0] link2_rsp_data;
  // link 3
  wire link3_req_valid = lreq_valid[3];
  wire [1:0] link3_req_kind = lreq_kind[3];
  wire [7:0] link3_req_quad = lreq_quad[3];
  wire link3_req_att = lreq_att[3];
  wire [3:0] link3_req_mask = lreq_mask[3];
  wire [5:0] link3_req_subpass = lreq_subpass[3];
  wire link3_req_release = lreq_release[3];
  wire [7:0] link3_req_tag = lreq_tag[3];
  wire [6:0] link3_req_wg = lreq_wg[3];
  wire [255:0] link3_req_data = lreq_data[3];
  wire link3_req_ready;
  wire link3_rsp_ready = lrsp_ready[3];
  wire link3_rsp_valid;
  wire [1:0] link3_rsp_kind;
  wire [7:0] link3_rsp_tag;
  wire [3:0] link3_rsp_flags;
  wire link3_rsp_err;
  wire [255:0] link3_rsp_data;
  assign lreq_ready[0] = link0_req_ready;
  assign lrsp_valid[0] = link0_rsp_valid;
  assign lrsp_kind[0] = link0_rsp_kind;
  assign lrsp_tag[0] = link0_rsp_tag;
  assign lrsp_flags[0] = link0_rsp_flags;
  assign lrsp_err[0] = link0_rsp_err;
  assign lrsp_data[0] = link0_rsp_data;
  assign lreq_ready[1] = link1_req_ready;
  assign lrsp_valid[1] = link1_rsp_valid;
  assign lrsp_kind[1] = link1_rsp_kind;
  assign lrsp_tag[1] = link1_rsp_tag;
  assign lrsp_flags[1] = link1_rsp_flags;
  assign lrsp_err[1] = link1_rsp_err;
  assign lrsp_data[1] = link1_rsp_data;
  assign lreq_ready[2] = link2_req_ready;
  assign lrsp_valid[2] = link2_rsp_valid;
  assign lrsp_kind[2] = link2_rsp_kind;
  assign lrsp_tag[2] = link2_rsp_tag;
  assign lrsp_flags[2] = link2_rsp_flags;
  assign lrsp_err[2] = link2_rsp_err;
  assign lrsp_data[2] = link2_rsp_data;
  assign lreq_ready[3] = link3_req_ready;
  assign lrsp_valid[3] = link3_rsp_valid;
  assign lrsp_kind[3] = link3_rsp_kind;
  assign lrsp_tag[3] = link3_rsp_tag;
  assign lrsp_flags[3] = link3_rsp_flags;
  assign lrsp_err[3] = link3_rsp_err;
  assign lrsp_data[3] = link3_rsp_data;

  logic         disp_cmd_valid;
  wire          disp_cmd_ready;
  logic [1:0]   disp_cmd_kind;
  logic [63:0]  disp_cmd_data;
  wire          disp_evt_valid;
  logic         disp_evt_ready;
  wire  [1:0]   disp_evt_kind;
  wire  [5:0]   disp_evt_subpass;
  wire  [6:0]   disp_evt_wg;

  logic [3:0]   ring_in_node_id;
  logic         ring_in_valid;
  wire          ring_in_ready;
  logic         ring_in_rsp;
  logic         ring_in_write;
  logic         ring_in_err;
  logic [3:0]   ring_in_node;
  logic [7:0]   ring_in_addr;
  logic [31:0]  ring_in_data;
  wire          ring_out_valid;
  logic         ring_out_ready;
  wire          ring_out_rsp;
  wire          ring_out_write;
  wire          ring_out_err;
  wire  [3:0]   ring_out_node;
  wire  [7:0]   ring_out_addr;
  wire  [31:0]  ring_out_data;

  tdu_top dut (.*);

  // ------------------------------------------------------------------
  // bench state
  // ------------------------------------------------------------------

  string        test_name;
  int           seed;
  longint       max_cycles;
  longint       cycle;
  int           errors;
  tdu_ref_model model;
  tdu_tb_random rng;
  tdu_tb_random bp_rng;

  // back-pressure and gaps, percent of cycles
  int rast_rsp_stall;
  int link_rsp_stall;
  int evt_stall;
  int ring_out_stall;
  int input_gap;
  bit evt_hold;
  bit order_check;

  // A tile start counts as answered once its response is at the pins, stalled or not.
  bit         raster_tile_open;
  logic [7:0] raster_tile_tag;

  // The links close through the clear of a tile turnover, so the TILE response and event must
  // follow a run of closed cycles as long as the clear.
  int         links_closed_run;
  bit         turnover_clear_seen;

  // core reset as seen at the clock edges
  bit     core_in_reset;
  longint core_fall_cycle;
  longint core_rise_cycle;

  // workgroup programs, keyed by the payload of their descriptor
  tdu_tb_program programs [int];
  int            next_program_id;
  bit            gate_open [64];

  // raster port
  tdu_tb_raster_request rast_queue [$];
  tdu_tb_raster_request rast_current;
  tdu_tb_raster_pending rast_pending [256];
  bit                   rast_tag_busy [256];
  tdu_tb_raster_result  rast_results [int];
  int                   rast_next_id;
  int                   rast_next_tag;

  // links
  tdu_tb_link_request link_queue [4][$];
  tdu_tb_link_request link_current [4];
  tdu_tb_link_pending link_pending [4][256];
  bit                 link_tag_busy [4][256];
  tdu_tb_link_result  link_results [int];
  int                 link_next_tag [4];
  int                 link_next_id;
  tdu_tb_workgroup    active [4][$];
  int                 active_rr [4];
  int                 launches [4];
  int                 live_on_link [4];
  int                 max_live_on_link [4];
  tdu_tb_workgroup    workgroups [int];

  // launches that must be followed soon by every descriptor loaded before them
  tdu_ref_desc        order_watch [$];
  longint             order_deadline [$];

  // dispatch port
  logic [65:0]        disp_queue [$];
  logic [65:0]        disp_current;
  bit                 disp_current_valid;

  // events
  int retired_events [$];
  int skipped_events;
  int tile_events;
  int done_events;
  int lost_events;

  // latency
  int max_raster_latency;
  int max_read_latency;
  int max_ack_latency;
  int measured_raster;
  int measured_compute;
  int max_aged_latency;
  int min_stream_latency;
  int max_stream_latency;

  // throughput of the sustained workload
  bit     workload_counting;
  longint workload_first_request;
  longint workload_last_request;
  longint workload_last_response;
  int     responses_at [longint];

  // output stability
  bit           rast_rsp_hold;
  logic [9:0]   rast_rsp_prev;
  bit           lrsp_hold [4];
  logic [269:0] lrsp_prev [4];
  bit           evt_hold_check;
  logic [14:0]  evt_prev;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    end
  endfunction

  // ------------------------------------------------------------------
  // requests from tests
  // ------------------------------------------------------------------

  function automatic int new_program(tdu_tb_program prog);
    next_program_id++;
    programs[next_program_id] = prog;
    return next_program_id;
  endfunction

  function automatic int raster_send(logic [1:0] kind, logic [7:0] quad, bit att, logic [3:0] mask,
                                     int subpass, logic [255:0] data, bit measure = 1'b0);
    tdu_tb_raster_request r;
    r = new();
    r.kind = kind;
    r.quad = quad;
    r.att = att;
    r.mask = mask;
    r.subpass = subpass;
    r.data = data;
    r.measure = measure;
    rast_next_id++;
    r.id = rast_next_id;
    rast_queue.push_back(r);
    return r.id;
  endfunction

  function automatic int raster_write(logic [7:0] quad, bit att, logic [3:0] mask, int subpass,
                                      logic [255:0] data);
    return raster_send(RAST_WRITE, quad, att, mask, subpass, data);
  endfunction

  // a raster write with random data, its random fields drawn in a fixed order
  function automatic int raster_write_random(int quad, int att, int full_percent, int subpass);
    logic [7:0] q;
    bit a;
    logic [3:0] m;
    q = (quad < 0) ? 8'(rng.below(256)) : 8'(quad);
    a = (att < 0) ? 1'(rng.below(2)) : 1'(att);
    m = rng.chance(full_percent) ? 4'hF : rng.mask();
    return raster_write(q, a, m, subpass, rng.data256());
  endfunction

  function automatic int raster_end(int subpass);
    return raster_send(RAST_END, 8'd0, 1'b0, 4'h0, subpass, '0);
  endfunction

  function automatic int raster_tile();
    return raster_send(RAST_TILE, 8'd0, 1'b0, 4'h0, 0, '0);
  endfunction

  function automatic int link_send(int link, logic [1:0] kind, logic [7:0] quad, bit att, logic [3:0] mask,
                                   int subpass, bit release_flag, logic [255:0] data, int wg = 0,
                                   int measure = 0);
    tdu_tb_link_request r;
    r = new();
    r.kind = kind;
    r.quad = quad;
    r.att = att;
    r.mask = mask;
    r.subpass = subpass;
    r.release_flag = release_flag;
    r.data = data;
    r.wg = wg;
    r.owner = null;
    r.measure = measure;
    link_next_id++;
    r.id = link_next_id;
    link_queue[link].push_back(r);
    return r.id;
  endfunction

  function automatic void disp_send(logic [1:0] kind, logic [63:0] data);
    disp_queue.push_back({kind, data});
  endfunction

  function automatic void disp_load(int subpass, int bin, int link, int program_id);
    disp_send(DCMD_LOAD, {52'(program_id), 2'(link), 4'(bin), 6'(subpass)});
  endfunction

  function automatic void disp_close(int subpass);
    disp_send(DCMD_CLOSE, 64'(subpass));
  endfunction

  function automatic void disp_tile();
    disp_send(DCMD_TILE, 64'd0);
  endfunction

  // ------------------------------------------------------------------
  // response checks
  // ------------------------------------------------------------------

  function automatic void note_workload_request();
    if (workload_counting) begin
      if (workload_first_request < 0) begin
        workload_first_request = cycle;
      end
      workload_last_request = cycle;
    end
  endfunction

  // raster writes of each slice in the order they were taken, answered in that order
  int slice_write_tags [4][$];

  function automatic void raster_accepted();
    tdu_tb_raster_pending p;
    tdu_ref_raster_record record;
    if (raster_tile_open) begin
      fail("raster request taken while a tile start is unanswered");
    end
    p = new();
    p.request = rast_current;
    p.accept_cycle = cycle;
    p.tile = model.tile_number;
    p.err = model.raster_accept(rast_current.kind, rast_current.quad, rast_current.att, rast_current.mask,
                                rast_current.subpass, rast_current.data, record);
    p.record = record;
    rast_pending[rast_current.tag] = p;
    if (rast_current.kind == RAST_WRITE && !p.err) begin
      slice_write_tags[quad_slice(rast_current.quad)].push_back(rast_current.tag);
    end
    if (rast_current.kind == RAST_TILE && !p.err) begin
      turnover_clear_seen = 1'b0;
      raster_tile_open = 1'b1;
      raster_tile_tag = rast_current.tag;
    end
    note_workload_request();
  endfunction

  function automatic void raster_response();
    tdu_tb_raster_pending p;
    tdu_tb_raster_result result;
    int tag;
    bit parked;
    tag = rast_rsp_tag;
    if ($isunknown(rast_rsp_tag)) begin
      fail("raster response tag is unknown");
      return;
    end
    p = rast_pending[tag];
    if (p == null) begin
      fail($sformatf("raster response with tag %0d and no request outstanding", tag));
      return;
    end
    rast_pending[tag] = null;
    rast_tag_busy[tag] = 1'b0;
    parked = rast_rsp_parked;
    if (rast_rsp_err !== p.err) begin
      fail($sformatf("raster response tag %0d err %b, expected %b (kind %0d subpass %0d)",
                     tag, rast_rsp_err, p.err, p.request.kind, p.request.subpass));
    end
    if (rast_rsp_parked === 1'bx || rast_rsp_parked === 1'bz) begin
      fail($sformatf("raster response tag %0d parked flag unknown", tag));
    end
    if ((p.err || p.request.kind != RAST_WRITE) && rast_rsp_parked !== 1'b0) begin
      fail($sformatf("raster response tag %0d to a marker, tile start or error is parked", tag));
    end
    if (!p.err && p.request.kind == RAST_WRITE) begin
      park_rule_e rule;
      int s;
      s = quad_slice(p.request.quad);
      if (slice_write_tags[s].size() == 0 || slice_write_tags[s][0] != tag) begin
        fail($sformatf("raster write tag %0d answered out of order in slice %0d", tag, s));
        foreach (slice_write_tags[s][i]) begin
          if (slice_write_tags[s][i] == tag) begin
            slice_write_tags[s].delete(i);
            break;
          end
        end
      end else begin
        void'(slice_write_tags[s].pop_front());
      end
      if (!p.record.checked) begin
        fail($sformatf("raster write tag %0d (quad %0d subpass %0d) answered before the claim end of the previous subpass",
                       tag, p.request.quad, p.request.subpass));
      end
      rule = model.park_rule(p.record);
      if (rule == PARK_MUST && parked !== 1'b1) begin
        fail($sformatf("raster write tag %0d (quad %0d att %0d subpass %0d) not parked while a claim of an earlier subpass was held",
                       tag, p.request.quad, p.request.att, p.request.subpass));
      end
      if (rule == PARK_NEVER && parked !== 1'b0) begin
        fail($sformatf("raster write tag %0d (quad %0d att %0d subpass %0d) parked with no claim and no pending write on its pixels",
                       tag, p.request.quad, p.request.att, p.request.subpass));
      end
      model.raster_answered(p.record, parked);
      if (p.request.measure) begin
        int latency;
        latency = int'(cycle - p.accept_cycle);
        measured_raster++;
        if (latency > max_raster_latency) begin
          max_raster_latency = latency;
        end
        if (latency > 7) begin
          fail($sformatf("raster write response latency %0d cycles without contention, limit 7", latency));
        end
      end
      if (workload_counting) begin
        responses_at[cycle]++;
        workload_last_response = cycle;
      end
    end
    if (!p.err && p.request.kind == RAST_END && p.tile == model.tile_number) begin
      for (int s = 0; s < 4; s++) begin
        if (model.slices[s].markers <= p.request.subpass) begin
          fail($sformatf("end marker %0d answered before slice %0d could pass it", p.request.subpass, s));
        end
      end
    end
    if (!p.err && p.request.kind == RAST_TILE) begin
      if (model.tile_number <= p.tile) begin
        fail("tile start answered before the turnover could finish");
      end
    end
    result = new();
    result.parked = parked;
    result.err = rast_rsp_err;
    result.accept_cycle = p.accept_cycle;
    result.response_cycle = cycle;
    rast_results[p.request.id] = result;
  endfunction

  function automatic void link_accepted(int l);
    tdu_tb_link_request r;
    tdu_ref_link_expect e;
    r = link_current[l];
    e = model.link_accept(l, r.kind, r.quad, r.att, r.mask, r.subpass, r.release_flag, r.data, r.wg);
    if (r.kind != LREQ_DONE) begin
      tdu_tb_link_pending p;
      p = new();
      p.request = r;
      p.expected = e;
      p.accept_cycle = cycle;
      link_pending[l][r.tag] = p;
    end
    if (r.kind == LREQ_DONE && workgroups.exists(r.wg) && workgroups[r.wg].link >= 0) begin
      live_on_link[workgroups[r.wg].link]--;
      workgroups.delete(r.wg);
    end
    note_workload_request();
  endfunction

  function automatic void link_response(int l);
    tdu_tb_link_pending p;
    tdu_ref_link_expect e;
    int tag;
    if ($isunknown(lrsp_kind[l]) || $isunknown(lrsp_tag[l])) begin
      fail($sformatf("link %0d response kind or tag unknown", l));
      return;
    end
    if (lrsp_kind[l] == LRSP_LAUNCH) begin
      launch_response(l);
      return;
    end
    tag = lrsp_tag[l];
    p = link_pending[l][tag];
    if (p == null) begin
      fail($sformatf("link %0d response kind %0d tag %0d with no request outstanding", l, lrsp_kind[l], tag));
      return;
    end
    link_pending[l][tag] = null;
    link_tag_busy[l][tag] = 1'b0;
    e = p.expected;
    if (lrsp_kind[l] !== e.kind) begin
      fail($sformatf("link %0d tag %0d response kind %0d, expected %0d", l, tag, lrsp_kind[l], e.kind));
    end
    if (lrsp_err[l] !== e.err) begin
      fail($sformatf("link %0d tag %0d (kind %0d quad %0d att %0d subpass %0d release %b) err %b, expected %b",
                     l, tag, p.request.kind, p.request.quad, p.request.att, p.request.subpass,
                     p.request.release_flag, lrsp_err[l], e.err));
    end
    if (e.kind == LRSP_READ) begin
      if (lrsp_flags[l] !== e.flags) begin
        fail($sformatf("link %0d read tag %0d quad %0d att %0d subpass %0d flags %b, expected %b",
                       l, tag, p.request.quad, p.request.att, p.request.subpass, lrsp_flags[l], e.flags));
      end
      for (int px = 0; px < 4; px++) begin
        if (e.known[px] && lrsp_data[l][64*px +: 64] !== e.data[64*px +: 64]) begin
          fail($sformatf("link %0d read tag %0d quad %0d att %0d pixel %0d data %h, expected %h",
                         l, tag, p.request.quad, p.request.att, px, lrsp_data[l][64*px +: 64], e.data[64*px +: 64]));
        end
      end
    end
    model.release_responded(e);
    if (p.request.owner != null) begin
      p.request.owner.outstanding--;
    end
    // a step that has to win an aged slot behind a raster stream
    if (p.request.measure == 2) begin
      int latency;
      latency = int'(cycle - p.accept_cycle);
      if (latency > max_aged_latency) begin
        max_aged_latency = latency;
      end
      if (latency > 9 + 4 * AGE_LIMIT) begin
        fail($sformatf("link %0d response kind %0d waited %0d cycles behind a raster stream", l, e.kind, latency));
      end
    end
    // A compute access that meets an unbroken raster stream in its slice waits AGE_LIMIT cycles at
    // the head of its queue before it may win, on top of the eight register stages of the trip.
    if (p.request.measure == 3) begin
      int latency;
      latency = int'(cycle - p.accept_cycle);
      if (min_stream_latency < 0 || latency < min_stream_latency) begin
        min_stream_latency = latency;
      end
      if (latency > max_stream_latency) begin
        max_stream_latency = latency;
      end
      if (latency < 8 + AGE_LIMIT - 2) begin
        fail($sformatf("link %0d response kind %0d after %0d cycles overtook a raster stream before aging",
                       l, e.kind, latency));
      end
      if (latency > 9 + 4 * AGE_LIMIT) begin
        fail($sformatf("link %0d response kind %0d waited %0d cycles behind a raster stream", l, e.kind, latency));
      end
    end
    if (p.request.measure == 1) begin
      int latency;
      latency = int'(cycle - p.accept_cycle);
      measured_compute++;
      if (e.kind == LRSP_READ && latency > max_read_latency) begin
        max_read_latency = latency;
      end
      if (e.kind != LRSP_READ && latency > max_ack_latency) begin
        max_ack_latency = latency;
      end
      if (latency > 9) begin
        fail($sformatf("link %0d response kind %0d latency %0d cycles without contention, limit 9", l, e.kind, latency));
      end
    end
    if (workload_counting && (e.kind == LRSP_READ || e.kind == LRSP_WRITE)) begin
      responses_at[cycle]++;
      workload_last_response = cycle;
    end
    if (p.request.id > 0) begin
      tdu_tb_link_result result;
      result = new();
      result.kind = lrsp_kind[l];
      result.flags = lrsp_flags[l];
      result.err = lrsp_err[l];
      result.data = lrsp_data[l];
      result.accept_cycle = p.accept_cycle;
      result.response_cycle = cycle;
      link_results[p.request.id] = result;
    end
  endfunction

  function automatic void launch_response(int l);
    tdu_ref_desc d;
    tdu_tb_workgroup w;
    string message;
    int wg;
    int id;
    wg = lrsp_tag[l][6:0];
    if (lrsp_tag[l][7] !== 1'b0 || lrsp_flags[l] !== 4'b0000 || lrsp_err[l] !== 1'b0) begin
      fail($sformatf("link %0d launch tag %h flags %b err %b", l, lrsp_tag[l], lrsp_flags[l], lrsp_err[l]));
    end
    message = model.launch_seen(l, wg, lrsp_data[l][63:0], d);
    if (message != "") begin
      fail(message);
    end
    if (d == null) begin
      return;
    end
    if (order_check && model.unlaunched_before(d) > 0) begin
      order_watch.push_back(d);
      order_deadline.push_back(cycle + 24);
    end
    launches[l]++;
    live_on_link[l]++;
    if (live_on_link[l] > max_live_on_link[l]) begin
      max_live_on_link[l] = live_on_link[l];
    end
    id = int'(lrsp_data[l][63:12]);
    w = new();
    w.wg = wg;
    w.link = l;
    w.subpass = d.subpass;
    w.bin = d.bin;
    w.id = id;
    if (programs.exists(id)) begin
      w.plan = programs[id];
    end else begin
      w.plan = build_release_only(d.bin, l);
    end
    w.plan.launched = 1'b1;
    w.plan.wg = wg;
    w.next_step = 0;
    w.outstanding = 0;
    w.last_issue = cycle;
    w.launch_cycle = cycle;
    active[l].push_back(w);
    workgroups[wg] = w;
  endfunction

  function automatic void event_seen();
    int s;
    int wg;
    int index;
    s = disp_evt_subpass;
    wg = disp_evt_wg;
    if ($isunknown(disp_evt_kind)) begin
      fail("dispatch event kind unknown");
      return;
    end
    case (disp_evt_kind)
      DEVT_RETIRED: begin
        index = -1;
        foreach (model.expect_retired[i]) begin
          if (model.expect_retired[i] % 64 == s) begin
            index = i;
            break;
          end
        end
        if (index < 0) begin
          fail($sformatf("RETIRED event for subpass %0d, which cannot have retired yet", s));
        end else begin
          // an event of a finished tile says nothing about this tile's writes
          if (model.expect_retired[index] / 64 == model.tile_number) begin
            model.retired_seen(s);
          end
          lost_events += index;
          for (int i = 0; i <= index; i++) begin
            void'(model.expect_retired.pop_front());
          end
        end
        retired_events.push_back(s);
      end
      DEVT_SKIPPED: begin
        index = -1;
        foreach (model.expect_skipped[i]) begin
          if (model.expect_skipped[i] == s) begin
            index = i;
            break;
          end
        end
        if (index < 0) begin
          fail($sformatf("SKIPPED event for subpass %0d with no descriptor skipped", s));
        end else begin
          lost_events += index;
          for (int i = 0; i <= index; i++) begin
            void'(model.expect_skipped.pop_front());
          end
        end
        skipped_events++;
      end
      DEVT_TILE: begin
        if (!turnover_clear_seen) begin
          fail("TILE event without the links closed through a 64-cycle clear");
        end
        if (model.expect_tile > 0) begin
          model.expect_tile--;
        end else begin
          fail("TILE event with no turnover due");
        end
        tile_events++;
      end
      default: begin
        if (model.expect_done.exists(wg)) begin
          model.expect_done.delete(wg);
        end else begin
          fail($sformatf("DONE event for wg %0d with no done accepted", wg));
        end
        done_events++;
      end
    endcase
  endfunction

  // ------------------------------------------------------------------
  // shader cores
  // ------------------------------------------------------------------

  // Issues the workgroup's next access or its done when it may go. Returns 1 when finished.
  function automatic bit workgroup_step(tdu_tb_workgroup w, output bit issued);
    tdu_tb_program prog;
    tdu_tb_link_request r;
    issued = 1'b0;
    prog = w.plan;
    if (w.next_step < prog.steps.size()) begin
      tdu_tb_step st;
      st = prog.steps[w.next_step];
      if (st.gate >= 0 && !gate_open[st.gate]) begin
        return 1'b0;
      end
      if (cycle < w.last_issue + st.delay) begin
        return 1'b0;
      end
      if (st.wait_responses && w.outstanding > 0) begin
        return 1'b0;
      end
      r = new();
      r.kind = st.kind;
      r.quad = st.quad;
      r.att = st.att;
      r.mask = st.mask;
      r.subpass = (st.subpass >= 0) ? st.subpass : w.subpass;
      r.release_flag = st.release_flag;
      r.data = st.data;
      r.wg = w.wg;
      r.owner = w;
      r.measure = st.measure;
      r.id = 0;
      link_queue[w.link].push_back(r);
      w.next_step++;
      w.outstanding++;
      w.last_issue = cycle;
      issued = 1'b1;
      return 1'b0;
    end
    if (prog.no_done) begin
      prog.finished = 1'b1;
      return 1'b1;
    end
    if (prog.done_gate >= 0 && !gate_open[prog.done_gate]) begin
      return 1'b0;
    end
    if (cycle < w.last_issue + prog.done_delay) begin
      return 1'b0;
    end
    if (prog.done_wait_responses && w.outstanding > 0) begin
      return 1'b0;
    end
    r = new();
    r.kind = LREQ_DONE;
    r.quad = 8'd0;
    r.att = 1'b0;
    r.mask = 4'h0;
    r.subpass = w.subpass;
    r.release_flag = 1'b0;
    r.data = '0;
    r.wg = w.wg;
    r.owner = w;
    r.id = 0;
    link_queue[(prog.done_link >= 0) ? prog.done_link : w.link].push_back(r);
    prog.finished = 1'b1;
    issued = 1'b1;
    return 1'b1;
  endfunction

  function automatic void run_cores();
    for (int l = 0; l < 4; l++) begin
      int n;
      n = active[l].size();
      if (link_queue[l].size() >= 2 || n == 0) begin
        continue;
      end
      for (int i = 0; i < n; i++) begin
        int index;
        bit issued;
        bit finished;
        index = (active_rr[l] + i) % n;
        finished = workgroup_step(active[l][index], issued);
        if (finished) begin
          active[l].delete(index);
          active_rr[l] = index;
        end else if (issued) begin
          active_rr[l] = index + 1;
        end
        if (issued || finished) begin
          break;
        end
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // core clock domain: monitors, checkers and drivers
  // ------------------------------------------------------------------

  function automatic int free_raster_tag();
    for (int i = 0; i < 256; i++) begin
      int t;
      t = (rast_next_tag + i) % 256;
      if (!rast_tag_busy[t]) begin
        rast_next_tag = (t + 1) % 256;
        return t;
      end
    end
    return -1;
  endfunction

  function automatic int free_link_tag(int l);
    for (int i = 0; i < 256; i++) begin
      int t;
      t = (link_next_tag[l] + i) % 256;
      if (!link_tag_busy[l][t]) begin
        link_next_tag[l] = (t + 1) % 256;
        return t;
      end
    end
    return -1;
  endfunction

  function automatic bit gap();
    return input_gap > 0 && bp_rng.chance(input_gap);
  endfunction

  always @(posedge clk) begin
    bit after_reset;
    bit clearing;
    cycle++;
    model.now = cycle;

    // reset as seen at this edge
    if (rst_n !== 1'b1 && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_fall_cycle = cycle;
    end else if (rst_n === 1'b1 && core_in_reset) begin
      core_in_reset = 1'b0;
      core_rise_cycle = cycle;
    end

    // Ports close once the reset has passed its synchronizer, the distribution register and the ports'
    // own ready registers (four edges after rst_n falls), and open no sooner than 67 cycles after
    // rst_n rises (synchronizer, distribution and the 64-cycle clear).
    after_reset = cycle > 4;
    clearing = core_in_reset ? (cycle - core_fall_cycle >= 4) : (cycle - core_rise_cycle < 67);
    if (after_reset && (clearing || mbist_mode === 1'b1)) begin
      if (rast_req_ready !== 1'b0) begin
        fail($sformatf("rast_req_ready high during reset, scoreboard clear or BIST mode (reset fell at %0d, rose at %0d)",
                       core_fall_cycle, core_rise_cycle));
      end
      if (disp_cmd_ready !== 1'b0) begin
        fail("disp_cmd_ready high during reset, scoreboard clear or BIST mode");
      end
      for (int l = 0; l < 4; l++) begin
        if (lreq_ready[l] !== 1'b0) begin
          fail($sformatf("link%0d_req_ready high during reset, scoreboard clear or BIST mode", l));
        end
      end
    end
    if (after_reset && core_in_reset && cycle - core_fall_cycle >= 5) begin
      if (rast_rsp_valid !== 1'b0 || disp_evt_valid !== 1'b0) begin
        fail("raster response or dispatch event valid during reset");
      end
      for (int l = 0; l < 4; l++) begin
        if (lrsp_valid[l] !== 1'b0) begin
          fail($sformatf("link%0d_rsp_valid high during reset", l));
        end
      end
    end
    if (after_reset && (!core_in_reset || cycle - core_fall_cycle >= 3)) begin
      if ($isunknown({rast_req_ready, rast_rsp_valid, disp_cmd_ready, disp_evt_valid})) begin
        fail("raster or dispatch handshake output unknown");
      end
      for (int l = 0; l < 4; l++) begin
        if ($isunknown({lreq_ready[l], lrsp_valid[l]})) begin
          fail($sformatf("link %0d handshake output unknown", l));
        end
      end
    end

    if (core_in_reset) begin
      rast_req_valid <= 1'b0;
      disp_cmd_valid <= 1'b0;
      for (int l = 0; l < 4; l++) begin
        lreq_valid[l] <= 1'b0;
        link_current[l] = null;
      end
      rast_current = null;
      disp_current_valid = 1'b0;
      rast_rsp_hold = 1'b0;
      evt_hold_check = 1'b0;
      for (int l = 0; l < 4; l++) begin
        lrsp_hold[l] = 1'b0;
      end
    end else begin
      // held outputs keep their contents
      if (rast_rsp_hold && (rast_rsp_valid !== 1'b1 || {rast_rsp_tag, rast_rsp_parked, rast_rsp_err} !== rast_rsp_prev)) begin
        fail("raster response changed while stalled");
      end
      rast_rsp_hold = rast_rsp_valid === 1'b1 && !rast_rsp_ready;
      rast_rsp_prev = {rast_rsp_tag, rast_rsp_parked, rast_rsp_err};
      for (int l = 0; l < 4; l++) begin
        logic [269:0] now_value;
        now_value = {lrsp_kind[l], lrsp_tag[l], lrsp_flags[l], lrsp_err[l], lrsp_data[l], 1'b0};
        if (lrsp_hold[l] && (lrsp_valid[l] !== 1'b1 || now_value !== lrsp_prev[l])) begin
          fail($sformatf("link %0d response changed while stalled", l));
        end
        lrsp_hold[l] = lrsp_valid[l] === 1'b1 && !lrsp_ready[l];
        lrsp_prev[l] = now_value;
      end
      if (evt_hold_check && (disp_evt_valid !== 1'b1 || {disp_evt_kind, disp_evt_subpass, disp_evt_wg} !== evt_prev)) begin
        fail("dispatch event changed while stalled");
      end
      evt_hold_check = disp_evt_valid === 1'b1 && !disp_evt_ready;
      evt_prev = {disp_evt_kind, disp_evt_subpass, disp_evt_wg};

      links_closed_run = (lreq_ready[0] || lreq_ready[1] || lreq_ready[2] || lreq_ready[3]) ? 0 : links_closed_run + 1;
      if (links_closed_run >= 64) begin
        turnover_clear_seen = 1'b1;
      end

      // responses, then requests, in a fixed order
      if (raster_tile_open && rast_rsp_valid === 1'b1 && rast_rsp_tag === raster_tile_tag) begin
        raster_tile_open = 1'b0;
        if (!turnover_clear_seen) begin
          fail("tile start answered without the links closed through a 64-cycle clear");
        end
      end
      if (rast_rsp_valid === 1'b1 && rast_rsp_ready) begin
        raster_response();
      end
      for (int l = 0; l < 4; l++) begin
        if (lrsp_valid[l] === 1'b1 && lrsp_ready[l]) begin
          link_response(l);
        end
      end
      if (disp_evt_valid === 1'b1 && disp_evt_ready) begin
        event_seen();
      end
      for (int l = 0; l < 4; l++) begin
        if (lreq_valid[l] && lreq_ready[l] === 1'b1) begin
          link_accepted(l);
        end
      end
      if (disp_cmd_valid && disp_cmd_ready === 1'b1) begin
        if (model.tile_dispatch) begin
          fail("dispatch command taken before the tile turnover finished");
        end
        if (disp_current[65:64] == DCMD_TILE) begin
          turnover_clear_seen = 1'b0;
        end
        model.disp_accept(disp_current[65:64], disp_current[63:0]);
        note_workload_request();
      end
      if (rast_req_valid && rast_req_ready === 1'b1) begin
        raster_accepted();
      end

      // launches must not overtake descriptors loaded before them
      while (order_deadline.size() > 0 && order_deadline[0] <= cycle) begin
        if (order_check && model.unlaunched_before(order_watch[0]) > 0) begin
          fail($sformatf("descriptor of subpass %0d bin %0d launched ahead of an earlier descriptor",
                         order_watch[0].subpass, order_watch[0].bin));
        end
        void'(order_watch.pop_front());
        void'(order_deadline.pop_front());
      end

      run_cores();

      // raster driver
      if (!rast_req_valid || rast_req_ready === 1'b1) begin
        rast_current = null;
        if (rast_queue.size() > 0 && !gap()) begin
          int tag;
          tag = free_raster_tag();
          if (tag >= 0) begin
            rast_current = rast_queue.pop_front();
            rast_current.tag = tag;
            rast_tag_busy[tag] = 1'b1;
          end
        end
        if (rast_current != null) begin
          rast_req_valid <= 1'b1;
          rast_req_kind <= rast_current.kind;
          rast_req_quad <= rast_current.quad;
          rast_req_att <= rast_current.att;
          rast_req_mask <= rast_current.mask;
          rast_req_subpass <= 6'(rast_current.subpass);
          rast_req_tag <= rast_current.tag;
          rast_req_data <= rast_current.data;
        end else begin
          rast_req_valid <= 1'b0;
        end
      end

      // link drivers
      for (int l = 0; l < 4; l++) begin
        if (!lreq_valid[l] || lreq_ready[l] === 1'b1) begin
          link_current[l] = null;
          if (link_queue[l].size() > 0 && !gap()) begin
            if (link_queue[l][0].kind == LREQ_DONE) begin
              link_current[l] = link_queue[l].pop_front();
              link_current[l].tag = 8'd0;
            end else begin
              int tag;
              tag = free_link_tag(l);
              if (tag >= 0) begin
                link_current[l] = link_queue[l].pop_front();
                link_current[l].tag = tag;
                link_tag_busy[l][tag] = 1'b1;
              end
            end
          end
          if (link_current[l] != null) begin
            lreq_valid[l] <= 1'b1;
            lreq_kind[l] <= link_current[l].kind;
            lreq_quad[l] <= link_current[l].quad;
            lreq_att[l] <= link_current[l].att;
            lreq_mask[l] <= link_current[l].mask;
            lreq_subpass[l] <= 6'(link_current[l].subpass);
            lreq_release[l] <= link_current[l].release_flag;
            lreq_tag[l] <= link_current[l].tag;
            lreq_wg[l] <= 7'(link_current[l].wg);
            lreq_data[l] <= link_current[l].data;
          end else begin
            lreq_valid[l] <= 1'b0;
          end
        end
      end

      // dispatch driver
      if (!disp_cmd_valid || disp_cmd_ready === 1'b1) begin
        disp_current_valid = 1'b0;
        if (disp_queue.size() > 0 && !gap()) begin
          disp_current = disp_queue.pop_front();
          disp_current_valid = 1'b1;
        end
        disp_cmd_valid <= disp_current_valid;
        disp_cmd_kind <= disp_current[65:64];
        disp_cmd_data <= disp_current[63:0];
      end
    end

    // back-pressure
    rast_rsp_ready <= !(rast_rsp_stall > 0 && bp_rng.chance(rast_rsp_stall));
    for (int l = 0; l < 4; l++) begin
      lrsp_ready[l] <= !(link_rsp_stall > 0 && bp_rng.chance(link_rsp_stall));
    end
    disp_evt_ready <= !evt_hold && !(evt_stall > 0 && bp_rng.chance(evt_stall));

    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      finish_run();
    end
  end

  // ------------------------------------------------------------------
  // register ring, on ring_clk
  // ------------------------------------------------------------------

  typedef struct packed {
    logic        rsp;
    logic        write;
    logic        err;
    logic [3:0]  node;
    logic [7:0]  addr;
    logic [31:0] data;
  } ring_frame_t;

  int          node_id;
  longint      ring_cycle;
  bit          ring_in_reset;
  longint      ring_fall_cycle;
  ring_frame_t ring_tx [$];
  ring_frame_t ring_current;
  bit          ring_current_valid;
  ring_frame_t ring_pass_expect [$];
  ring_frame_t ring_own_response [$];
  bit          ring_own_busy;
  bit          ring_dropped;
  int          ring_sent;
  longint      ring_take_cycle;
  bit          ring_out_hold;
  ring_frame_t ring_out_prev;

  always @(posedge ring_clk) begin
    ring_frame_t f;
    ring_cycle++;
    if (ring_rst_n !== 1'b1 && !ring_in_reset) begin
      ring_in_reset = 1'b1;
      ring_fall_cycle = ring_cycle;
    end else if (ring_rst_n === 1'b1 && ring_in_reset) begin
      ring_in_reset = 1'b0;
    end

    if (ring_cycle > 4 && ring_in_reset && ring_cycle - ring_fall_cycle >= 3) begin
      if (ring_in_ready !== 1'b0) begin
        fail("ring_in_ready high during ring reset");
      end
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high during ring reset");
      end
    end
    if (ring_cycle > 4 && (!ring_in_reset || ring_cycle - ring_fall_cycle >= 3)) begin
      if ($isunknown({ring_in_ready, ring_out_valid})) begin
        fail("ring handshake output unknown");
      end
    end

    if (ring_in_reset) begin
      ring_in_valid <= 1'b0;
      ring_current_valid = 1'b0;
      ring_out_hold = 1'b0;
    end else begin
      f = {ring_out_rsp, ring_out_write, ring_out_err, ring_out_node, ring_out_addr, ring_out_data};
      if (ring_out_hold && (ring_out_valid !== 1'b1 || f !== ring_out_prev)) begin
        fail("ring output frame changed while stalled");
      end
      ring_out_hold = ring_out_valid === 1'b1 && !ring_out_ready;
      ring_out_prev = f;

      if (ring_out_valid === 1'b1 && ring_out_ready) begin
        if ($isunknown(f)) begin
          fail($sformatf("ring output frame has unknown bits: %h", f));
        end else if (ring_own_busy && f.rsp && f.node == 4'(node_id)) begin
          ring_own_response.push_back(f);
        end else if (ring_pass_expect.size() > 0 && ring_pass_expect[0] == f) begin
          void'(ring_pass_expect.pop_front());
        end else begin
          fail($sformatf("unexpected ring frame rsp %b write %b err %b node %0d addr %h data %h",
                         f.rsp, f.write, f.err, f.node, f.addr, f.data));
        end
      end

      if (ring_in_valid && ring_in_ready === 1'b1) begin
        ring_sent++;
        ring_take_cycle = cycle;
      end
      if (!ring_in_valid || ring_in_ready === 1'b1) begin
        ring_current_valid = 1'b0;
        if (ring_tx.size() > 0 && !(input_gap > 0 && bp_rng.chance(input_gap))) begin
          ring_current = ring_tx.pop_front();
          ring_current_valid = 1'b1;
        end
        ring_in_valid <= ring_current_valid;
        ring_in_rsp <= ring_current.rsp;
        ring_in_write <= ring_current.write;
        ring_in_err <= ring_current.err;
        ring_in_node <= ring_current.node;
        ring_in_addr <= ring_current.addr;
        ring_in_data <= ring_current.data;
      end
    end
    ring_out_ready <= !(ring_out_stall > 0 && bp_rng.chance(ring_out_stall));
  end

  // One access to this node. answered is 0 when a ring reset dropped it.
  task automatic ring_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit err, output bit answered);
    ring_frame_t f;
    ring_frame_t r;
    f.rsp = 1'b0;
    f.write = write;
    f.err = 1'b0;
    f.node = 4'(node_id);
    f.addr = addr;
    f.data = wdata;
    while (ring_own_busy) begin
      @(negedge ring_clk);
    end
    ring_own_busy = 1'b1;
    ring_dropped = 1'b0;
    ring_own_response.delete();
    ring_tx.push_back(f);
    rdata = '0;
    err = 1'b1;
    answered = 1'b0;
    for (int t = 0; t < 4000; t++) begin
      @(negedge ring_clk);
      if (ring_own_response.size() > 0 || ring_dropped) begin
        break;
      end
    end
    if (ring_dropped) begin
      ring_own_busy = 1'b0;
      return;
    end
    if (ring_own_response.size() == 0) begin
      fail($sformatf("ring access to address %h not answered", addr));
      ring_own_busy = 1'b0;
      return;
    end
    r = ring_own_response.pop_front();
    ring_own_busy = 1'b0;
    answered = 1'b1;
    if (r.addr !== addr || r.write !== write) begin
      fail($sformatf("ring response addr %h write %b for a request to %h write %b", r.addr, r.write, addr, write));
    end
    if (write && !r.err && r.data !== 32'd0) begin
      fail($sformatf("ring write response carries data %h", r.data));
    end
    rdata = r.data;
    err = r.err;
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [31:0] data, output bit err);
    bit answered;
    ring_access(1'b0, addr, 32'd0, data, err, answered);
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [31:0] data, output bit err);
    logic [31:0] unused;
    bit answered;
    ring_access(1'b1, addr, data, unused, err, answered);
  endtask

  // reads a register and compares it
  task automatic ring_expect(input logic [7:0] addr, input logic [31:0] value, input bit err_expected,
                             input string what);
    logic [31:0] data;
    bit err;
    ring_read(addr, data, err);
    if (err !== err_expected) begin
      fail($sformatf("ring read of %s (%h) err %b, expected %b", what, addr, err, err_expected));
    end else if (!err && data !== value) begin
      fail($sformatf("ring read of %s (%h) gave %h, expected %h", what, addr, data, value));
    end
  endtask

  task automatic ring_write_expect(input logic [7:0] addr, input logic [31:0] value, input bit err_expected,
                                   input string what);
    bit err;
    ring_write(addr, value, err);
    if (err !== err_expected) begin
      fail($sformatf("ring write of %s (%h) err %b, expected %b", what, addr, err, err_expected));
    end
  endtask

  // sends a frame that this node must pass on unchanged
  task automatic ring_pass(input ring_frame_t f);
    ring_pass_expect.push_back(f);
    ring_tx.push_back(f);
    for (int t = 0; t < 200 && ring_pass_expect.size() > 0; t++) begin
      @(negedge ring_clk);
    end
    if (ring_pass_expect.size() > 0) begin
      fail("ring frame for another node not passed on");
      ring_pass_expect.delete();
    end
  endtask

  task automatic wait_core_ready_on_ring(input int limit);
    logic [31:0] data;
    bit err;
    for (int t = 0; t < limit; t++) begin
      ring_read(REG_NODE_STATUS, data, err);
      if (!err && data === 32'd1) begin
        return;
      end
    end
    fail("NODE_STATUS never showed the core ready");
  endtask

  // ------------------------------------------------------------------
  // waits, resets and end-of-case checks
  // ------------------------------------------------------------------

  task automatic tick(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_raster(input int id, input string what);
    for (int t = 0; t < 20000; t++) begin
      if (rast_results.exists(id)) begin
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("no raster response for %s", what));
  endtask

  task automatic wait_link(input int id, input string what);
    for (int t = 0; t < 20000; t++) begin
      if (link_results.exists(id)) begin
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("no link response for %s", what));
  endtask

  task automatic wait_program(input int id, input string what);
    for (int t = 0; t < 20000; t++) begin
      if (programs[id].finished) begin
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("workgroup for %s never finished", what));
  endtask

  task automatic wait_launches(input int link, input int count, input string what);
    for (int t = 0; t < 20000; t++) begin
      if (launches[link] >= count) begin
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("only %0d launches on link %0d, waiting for %0d: %s", launches[link], link, count, what));
  endtask

  function automatic bit bench_idle();
    if (rast_queue.size() != 0 || rast_current != null || disp_queue.size() != 0 || disp_current_valid) begin
      return 1'b0;
    end
    foreach (rast_pending[t]) begin
      if (rast_pending[t] != null) begin
        return 1'b0;
      end
    end
    for (int l = 0; l < 4; l++) begin
      if (link_queue[l].size() != 0 || link_current[l] != null || active[l].size() != 0) begin
        return 1'b0;
      end
      for (int t = 0; t < 256; t++) begin
        if (link_pending[l][t] != null) begin
          return 1'b0;
        end
      end
    end
    return model.live_by_wg.size() == 0 && model.all_launched();
  endfunction

  // waits until every request is answered and every workgroup has finished
  task automatic wait_quiet(input string what, input int limit = 30000);
    int quiet;
    quiet = 0;
    for (int t = 0; t < limit; t++) begin
      @(negedge clk);
      quiet = bench_idle() ? quiet + 1 : 0;
      if (quiet >= 40) begin
        return;
      end
    end
    fail($sformatf("traffic of %s did not finish: raster queue %0d, dispatch queue %0d, live workgroups %0d",
                   what, rast_queue.size(), disp_queue.size(), model.live_by_wg.size()));
    for (int l = 0; l < 4; l++) begin
      $display("  link %0d: queue %0d, active workgroups %0d", l, link_queue[l].size(), active[l].size());
    end
    foreach (rast_pending[t]) begin
      if (rast_pending[t] != null) begin
        $display("  raster tag %0d kind %0d quad %0d subpass %0d waiting since cycle %0d", t,
                 rast_pending[t].request.kind, rast_pending[t].request.quad, rast_pending[t].request.subpass,
                 rast_pending[t].accept_cycle);
      end
    end
  endtask

  // Checks the error flags, counters, credits and events against the model, then clears the flags.
  task automatic check_registers(input string what);
    logic [31:0] data;
    logic [ERR_BITS-1:0] must;
    logic [ERR_BITS-1:0] may;
    bit err;
    int lowest;

    // all due events have arrived, or count as lost
    tick(60);
    lost_events += model.expect_retired.size() + model.expect_skipped.size() + model.expect_tile +
                   model.expect_done.size();
    model.expect_retired.delete();
    model.expect_skipped.delete();
    model.expect_tile = 0;
    model.expect_done.delete();

    must = model.err_must;
    may = model.err_may;
    if (lost_events > 0) begin
      must[ERR_EVENT_LOST] = 1'b1;
    end
    ring_read(REG_ERR_FLAGS, data, err);
    if (err) begin
      fail($sformatf("ERR_FLAGS read failed after %s", what));
    end else begin
      if ((data[ERR_BITS-1:0] & must) !== must || (data[ERR_BITS-1:0] & ~(must | may)) !== '0 ||
          data[31:ERR_BITS] !== '0) begin
        fail($sformatf("ERR_FLAGS after %s: %b, required %b, allowed %b", what, data[ERR_BITS-1:0], must, must | may));
      end
    end

    // one bit cleared alone, then the rest
    lowest = -1;
    for (int b = 0; b < ERR_BITS; b++) begin
      if (data[b] && lowest < 0) begin
        lowest = b;
      end
    end
    if (lowest >= 0 && !err) begin
      logic [31:0] after;
      ring_write_expect(REG_ERR_FLAGS, 32'd1 << lowest, 1'b0, "ERR_FLAGS");
      ring_read(REG_ERR_FLAGS, after, err);
      if (after !== (data & ~(32'd1 << lowest))) begin
        fail($sformatf("ERR_FLAGS %h after clearing bit %0d of %h", after, lowest, data));
      end
    end
    ring_write_expect(REG_ERR_FLAGS, 32'hFFFF_FFFF, 1'b0, "ERR_FLAGS");
    ring_expect(REG_ERR_FLAGS, 32'd0, 1'b0, "ERR_FLAGS after clearing");
    model.err_must = '0;
    model.err_may = '0;
    lost_events = 0;

    ring_expect(REG_RASTER_COUNT, 32'(model.raster_count), 1'b0, "RASTER_COUNT");
    ring_expect(REG_COMPUTE_COUNT, 32'(model.compute_count), 1'b0, "COMPUTE_COUNT");
    ring_expect(REG_CONTROL, model.control_value(), 1'b0, "CONTROL");
  endtask

  // assertion of rst_n away from the clock edge; the bench forgets every request in flight
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    model.reset();
    rast_queue.delete();
    disp_queue.delete();
    for (int t = 0; t < 256; t++) begin
      rast_pending[t] = null;
      rast_tag_busy[t] = 1'b0;
    end
    for (int l = 0; l < 4; l++) begin
      link_queue[l].delete();
      active[l].delete();
      live_on_link[l] = 0;
      for (int t = 0; t < 256; t++) begin
        link_pending[l][t] = null;
        link_tag_busy[l][t] = 1'b0;
      end
    end
    workgroups.delete();
    raster_tile_open = 1'b0;
    for (int s = 0; s < 4; s++) begin
      slice_write_tags[s].delete();
    end
    order_watch.delete();
    order_deadline.delete();
    lost_events = 0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
  endtask

  task automatic core_reset(input int cycles_low);
    core_reset_assert();
    tick(cycles_low);
    core_reset_release();
  endtask

  // waits for every functional port to open after a reset
  task automatic wait_ports_open();
    for (int t = 0; t < 2000; t++) begin
      @(negedge clk);
      if (rast_req_ready === 1'b1 && disp_cmd_ready === 1'b1 && lreq_ready[0] === 1'b1 &&
          lreq_ready[1] === 1'b1 && lreq_ready[2] === 1'b1 && lreq_ready[3] === 1'b1) begin
        return;
      end
    end
    fail("functional ports never became ready after reset");
  endtask

  task automatic ring_reset_assert();
    @(posedge ring_clk);
    #2.1;
    ring_rst_n = 1'b0;
    ring_tx.delete();
    ring_pass_expect.delete();
    ring_dropped = 1'b1;
  endtask

  task automatic ring_reset_release();
    @(posedge ring_clk);
    #3.3;
    ring_rst_n = 1'b1;
  endtask

  task automatic finish_run();
    $display("latency: raster %0d cycles over %0d writes, compute read %0d, acknowledge %0d over %0d accesses",
             max_raster_latency, measured_raster, max_read_latency, max_ack_latency, measured_compute);
    if (max_aged_latency > 0) begin
      $display("latency behind a raster stream: %0d cycles", max_aged_latency);
    end
    if (max_stream_latency > 0) begin
      $display("reads meeting a raster stream: %0d to %0d cycles", min_stream_latency, max_stream_latency);
    end
    $display("launches per link: %0d %0d %0d %0d, most live on one link: %0d %0d %0d %0d",
             launches[0], launches[1], launches[2], launches[3],
             max_live_on_link[0], max_live_on_link[1], max_live_on_link[2], max_live_on_link[3]);
    $display("events: %0d retired, %0d skipped, %0d tile, %0d done", retired_events.size(), skipped_events,
             tile_events, done_events);
    $display("cycles: %0d core, %0d ring", cycle, ring_cycle);
    $display("errors: %0d", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // program builders for directed cases
  // ------------------------------------------------------------------

  int no_skip [$];

  // releases every quad and attachment of the bin that is not in the skip list, on its own
  function automatic void add_releases(tdu_tb_program prog, int bin, int skip [$]);
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 8; n++) begin
        bit skipped;
        skipped = 1'b0;
        foreach (skip[i]) begin
          if (skip[i] == s * 8 + n) begin
            skipped = 1'b1;
          end
        end
        if (!skipped) begin
          void'(prog.add(LREQ_RELEASE, bin_quad(bin, s, n / 2), n % 2, 4'hF, 1'b0, '0));
        end
      end
    end
  endfunction

  // reads every quad and attachment of the bin, releasing each with its read
  function automatic tdu_tb_program read_release_program(int bin, int gate);
    tdu_tb_program prog;
    prog = new();
    for (int t = 0; t < 32; t++) begin
      tdu_tb_step st;
      int s;
      int n;
      s = t % 4;
      n = t / 4;
      st = prog.add(LREQ_READ, bin_quad(bin, s, n / 2), n % 2, 4'hF, 1'b1, '0);
      st.gate = gate;
    end
    return prog;
  endfunction

  // Isolated write, read and release acknowledges on every slice, then back-to-back partial writes
  // and reads of one quad, which the check must forward from the cycle before.
  function automatic tdu_tb_program latency_program(int bin, int gate);
    tdu_tb_program prog;
    tdu_tb_step st;
    int skip [$];
    prog = new();
    for (int s = 0; s < 4; s++) begin
      st = prog.add(LREQ_WRITE, bin_quad(bin, s, 0), 1'b0, 4'hF, 1'b0, rng.data256());
      st.gate = gate;
      st.wait_responses = 1'b1;
      st.delay = 14;
      st.measure = 1'b1;
      st = prog.add(LREQ_READ, bin_quad(bin, s, 0), 1'b0, 4'hF, 1'b0, '0);
      st.wait_responses = 1'b1;
      st.delay = 14;
      st.measure = 1'b1;
      st = prog.add(LREQ_RELEASE, bin_quad(bin, s, 1), 1'b0, 4'hF, 1'b0, '0);
      st.wait_responses = 1'b1;
      st.delay = 14;
      st.measure = 1'b1;
      skip.push_back(s * 8 + 2);
    end
    for (int s = 0; s < 4; s++) begin
      st = prog.add(LREQ_WRITE, bin_quad(bin, s, 2), 1'b1, 4'b0001, 1'b0, rng.data256());
      st.wait_responses = 1'b1;
      st.delay = 14;
      void'(prog.add(LREQ_WRITE, bin_quad(bin, s, 2), 1'b1, 4'b0010, 1'b0, rng.data256()));
      void'(prog.add(LREQ_READ, bin_quad(bin, s, 2), 1'b1, 4'hF, 1'b0, '0));
      void'(prog.add(LREQ_WRITE, bin_quad(bin, s, 2), 1'b1, 4'b1100, 1'b0, rng.data256()));
      void'(prog.add(LREQ_WRITE, bin_quad(bin, s, 2), 1'b1, 4'b0110, 1'b0, rng.data256()));
      void'(prog.add(LREQ_READ, bin_quad(bin, s, 2), 1'b1, 4'hF, 1'b1, '0));
      skip.push_back(s * 8 + 5);
    end
    add_releases(prog, bin, skip);
    return prog;
  endfunction

  // ------------------------------------------------------------------
  // latency, forwarding, errors and ring registers
  // ------------------------------------------------------------------

  task automatic test_latency();
    int id;
    int ids [$];
    int prog_ids [4];
    int forward_ids [3];
    int pending_id;
    logic [7:0] late_quad;
    logic [7:0] forward_quads [3];
    bit err;
    tdu_tb_program prog;
    tdu_tb_step st;

    order_check = 1'b1;

    // raster write latency on every slice and attachment
    for (int s = 0; s < 4; s++) begin
      for (int a = 0; a < 2; a++) begin
        id = raster_send(RAST_WRITE, bin_quad(12, s, a), a, 4'hF, 0, rng.data256(), 1'b1);
        wait_raster(id, "raster latency write");
        tick(14);
      end
    end

    // compute read latency from every link to every slice
    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 4; s++) begin
        id = link_send(l, LREQ_READ, bin_quad(12, s, 0), 1'b0, 4'hF, 0, 1'b0, '0, 0, 1'b1);
        wait_link(id, "compute latency read");
        tick(14);
      end
    end

    // never-written pixels read as never written (DR-10)
    for (int l = 0; l < 4; l++) begin
      id = link_send(l, LREQ_READ, bin_quad(13, l, 2), 1'b1, 4'hF, 0, 1'b0, '0);
      wait_link(id, "read of a never-written quad");
      if (link_results[id].flags !== 4'b0000 || link_results[id].err !== 1'b0) begin
        fail($sformatf("read of never-written pixels: flags %b err %b", link_results[id].flags, link_results[id].err));
      end
    end

    // one workgroup per link for acknowledge latency and forwarding
    for (int l = 0; l < 4; l++) begin
      prog = latency_program(l, 10 + l);
      if (l == 0) begin
        // out-of-footprint write, dropped and flagged (DR-11), then read back unchanged
        st = prog.add(LREQ_WRITE, bin_quad(14, 1, 3), 1'b0, 4'hF, 1'b0, rng.data256());
        st.wait_responses = 1'b1;
        st = prog.add(LREQ_WRITE, bin_quad(14, 1, 3), 1'b0, 4'b0101, 1'b1, rng.data256());
        st.wait_responses = 1'b1;
        st = prog.add(LREQ_READ, bin_quad(14, 1, 3), 1'b0, 4'hF, 1'b0, '0);
        st.wait_responses = 1'b1;
      end
      if (l == 1) begin
        // read of a pixel that a later subpass has written
        late_quad = bin_quad(15, 3, 0);
        st = prog.add(LREQ_READ, late_quad, 1'b0, 4'hF, 1'b0, '0);
        st.gate = 20;
        st.wait_responses = 1'b1;
      end
      prog_ids[l] = new_program(prog);
      disp_load(0, l, l, prog_ids[l]);
    end

    // three workgroups on bin 4 release one quad back to back, then a write there finds no claim
    for (int j = 0; j < 3; j++) begin
      int skip [$];
      prog = new();
      st = prog.add(LREQ_RELEASE, bin_quad(4, 1, 0), 1'b0, 4'hF, 1'b0, '0);
      st.gate = 30;
      if (j == 0) begin
        st = prog.add(LREQ_WRITE, bin_quad(4, 1, 0), 1'b0, 4'hF, 1'b0, rng.data256());
        st.gate = 31;
        st.wait_responses = 1'b1;
      end
      skip.push_back(1 * 8 + 0);
      add_releases(prog, 4, skip);
      forward_ids[j] = new_program(prog);
      disp_load(0, 4, 0, forward_ids[j]);
    end

    // bin 5: raster writes of the next subpass park and meet the release that frees them
    prog = new();
    for (int i = 0; i < 3; i++) begin
      forward_quads[i] = bin_quad(5, i + 1, 0);
      st = prog.add(LREQ_RELEASE, forward_quads[i], 1'b0, 4'hF, 1'b0, '0);
      st.gate = 32 + i;
    end
    begin
      int skip [$];
      skip = '{1 * 8, 2 * 8, 3 * 8};
      add_releases(prog, 5, skip);
    end
    pending_id = new_program(prog);
    disp_load(0, 5, 1, pending_id);
    disp_close(0);
    for (int i = 0; i < 3; i++) begin
      void'(raster_write(forward_quads[i], 1'b0, 4'hF, 0, rng.data256()));
    end
    void'(raster_write(bin_quad(14, 1, 3), 1'b0, 4'hF, 0, rng.data256()));
    void'(raster_end(0));
    wait_launches(0, 4, "latency workgroups");
    wait_launches(1, 2, "latency workgroups");
    wait_launches(2, 1, "latency workgroups");
    wait_launches(3, 1, "latency workgroups");

    // a later subpass writes the quad that the bin-1 workgroup will read
    id = raster_write(late_quad, 1'b0, 4'hF, 1, rng.data256());
    wait_raster(id, "write of the next subpass");
    gate_open[20] = 1'b1;

    // an empty mask never parks, even under a claim
    id = raster_write(bin_quad(3, 1, 1), 1'b1, 4'b0000, 1, rng.data256());
    wait_raster(id, "write with an empty mask");

    // isolated acknowledges, one link at a time
    for (int l = 0; l < 4; l++) begin
      gate_open[10 + l] = 1'b1;
      wait_program(prog_ids[l], "latency workgroup");
      tick(20);
    end

    // back-to-back releases on one quad
    gate_open[30] = 1'b1;
    tick(40);
    gate_open[31] = 1'b1;

    // parked writes meet their release at three offsets
    for (int i = 0; i < 3; i++) begin
      id = raster_write(forward_quads[i], 1'b0, 4'b0001, 1, rng.data256());
      wait_raster(id, "parked write");
      if (rast_results[id].parked !== 1'b1) begin
        fail("write under a claim of the previous subpass not parked");
      end
    end
    for (int i = 0; i < 3; i++) begin
      gate_open[32 + i] = 1'b1;
      tick(1 + 2 * i);
      ids.push_back(raster_write(forward_quads[i], 1'b0, 4'b0011, 1, rng.data256()));
      tick(30);
    end

    // back-to-back raster writes to one quad, both attachments interleaved
    for (int i = 0; i < 4; i++) begin
      void'(raster_write(bin_quad(13, 3, 1), 1'b0, 4'b0001 << i, 1, rng.data256()));
      void'(raster_write(bin_quad(13, 3, 1), 1'b1, 4'b0001 << i, 1, rng.data256()));
    end
    for (int i = 0; i < 4; i++) begin
      void'(raster_write(bin_quad(13, 2, 3), 1'b0, 4'b1000 >> i, 1, rng.data256()));
    end
    void'(raster_write(bin_quad(13, 2, 3), 1'b0, 4'b0110, 1, rng.data256()));

    void'(raster_write(bin_quad(13, 2, 3), 1'b0, 4'b0000, 1, rng.data256()));
    tick(40);
    for (int a = 0; a < 2; a++) begin
      id = link_send(2 + a, LREQ_READ, bin_quad(13, 3, 1), 1'(a), 4'hF, 1, 1'b0, '0);
      wait_link(id, "read after back-to-back raster writes");
    end
    id = link_send(0, LREQ_READ, bin_quad(13, 2, 3), 1'b0, 4'hF, 1, 1'b0, '0);
    wait_link(id, "read after back-to-back raster writes");

    // raster requests that break the rules
    void'(raster_send(2'd3, 8'd7, 1'b0, 4'hF, 1, '0));
    void'(raster_write(8'd9, 1'b0, 4'hF, 5, rng.data256()));
    void'(raster_end(4));
    void'(raster_write(8'd9, 1'b0, 4'hF, 63, rng.data256()));

    // dispatch commands that break the rules
    disp_send(2'd3, 64'd0);
    disp_close(0);
    disp_load(0, 9, 2, 0);
    disp_load(1, 9, 2, 0);
    disp_load(1, 8, 2, 0);
    disp_load(63, 9, 2, 0);
    disp_close(63);
    disp_close(1);

    // a done for a workgroup that is not live, and a release below zero
    void'(link_send(2, LREQ_DONE, 8'd0, 1'b0, 4'h0, 0, 1'b0, '0, 100));
    id = link_send(3, LREQ_RELEASE, bin_quad(13, 2, 3), 1'b1, 4'hF, 0, 1'b0, '0);
    wait_link(id, "release below zero");
    void'(raster_end(1));
    wait_quiet("latency and error cases");

    // the parked writes replayed in order
    for (int i = 0; i < 3; i++) begin
      id = link_send(i, LREQ_READ, forward_quads[i], 1'b0, 4'hF, 1, 1'b0, '0);
      wait_link(id, "read back of replayed writes");
    end

    // ring node registers and frames for other nodes
    ring_expect(REG_NODE_INFO, model.node_info(), 1'b0, "NODE_INFO");
    ring_expect(REG_NODE_STATUS, 32'd1, 1'b0, "NODE_STATUS");
    ring_expect(8'h05, 32'd0, 1'b1, "an unmapped address");
    ring_expect(8'hFF, 32'd0, 1'b1, "an unmapped address");
    ring_write_expect(REG_NODE_INFO, 32'd1, 1'b1, "NODE_INFO");
    ring_write_expect(REG_CYCLES, 32'd1, 1'b1, "CYCLES");
    ring_write_expect(REG_BIST_FAIL, 32'd1, 1'b1, "BIST_FAIL");
    ring_write_expect(8'h30, 32'd1, 1'b1, "an unmapped address");
    ring_write_expect(REG_CONTROL, 32'h41, 1'b0, "CONTROL");
    ring_expect(REG_CONTROL, 32'h40, 1'b0, "CONTROL");
    ring_write_expect(REG_CONTROL, 32'hFFFF_FF4E, 1'b0, "CONTROL with unused bits set");
    ring_expect(REG_CONTROL, 32'h40, 1'b0, "CONTROL after a write of unused bits");
    ring_expect(REG_BIST_DONE, 32'd0, 1'b0, "BIST_DONE after a start outside BIST mode");
    ring_pass(ring_frame_t'{rsp: 1'b0, write: 1'b1, err: 1'b0, node: 4'(node_id + 3), addr: 8'h10, data: 32'hDEAD_BEEF});
    ring_pass(ring_frame_t'{rsp: 1'b1, write: 1'b0, err: 1'b1, node: 4'(node_id), addr: 8'h13, data: 32'h1234_5678});
    ring_pass(ring_frame_t'{rsp: 1'b0, write: 1'b0, err: 1'b0, node: 4'(node_id + 1), addr: 8'h00, data: 32'd0});
    ring_pass(ring_frame_t'{rsp: 1'b1, write: 1'b1, err: 1'b0, node: 4'(node_id + 7), addr: 8'h14, data: 32'hFFFF_0000});

    // a frame for another node behind an own request
    fork
      ring_expect(REG_NODE_INFO, model.node_info(), 1'b0, "NODE_INFO");
      begin
        @(negedge ring_clk);
        ring_pass(ring_frame_t'{rsp: 1'b0, write: 1'b1, err: 1'b0, node: 4'(node_id + 2), addr: 8'h11, data: 32'hCAFE_F00D});
      end
    join

    // CYCLES counts core cycles
    begin
      longint before1;
      longint after1;
      longint before2;
      longint after2;
      logic [31:0] value1;
      logic [31:0] value2;
      before1 = cycle;
      ring_read(REG_CYCLES, value1, err);
      after1 = cycle;
      tick(500);
      before2 = cycle;
      ring_read(REG_CYCLES, value2, err);
      after2 = cycle;
      if (longint'(value2 - value1) < before2 - after1 || longint'(value2 - value1) > after2 - before1) begin
        fail($sformatf("CYCLES moved by %0d over %0d to %0d core cycles", value2 - value1, before2 - after1,
                       after2 - before1));
      end
      if (longint'(value1) > after1 - core_rise_cycle || longint'(value1) + 16 < before1 - core_rise_cycle) begin
        fail($sformatf("CYCLES read %0d, %0d to %0d cycles after reset", value1, before1 - core_rise_cycle,
                       after1 - core_rise_cycle));
      end
    end

    check_registers("latency and error cases");
    if (skipped_events != 3) begin
      fail($sformatf("%0d SKIPPED events, expected 3", skipped_events));
    end
  endtask

  // ------------------------------------------------------------------
  // ordering cases
  // ------------------------------------------------------------------

  task automatic tile_turnover(input string what);
    int id;
    wait_quiet(what);
    check_registers(what);
    id = raster_tile();
    disp_tile();
    wait_raster(id, "tile start");
    wait_quiet("tile start");
  endtask

  // DR-04 and the launch of workgroups only after their claims reach every slice
  task automatic case_claims_before_launch();
    int ids [$];
    int end_id;
    int per_slice;
    int p15;
    tdu_tb_program prog;
    per_slice = (PQ_DEPTH < 8) ? PQ_DEPTH : 8;

    for (int b = 0; b < 15; b++) begin
      prog = build_walk(rng, b, 0, 1, 1, 60, 30, b % 4, 0);
      disp_load(0, b, b % 4, new_program(prog));
    end
    p15 = new_program(read_release_program(15, 40));
    disp_load(0, 15, 3, p15);
    disp_close(0);

    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 8; n++) begin
        void'(raster_write(bin_quad(15, s, n / 2), n % 2, 4'hF, 0, rng.data256()));
      end
    end
    for (int i = 0; i < 32; i++) begin
      logic [7:0] q;
      q = 8'(rng.below(256));
      if (quad_bin(q) != 15) begin
        void'(raster_write_random(q, -1, 0, 0));
      end
    end
    void'(raster_end(0));

    // writes of the next subpass to bin 15 at once, which must wait for the bin-15 workgroup
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < per_slice; n++) begin
        ids.push_back(raster_write_random(bin_quad(15, s, n / 2), n % 2, 0, 1));
      end
    end
    end_id = raster_end(1);
    disp_close(1);
    foreach (ids[i]) begin
      wait_raster(ids[i], "write of subpass 1 on bin 15");
    end
    gate_open[40] = 1'b1;
    wait_raster(end_id, "end of subpass 1");
    wait_quiet("claims before launch");
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 8; n++) begin
        void'(link_send(s, LREQ_READ, bin_quad(15, s, n / 2), n % 2, 4'hF, 1, 1'b0, '0));
      end
    end
    wait_quiet("read back of bin 15");
  endtask

  // DR-01: two subpasses' descriptors on one bin and parked writes of both later subpasses
  task automatic case_claim_copy();
    tdu_tb_program first;
    tdu_tb_program second;
    int end1;
    logic [7:0] quads [8];
    for (int i = 0; i < 8; i++) begin
      quads[i] = bin_quad(5, i % 4, i / 4);
    end

    first = new();
    for (int i = 0; i < 8; i++) begin
      tdu_tb_step st;
      st = first.add(LREQ_READ, quads[i], 1'b0, 4'hF, 1'b0, '0);
      st.gate = 41;
      void'(first.add(LREQ_WRITE, quads[i], 1'b1, 4'b0011, 1'b0, rng.data256()));
    end
    add_releases(first, 5, no_skip);
    second = new();
    for (int i = 0; i < 8; i++) begin
      void'(second.add(LREQ_READ, quads[i], 1'b0, 4'hF, 1'b0, '0));
      void'(second.add(LREQ_READ, quads[i], 1'b1, 4'hF, 1'b0, '0));
      void'(second.add(LREQ_WRITE, quads[i], 1'b1, 4'b1100, 1'b0, rng.data256()));
    end
    add_releases(second, 5, no_skip);

    disp_load(0, 5, 0, new_program(first));
    disp_close(0);
    disp_load(1, 5, 1, new_program(second));
    disp_close(1);
    disp_close(2);

    for (int i = 0; i < 8; i++) begin
      void'(raster_write(quads[i], 1'b0, 4'hF, 0, rng.data256()));
    end
    void'(raster_end(0));
    for (int i = 0; i < 8; i++) begin
      void'(raster_write_random(quads[i], 0, 0, 1));
    end
    end1 = raster_end(1);
    for (int i = 0; i < 8; i++) begin
      void'(raster_write_random(quads[i], 0, 0, 2));
    end
    void'(raster_end(2));

    // the subpass-1 claim is in every slice before the subpass-0 workgroup releases
    wait_raster(end1, "end of subpass 1");
    tick(80);
    gate_open[41] = 1'b1;
    wait_quiet("claim copy");
    for (int i = 0; i < 8; i++) begin
      void'(link_send(i % 4, LREQ_READ, quads[i], 1'b0, 4'hF, 2, 1'b0, '0));
      void'(link_send(i % 4, LREQ_READ, quads[i], 1'b1, 4'hF, 2, 1'b0, '0));
    end
    wait_quiet("read back of bin 5");
  endtask

  // DR-02: two compute subpasses on one bin, each reading what the other writes
  task automatic case_compute_subpasses();
    tdu_tb_program first;
    tdu_tb_program second;
    logic [7:0] quads [8];
    for (int i = 0; i < 8; i++) begin
      quads[i] = bin_quad(5, i % 4, i / 4);
    end

    first = new();
    for (int i = 0; i < 8; i++) begin
      void'(first.add(LREQ_READ, quads[i], 1'b0, 4'hF, 1'b0, '0));
    end
    for (int i = 0; i < 8; i++) begin
      tdu_tb_step st;
      st = first.add(LREQ_WRITE, quads[i], 1'b1, 4'hF, 1'b0, rng.data256());
      if (i == 0) begin
        st.delay = 300;
      end
    end
    for (int i = 0; i < 8; i++) begin
      void'(first.add(LREQ_READ, quads[i], 1'b0, 4'hF, 1'b0, '0));
    end
    add_releases(first, 5, no_skip);

    second = new();
    for (int i = 0; i < 8; i++) begin
      void'(second.add(LREQ_READ, quads[i], 1'b1, 4'hF, 1'b0, '0));
      void'(second.add(LREQ_WRITE, quads[i], 1'b0, 4'hF, 1'b0, rng.data256()));
    end
    add_releases(second, 5, no_skip);

    disp_load(0, 5, 0, new_program(first));
    disp_close(0);
    disp_load(1, 5, 1, new_program(second));
    disp_load(1, 6, 2, new_program(build_release_only(6, 2)));
    disp_close(1);

    for (int i = 0; i < 8; i++) begin
      void'(raster_write(quads[i], 1'b0, 4'hF, 0, rng.data256()));
      void'(raster_write(bin_quad(6, i % 4, i / 4), 1'b1, 4'hF, 0, rng.data256()));
    end
    void'(raster_end(0));
    void'(raster_end(1));
    wait_quiet("compute subpasses");
    for (int i = 0; i < 8; i++) begin
      void'(link_send(i % 4, LREQ_READ, quads[i], 1'b0, 4'hF, 1, 1'b0, '0));
      void'(link_send(i % 4, LREQ_READ, quads[i], 1'b1, 4'hF, 1, 1'b0, '0));
    end
    wait_quiet("read back of bin 5");
  endtask

  // CLOSE and the end marker both come before claims; a descriptor of a closed subpass is skipped
  task automatic case_close();
    int end0;
    int next_write;
    int first_launches;
    int skipped_before;
    tdu_tb_program prog;

    prog = new();
    for (int s = 0; s < 4; s++) begin
      tdu_tb_step st;
      st = prog.add(LREQ_READ, bin_quad(2, s, 0), 1'b0, 4'hF, 1'b0, '0);
      st.gate = 42;
    end
    add_releases(prog, 2, no_skip);
    disp_load(0, 2, 3, new_program(prog));

    for (int s = 0; s < 4; s++) begin
      void'(raster_write(bin_quad(2, s, 0), 1'b0, 4'hF, 0, rng.data256()));
    end
    end0 = raster_end(0);
    next_write = raster_write(bin_quad(2, 1, 0), 1'b0, 4'hF, 1, rng.data256());
    wait_raster(end0, "end of subpass 0");
    first_launches = launches[3];
    tick(300);
    if (launches[3] != first_launches) begin
      fail("workgroup launched before its subpass was closed");
    end
    if (rast_results.exists(next_write)) begin
      fail("write of subpass 1 checked before subpass 0 was closed and claimed");
    end

    skipped_before = skipped_events;
    disp_close(0);
    wait_raster(next_write, "write of subpass 1");
    gate_open[42] = 1'b1;
    disp_load(0, 7, 0, 0);

    // CLOSE ahead of the end marker
    disp_load(1, 2, 0, new_program(build_release_only(2, 0)));
    disp_close(1);
    first_launches = launches[0];
    tick(300);
    if (launches[0] != first_launches) begin
      fail("workgroup of subpass 1 launched before its end marker");
    end
    void'(raster_end(1));
    wait_quiet("CLOSE order");
    if (skipped_events != skipped_before + 1) begin
      fail("descriptor of a closed subpass not reported as skipped");
    end
  endtask

  // A done passes the crossbar only after the link's earlier accesses have completed: workgroups on
  // links 0 and 1 keep slice 1 busy while the bin-10 workgroup ends with writes there, and the
  // workgroup of the next subpass on bin 10 reads them as soon as it launches.
  task automatic case_done_order();
    tdu_tb_program first;
    tdu_tb_program second;
    int skip [$];
    for (int l = 0; l < 2; l++) begin
      tdu_tb_program busy;
      busy = new();
      for (int r = 0; r < 24; r++) begin
        for (int i = 0; i < 4; i++) begin
          void'(busy.add(LREQ_READ, bin_quad(8 + l, 1, i), 1'b0, 4'hF, 1'b0, '0));
        end
      end
      add_releases(busy, 8 + l, no_skip);
      disp_load(0, 8 + l, l, new_program(busy));
    end
    for (int n = 0; n < 8; n++) begin
      skip.push_back(8 + n);
    end
    first = new();
    add_releases(first, 10, skip);
    for (int n = 0; n < 8; n++) begin
      void'(first.add(LREQ_WRITE, bin_quad(10, 1, n / 2), n % 2, rng.mask(), 1'b1, rng.data256()));
    end
    disp_load(0, 10, 2, new_program(first));
    disp_close(0);
    second = new();
    for (int n = 0; n < 8; n++) begin
      void'(second.add(LREQ_READ, bin_quad(10, 1, n / 2), n % 2, 4'hF, 1'b1, '0));
    end
    add_releases(second, 10, skip);
    disp_load(1, 10, 3, new_program(second));
    disp_close(1);
    for (int n = 0; n < 8; n++) begin
      void'(raster_write(bin_quad(10, 1, n / 2), n % 2, 4'hF, 0, rng.data256()));
    end
    void'(raster_end(0));
    void'(raster_end(1));
    wait_quiet("done after writes");
  endtask

  // A single parked write holds the retire of its subpass. One slice at a time parks a write of the
  // next subpass under the claim of a subpass-0 workgroup, and its subpass may retire only after the
  // workgroup has released the quad.
  task automatic case_retire_hold();
    tdu_tb_program prog;
    tdu_tb_step st;
    int skip [$];
    int base;

    prog = new();
    for (int s = 0; s < 4; s++) begin
      st = prog.add(LREQ_RELEASE, bin_quad(7, s, 0), 1'b0, 4'hF, 1'b0, '0);
      st.gate = 50 + s;
      skip.push_back(s * 8);
    end
    add_releases(prog, 7, skip);
    base = launches[2];
    disp_load(0, 7, 2, new_program(prog));
    disp_close(0);
    void'(raster_end(0));
    wait_launches(2, base + 1, "retire hold workgroup");

    for (int s = 0; s < 4; s++) begin
      int write_id;
      int end_id;
      int first;
      bit retired;
      first = retired_events.size();
      write_id = raster_write(bin_quad(7, s, 0), 1'b0, 4'hF, s + 1, rng.data256());
      end_id = raster_end(s + 1);
      disp_close(s + 1);
      wait_raster(end_id, "end of a subpass with a parked write");
      tick(150);
      if (!rast_results.exists(write_id) || rast_results[write_id].parked !== 1'b1) begin
        fail($sformatf("write of subpass %0d in slice %0d not parked under a claim", s + 1, s));
      end
      if (retired_events.size() != first) begin
        fail($sformatf("subpass %0d retired while its write was parked in slice %0d", s + 1, s));
      end
      gate_open[50 + s] = 1'b1;
      retired = 1'b0;
      for (int t = 0; t < 400 && !retired; t++) begin
        tick(1);
        retired = retired_events.size() > first;
      end
      if (!retired) begin
        fail($sformatf("subpass %0d did not retire after its parked write was released", s + 1));
      end
    end
    wait_quiet("retire hold");
  endtask

  task automatic test_order();
    order_check = 1'b1;
    case_claims_before_launch();
    tile_turnover("claims before launch");
    case_claim_copy();
    tile_turnover("claim copy");
    case_compute_subpasses();
    tile_turnover("compute subpasses");
    case_close();
    tile_turnover("CLOSE order");
    case_done_order();
    tile_turnover("done after writes");
    case_retire_hold();
    check_registers("retire hold");
  endtask

  // ------------------------------------------------------------------
  // limits: descriptor count, claim overflow, full queue, launch credits
  // ------------------------------------------------------------------

  // The 32nd descriptor of one subpass and bin is skipped, and the claim of the next subpass on the
  // bin waits while 31 claims are live (DR-08).
  task automatic case_descriptor_count();
    tdu_tb_program prog;
    int end1;
    int skipped_before;
    logic [31:0] data;
    bit err;

    skipped_before = skipped_events;
    for (int i = 0; i < 32; i++) begin
      prog = build_release_only(3, i % 4);
      prog.done_gate = 43;
      disp_load(0, 3, i % 4, new_program(prog));
    end
    disp_close(0);
    prog = new();
    for (int s = 0; s < 4; s++) begin
      void'(prog.add(LREQ_READ, bin_quad(3, s, 0), 1'b0, 4'hF, 1'b0, '0));
    end
    add_releases(prog, 3, no_skip);
    disp_load(1, 3, 0, new_program(prog));
    disp_close(1);
    disp_close(2);

    for (int s = 0; s < 4; s++) begin
      void'(raster_write(bin_quad(3, s, 0), 1'b0, 4'hF, 0, rng.data256()));
    end
    void'(raster_end(0));
    end1 = raster_end(1);
    for (int s = 0; s < 4; s++) begin
      void'(raster_write_random(bin_quad(3, s, 0), 0, 0, 2));
    end
    void'(raster_end(2));

    wait_raster(end1, "end of subpass 1");
    tick(150);
    if (skipped_events != skipped_before + 1) begin
      fail("32nd descriptor of one subpass and bin not reported as skipped at load");
    end
    ring_read(REG_ERR_FLAGS, data, err);
    if (err || data[ERR_CLAIM_HELD] !== 1'b1 || data[ERR_DESC_COUNT] !== 1'b1) begin
      fail($sformatf("ERR_FLAGS %h while a claim past 31 waits, expected CLAIM_HELD and DESC_COUNT", data));
    end
    model.err_must[ERR_CLAIM_HELD] = 1'b1;
    if (launches[0] + launches[1] + launches[2] + launches[3] != 16) begin
      fail($sformatf("%0d launches with four credits on each link", launches[0] + launches[1] + launches[2] + launches[3]));
    end
    gate_open[43] = 1'b1;
    wait_quiet("descriptor count");
    for (int s = 0; s < 4; s++) begin
      void'(link_send(s, LREQ_READ, bin_quad(3, s, 0), 1'b0, 4'hF, 2, 1'b0, '0));
    end
    wait_quiet("read back of bin 3");
  endtask

  // DR-03: back-to-back parking writes fill one slice's queue, reads still pass, releases drain it
  task automatic case_queue_full();
    tdu_tb_program prog;
    tdu_tb_workgroup w;
    int ids [$];
    int answered;
    int program_id;
    int end0;
    int read_id;

    prog = new();
    for (int t = 0; t < 32; t++) begin
      tdu_tb_step st;
      st = prog.add(LREQ_READ, bin_quad(6, t % 4, (t / 4) / 2), (t / 4) % 2, 4'hF, 1'b0, '0);
      st.gate = 44;
    end
    for (int t = 0; t < 32; t++) begin
      tdu_tb_step st;
      st = prog.add(LREQ_RELEASE, bin_quad(6, t % 4, (t / 4) / 2), (t / 4) % 2, 4'hF, 1'b0, '0);
      st.gate = 45;
    end
    program_id = new_program(prog);
    disp_load(0, 6, 1, program_id);
    disp_close(0);
    disp_close(1);
    end0 = raster_end(0);
    wait_raster(end0, "end of subpass 0");
    wait_launches(1, launches[1] + 1, "queue-full workgroup");
    for (int i = 0; i < PQ_DEPTH + 4; i++) begin
      ids.push_back(raster_write_random(bin_quad(6, 2, (i % 8) / 2), i % 2, 0, 1));
    end
    void'(raster_end(1));

    for (int t = 0; t < 2000; t++) begin
      answered = 0;
      foreach (ids[i]) begin
        if (rast_results.exists(ids[i])) begin
          answered++;
        end
      end
      if (answered >= PQ_DEPTH) begin
        break;
      end
      tick(1);
    end
    tick(100);
    answered = 0;
    foreach (ids[i]) begin
      if (rast_results.exists(ids[i])) begin
        answered++;
      end
    end
    if (answered != PQ_DEPTH) begin
      fail($sformatf("%0d parked writes answered with a pending queue of %0d", answered, PQ_DEPTH));
    end

    // the full queue stalls only the raster input
    gate_open[44] = 1'b1;
    w = workgroups[programs[program_id].wg];
    for (int t = 0; t < 3000; t++) begin
      if (w.next_step >= 32 && w.outstanding == 0) begin
        break;
      end
      tick(1);
    end
    if (w.next_step < 32 || w.outstanding != 0) begin
      fail("compute reads stalled behind a full pending queue");
    end
    gate_open[45] = 1'b1;
    foreach (ids[i]) begin
      wait_raster(ids[i], "parked write");
    end
    wait_quiet("full queue");

    // a raster stream into one slice cannot starve a compute read or a release there
    prog = new();
    begin
      tdu_tb_step st;
      int skip [$];
      st = prog.add(LREQ_READ, bin_quad(1, 0, 0), 1'b0, 4'hF, 1'b0, '0);
      st.gate = 49;
      st.measure = 2;
      st = prog.add(LREQ_RELEASE, bin_quad(1, 0, 1), 1'b0, 4'hF, 1'b0, '0);
      st.wait_responses = 1'b1;
      st.measure = 2;
      st = prog.add(LREQ_WRITE, bin_quad(1, 0, 2), 1'b1, 4'b0110, 1'b1, rng.data256());
      st.wait_responses = 1'b1;
      st.measure = 2;
      skip = '{2, 5};
      add_releases(prog, 1, skip);
    end
    disp_load(2, 1, 0, new_program(prog));
    disp_close(2);
    void'(raster_end(2));
    wait_launches(0, launches[0] + 1, "workgroup under a raster stream");
    for (int i = 0; i < 160; i++) begin
      void'(raster_write(bin_quad(12 + (i / 8) % 4, 0, (i % 8) / 2), i % 2, 4'hF, 3, rng.data256()));
    end
    tick(30);
    gate_open[49] = 1'b1;
    read_id = link_send(1, LREQ_READ, bin_quad(0, 0, 0), 1'b0, 4'hF, 3, 1'b0, '0, 0, 2);
    wait_link(read_id, "read under a raster stream");
    void'(raster_end(3));
    disp_close(3);
    wait_quiet("raster stream");
    if (max_aged_latency == 0) begin
      fail("no access measured behind the raster stream");
    end
  endtask

  // A core that takes only its credits' worth of launches still gets all its read data.
  task automatic case_credits();
    tdu_tb_program prog;
    int base;
    int done_reads;
    base = launches[0];
    for (int b = 0; b < 8; b++) begin
      prog = read_release_program(b, -1);
      prog.done_gate = 46;
      disp_load(0, b, 0, new_program(prog));
    end
    disp_close(0);
    void'(raster_end(0));
    wait_launches(0, base + 4, "credit case");
    for (int t = 0; t < 3000; t++) begin
      done_reads = 0;
      for (int i = 0; i < active[0].size(); i++) begin
        if (active[0][i].next_step >= 32 && active[0][i].outstanding == 0) begin
          done_reads++;
        end
      end
      if (done_reads >= 4) begin
        break;
      end
      tick(1);
    end
    if (done_reads < 4) begin
      fail("read data of launched workgroups stalled while a launch waited for a credit");
    end
    tick(100);
    if (launches[0] != base + 4) begin
      fail($sformatf("%0d launches on link 0 with 4 credits and no done", launches[0] - base));
    end
    gate_open[46] = 1'b1;
    wait_quiet("launch credits");
  endtask

  // Launch credits written over the ring take effect at the next tile start.
  task automatic case_credit_register();
    tdu_tb_program prog;
    int base;
    ring_write_expect(REG_CONTROL, 32'h20, 1'b0, "CONTROL");
    model.control_write(32'h20);
    ring_expect(REG_CONTROL, 32'h20, 1'b0, "CONTROL");
    tile_turnover("credit register");
    base = launches[2];
    for (int b = 0; b < 6; b++) begin
      prog = build_release_only(b, 2);
      prog.done_gate = 47;
      prog.done_wait_responses = 1'b1;
      prog.done_link = b % 2;
      disp_load(0, b, 2, new_program(prog));
    end
    disp_close(0);
    void'(raster_end(0));
    wait_launches(2, base + 2, "two credits");
    tick(150);
    if (launches[2] != base + 2) begin
      fail($sformatf("%0d launches on link 2 with 2 credits and no done", launches[2] - base));
    end
    gate_open[47] = 1'b1;
    wait_quiet("two credits");
    ring_write_expect(REG_CONTROL, 32'h40, 1'b0, "CONTROL");
    model.control_write(32'h40);
  endtask

  // An unbroken raster stream into each slice in turn, and a read from another link into the same
  // slice that meets the stream. The read must neither overtake the stream before it has aged nor
  // wait much longer.
  task automatic case_raster_priority();
    int reads [4];
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 80; i++) begin
        int rest;
        rest = i / 8;
        void'(raster_write(bin_quad(12 + rest % 4, s, (i / 2) % 4), 1'(i % 2), 4'hF, 0, rng.data256()));
      end
      tick(30);
      reads[s] = link_send((s + 1) % 4, LREQ_READ, bin_quad(s, s, 0), 1'b0, 4'hF, 0, 1'b0, '0, 0, 3);
      wait_link(reads[s], "read meeting a raster stream");
      wait_quiet("raster stream into one slice");
    end
    void'(raster_end(0));
    disp_close(0);
    wait_quiet("raster streams");
    if (max_stream_latency == 0) begin
      fail("no read measured against a raster stream");
    end
  endtask

  // Releases of one bin for a queue-age round: the first entries, then the quad of the last entry,
  // then the rest.
  function automatic tdu_tb_program queue_age_program(int bin, int freed, int gate);
    tdu_tb_program prog;
    tdu_tb_step st;
    prog = new();
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < freed; n++) begin
        st = prog.add(LREQ_RELEASE, bin_quad(bin, s, n / 2), 1'(n % 2), 4'hF, 1'b0, '0);
        st.gate = gate;
      end
    end
    for (int s = 0; s < 4; s++) begin
      st = prog.add(LREQ_RELEASE, bin_quad(bin, s, 3), 1'b1, 4'hF, 1'b0, '0);
      st.gate = gate + 1;
    end
    for (int s = 0; s < 4; s++) begin
      for (int n = freed; n < 7; n++) begin
        void'(prog.add(LREQ_RELEASE, bin_quad(bin, s, n / 2), 1'(n % 2), 4'hF, 1'b0, '0));
      end
    end
    return prog;
  endfunction

  // One round in every slice. Eight writes fill the pending queue, the last one covering pixel 0 of
  // quad 3, attachment 1. The first entries drain, and the freed entries take second writes to
  // quads that still have a parked write, then writes to the other pixels of quad 3. One release
  // frees every entry of quad 3 at once. They must replay one at a time and oldest first, although
  // the oldest sits in the last entry, and each must write only its own pixels.
  task automatic queue_age_round(int bin, int freed, int refill, int gate, int program_id);
    int ids [$];
    for (int n = 0; n < 8; n++) begin
      for (int s = 0; s < 4; s++) begin
        ids.push_back(raster_write(bin_quad(bin, s, n / 2), 1'(n % 2), (n == 7) ? 4'b0001 : 4'hF, 1, rng.data256()));
      end
    end
    foreach (ids[i]) begin
      wait_raster(ids[i], "write filling the pending queue");
      if (rast_results[ids[i]].parked !== 1'b1) begin
        fail("write under a claim of the previous subpass not parked");
      end
    end
    gate_open[gate] = 1'b1;
    tick(120);
    ids.delete();
    for (int n = freed; n < freed + refill; n++) begin
      for (int s = 0; s < 4; s++) begin
        ids.push_back(raster_write(bin_quad(bin, s, n / 2), 1'(n % 2), 4'hF, 1, rng.data256()));
      end
    end
    for (int p = 1; p <= freed - refill; p++) begin
      for (int s = 0; s < 4; s++) begin
        ids.push_back(raster_write(bin_quad(bin, s, 3), 1'b1, 4'b0001 << p, 1, rng.data256()));
      end
    end
    foreach (ids[i]) begin
      wait_raster(ids[i], "write parking in a freed entry");
      if (rast_results[ids[i]].parked !== 1'b1) begin
        fail("write behind a parked write or under a claim not parked");
      end
    end
    gate_open[gate + 1] = 1'b1;
    wait_program(program_id, "pending queue age round");

    // the next round needs every entry free again
    for (int t = 0; t < 2000; t++) begin
      if (model.slices[0].queue.size() + model.slices[1].queue.size() + model.slices[2].queue.size() +
          model.slices[3].queue.size() == 0) begin
        break;
      end
      tick(1);
    end
    tick(60);
  endtask

  task automatic case_queue_age();
    int base;
    int first;
    int second;
    base = launches[1];
    first = new_program(queue_age_program(10, 4, 56));
    second = new_program(queue_age_program(11, 3, 58));
    disp_load(0, 10, 1, first);
    disp_load(0, 11, 1, second);
    disp_close(0);
    void'(raster_end(0));
    wait_launches(1, base + 2, "queue age workgroups");
    queue_age_round(10, 4, 3, 56, first);
    queue_age_round(11, 3, 0, 58, second);
    void'(raster_end(1));
    disp_close(1);
    for (int b = 10; b < 12; b++) begin
      for (int n = 0; n < 8; n++) begin
        for (int s = 0; s < 4; s++) begin
          void'(link_send(s, LREQ_READ, bin_quad(b, s, n / 2), 1'(n % 2), 4'hF, 1, 1'b0, '0));
        end
      end
    end
    wait_quiet("read back of bins 10 and 11");
  endtask

  task automatic test_limits();
    order_check = 1'b1;
    case_descriptor_count();
    tile_turnover("descriptor count");
    case_queue_full();
    tile_turnover("full queue");
    case_credits();
    tile_turnover("launch credits");
    case_credit_register();
    tile_turnover("credit register");
    case_raster_priority();
    tile_turnover("raster priority");
    case_queue_age();
    tile_turnover("pending queue age");
  endtask

  // ------------------------------------------------------------------
  // tile turnover, event loss, descriptor memory wrap
  // ------------------------------------------------------------------

  // reads the attachment-0 quads of bin 9, releasing each, and releases attachment 1
  function automatic tdu_tb_program bin9_program();
    tdu_tb_program prog;
    int skip [$];
    prog = new();
    for (int t = 0; t < 16; t++) begin
      void'(prog.add(LREQ_READ, bin_quad(9, t % 4, t / 4), 1'b0, 4'hF, 1'b1, '0));
    end
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 4; i++) begin
        skip.push_back(s * 8 + 2 * i);
      end
    end
    add_releases(prog, 9, skip);
    return prog;
  endfunction

  // The longest tile, 63 subpasses. Workgroups in subpasses 17 and 62 read the quads that the raster
  // port wrote in their own subpass, so every count of markers, claim ends and retired subpasses
  // has to reach its top bits.
  task automatic case_long_tile();
    int first;
    first = retired_events.size();
    for (int s = 0; s < 63; s++) begin
      if (s == 17 || s == 62) begin
        disp_close(s - 1);
        disp_load(s, 11, s % 4, new_program(read_release_program(11, -1)));
        for (int t = 0; t < 8; t++) begin
          void'(raster_write(bin_quad(11, t % 4, t / 4), 1'(t / 4), 4'hF, s, rng.data256()));
        end
      end else begin
        void'(raster_write_random(bin_quad(s % 11, s % 4, (s / 4) % 4), s % 2, 50, s));
      end
      void'(raster_end(s));
    end
    disp_close(62);
    wait_quiet("63 subpasses");
    if (retired_events.size() - first != 63) begin
      fail($sformatf("%0d RETIRED events in a tile of 63 subpasses", retired_events.size() - first));
    end
    tile_turnover("63 subpasses");
  endtask

  task automatic test_tile();
    tdu_tb_program prog;
    int skipped_before;
    int tile_id;

    order_check = 1'b1;

    // tile 1: subpass 5 writes bin 9
    for (int s = 0; s < 5; s++) begin
      void'(raster_end(s));
    end
    disp_close(4);
    prog = bin9_program();
    disp_load(5, 9, 2, new_program(prog));
    disp_close(5);
    for (int t = 0; t < 16; t++) begin
      void'(raster_write(bin_quad(9, t % 4, t / 4), 1'b0, 4'hF, 5, rng.data256()));
    end
    void'(raster_end(5));

    // writes of a last subpass without workgroups, with the tile start right behind them
    for (int t = 0; t < 16; t++) begin
      void'(raster_write_random(bin_quad(9, t % 4, t / 4), 0, 50, 6));
    end
    void'(raster_end(6));
    disp_close(6);
    tile_id = raster_tile();
    disp_tile();
    wait_raster(tile_id, "tile start behind raster writes");
    wait_quiet("tile 1");
    check_registers("tile 1");

    // tile 2: a subpass-0 read of quads written only in tile 1 sees them never written
    disp_load(0, 9, 1, new_program(bin9_program()));
    disp_close(0);
    void'(raster_write(bin_quad(8, 0, 0), 1'b0, 4'hF, 0, rng.data256()));
    void'(raster_end(0));
    wait_quiet("tile 2");

    // events held while eight descriptors are skipped
    skipped_before = skipped_events;
    evt_hold = 1'b1;
    // distinct subpasses, so an event that is lost or repeated inside the queue shows
    for (int i = 0; i < 8; i++) begin
      disp_load(2 + i, i, 0, 0);
    end
    tick(120);
    evt_hold = 1'b0;
    tick(60);
    if (skipped_events - skipped_before > 5 || skipped_events - skipped_before < 4) begin
      fail($sformatf("%0d SKIPPED events delivered from eight while events were held", skipped_events - skipped_before));
    end
    tile_turnover("event loss");

    // 144 descriptors over two subpasses, more than the descriptor memory holds at once
    for (int b = 0; b < 16; b++) begin
      for (int j = 0; j < 5; j++) begin
        disp_load(0, b, (b + j) % 4, new_program(build_release_only(b, j % 4)));
      end
    end
    disp_close(0);
    void'(raster_end(0));
    for (int b = 0; b < 16; b++) begin
      for (int j = 0; j < 4; j++) begin
        disp_load(1, b, (b + j + 1) % 4, new_program(build_release_only(b, j % 4)));
      end
    end
    disp_close(1);
    void'(raster_end(1));
    tile_turnover("descriptor memory wrap");

    // tiles of empty subpasses, the tile start right behind their ends, then one with traffic
    for (int i = 0; i < 3; i++) begin
      for (int s = 0; s < i; s++) begin
        void'(raster_end(s));
      end
      if (i > 0) begin
        disp_close(i - 1);
      end
      void'(raster_tile());
      disp_tile();
    end
    disp_load(0, 9, 0, new_program(bin9_program()));
    disp_close(0);
    for (int t = 0; t < 16; t++) begin
      void'(raster_write_random(bin_quad(9, t % 4, t / 4), 0, 50, 0));
    end
    void'(raster_end(0));
    tile_turnover("empty tiles");
    case_long_tile();
    if (tile_events != 8) begin
      fail($sformatf("%0d TILE events, expected 8", tile_events));
    end
  endtask

  // Sends both tile starts and waits for the turnover. A turnover that never starts keeps both
  // ports stopped, and a core reset then brings the block back for the next case.
  task automatic bounded_turnover(input string what);
    int tile_id;
    int events_before;
    bit finished;

    events_before = tile_events;
    tile_id = raster_tile();
    disp_tile();
    finished = 1'b0;
    for (int t = 0; t < 4000 && !finished; t++) begin
      tick(1);
      finished = rast_results.exists(tile_id) && tile_events > events_before;
    end
    if (!finished) begin
      fail($sformatf("no tile turnover within 4000 cycles of the tile start (%s): TILE response %0d, TILE events %0d, rast_req_ready %b, disp_cmd_ready %b",
                     what, rast_results.exists(tile_id), tile_events - events_before, rast_req_ready, disp_cmd_ready));
      core_reset(8);
      wait_ports_open();
    end
  endtask

  // CLOSE of subpasses whose end markers never come, which the turnover must not wait for
  task automatic test_close_ahead();
    int end_ids [3];

    order_check = 1'b1;

    // END 0 to 2 and CLOSE 5, no descriptors
    for (int s = 0; s < 3; s++) begin
      end_ids[s] = raster_end(s);
    end
    disp_close(5);
    for (int s = 0; s < 3; s++) begin
      wait_raster(end_ids[s], "end marker ahead of CLOSE 5");
    end
    wait_quiet("CLOSE 5 after END 2");
    check_registers("CLOSE 5 after END 2");
    bounded_turnover("CLOSE 5 after END 2");

    // workgroups of subpass 0 and CLOSE 62
    disp_load(0, 9, 1, new_program(bin9_program()));
    disp_load(0, 12, 3, new_program(read_release_program(12, -1)));
    disp_close(62);
    for (int t = 0; t < 16; t++) begin
      void'(raster_write(bin_quad(9, t % 4, t / 4), 1'b0, 4'hF, 0, rng.data256()));
      void'(raster_write_random(bin_quad(12, t % 4, t / 4), 1, 50, 0));
    end
    void'(raster_end(0));
    wait_quiet("CLOSE 62 after END 0");
    check_registers("CLOSE 62 after END 0");
    bounded_turnover("CLOSE 62 after END 0");

    // CLOSE 62 with no end marker at all
    disp_close(62);
    bounded_turnover("CLOSE 62 alone");

    // the next tile claims from subpass 0 again, and its subpass-1 writes park behind the workgroup
    disp_load(0, 9, 2, new_program(bin9_program()));
    disp_close(0);
    for (int t = 0; t < 16; t++) begin
      void'(raster_write(bin_quad(9, t % 4, t / 4), 1'b0, 4'hF, 0, rng.data256()));
    end
    void'(raster_end(0));
    for (int t = 0; t < 8; t++) begin
      void'(raster_write_random(bin_quad(9, t % 4, t / 4), 0, 50, 1));
    end
    void'(raster_end(1));
    disp_close(1);
    tile_turnover("tile after CLOSE 62");
    check_registers("tile after CLOSE 62");
  endtask

  // ------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------

  // long workgroups on bins 0..7, raster writes of two subpasses
  task automatic start_traffic();
    tdu_tb_program prog;
    for (int b = 0; b < 8; b++) begin
      prog = build_walk(rng, b, 0, 1, 6, 50, 30, b % 4, 10);
      disp_load(0, b, b % 4, new_program(prog));
    end
    disp_close(0);
    for (int i = 0; i < 48; i++) begin
      void'(raster_write_random(-1, -1, 0, 0));
    end
    void'(raster_end(0));
    for (int i = 0; i < 32; i++) begin
      logic [7:0] q;
      int b;
      int s;
      b = rng.below(8);
      s = rng.below(4);
      q = bin_quad(b, s, rng.below(4));
      void'(raster_write_random(q, -1, 0, 1));
    end
    void'(raster_end(1));
    disp_close(1);
  endtask

  task automatic test_reset();
    int stale_wg [$];
    int stale_link [$];
    int stale_bin [$];
    int sent;
    int id;
    bit ring_write_done;
    bit ring_write_err;

    order_check = 1'b0;

    // core reset while a ring write is in flight and workgroups are live (DR-07, DR-08)
    start_traffic();
    wait_launches(3, 2, "traffic before core reset");
    tick(150);
    foreach (model.live_by_wg[wg]) begin
      stale_wg.push_back(wg);
      stale_link.push_back(model.live_by_wg[wg].link);
      stale_bin.push_back(model.live_by_wg[wg].bin);
    end
    if (stale_wg.size() == 0) begin
      fail("no live workgroup when the core reset starts");
    end
    sent = ring_sent;
    ring_write_done = 1'b0;
    fork
      begin
        logic [31:0] unused;
        bit answered;
        ring_access(1'b1, REG_CONTROL, 32'h10, unused, ring_write_err, answered);
        ring_write_done = 1'b1;
      end
    join_none
    while (ring_sent == sent) begin
      @(negedge ring_clk);
    end
    #4;
    core_reset_assert();
    while (!ring_write_done) begin
      @(negedge ring_clk);
    end
    $display("ring write in flight at core reset answered with err %b", ring_write_err);
    ring_expect(REG_NODE_INFO, model.node_info(), 1'b0, "NODE_INFO during core reset");
    ring_expect(REG_NODE_STATUS, 32'd0, 1'b0, "NODE_STATUS during core reset");
    ring_expect(REG_CONTROL, 32'd0, 1'b1, "CONTROL during core reset");

    // accesses waiting for the first cycle after the reset
    id = raster_write(bin_quad(12, 0, 0), 1'b0, 4'hF, 0, rng.data256());
    void'(link_send(0, LREQ_READ, bin_quad(12, 1, 0), 1'b0, 4'hF, 0, 1'b0, '0));
    void'(link_send(1, LREQ_READ, bin_quad(12, 2, 1), 1'b1, 4'hF, 0, 1'b0, '0));
    disp_load(0, 12, 0, new_program(read_release_program(12, -1)));
    core_reset_release();
    ring_expect(REG_CONTROL, 32'd0, 1'b1, "CONTROL in the first ring cycle after core reset");
    wait_core_ready_on_ring(100);
    ring_expect(REG_CONTROL, 32'h40, 1'b0, "CONTROL after core reset");
    wait_raster(id, "first write after core reset");

    // done and releases of workgroups that were live before the reset
    foreach (stale_wg[i]) begin
      void'(link_send(stale_link[i], LREQ_DONE, 8'd0, 1'b0, 4'h0, 0, 1'b0, '0, stale_wg[i]));
      void'(link_send(stale_link[i], LREQ_RELEASE, bin_quad(stale_bin[i], i % 4, 1), 1'b0, 4'hF, 0, 1'b0, '0));
    end
    tick(60);
    foreach (stale_wg[i]) begin
      void'(raster_write(bin_quad(stale_bin[i], i % 4, 1), 1'b0, 4'hF, 0, rng.data256()));
    end
    void'(raster_end(0));
    disp_close(0);
    wait_quiet("traffic after core reset");
    check_registers("core reset");
    tile_turnover("core reset");

    // ring reset alone while core traffic runs
    start_traffic();
    wait_launches(2, launches[2] + 2, "traffic before ring reset");
    tick(100);
    sent = ring_sent;
    fork
      begin
        logic [31:0] unused;
        bit dropped_err;
        bit answered;
        ring_access(1'b0, REG_CYCLES, 32'd0, unused, dropped_err, answered);
      end
    join_none
    while (ring_sent == sent) begin
      @(negedge ring_clk);
    end
    #12;
    ring_reset_assert();
    repeat (6) @(negedge ring_clk);
    ring_reset_release();
    ring_expect(REG_NODE_INFO, model.node_info(), 1'b0, "NODE_INFO in the first ring cycle after ring reset");
    ring_expect(REG_NODE_STATUS, 32'd1, 1'b0, "NODE_STATUS after ring reset");
    wait_quiet("traffic across a ring reset");
    check_registers("ring reset");
    tile_turnover("ring reset");

    // core reset while a pending queue is full and the raster input stalls
    begin
      tdu_tb_program prog;
      prog = build_release_only(6, 1);
      prog.steps[0].gate = 48;
      disp_load(0, 6, 1, new_program(prog));
      disp_close(0);
      void'(raster_end(0));
      for (int i = 0; i < PQ_DEPTH + 3; i++) begin
        void'(raster_write(bin_quad(6, 2, (i % 8) / 2), i % 2, 4'hF, 1, rng.data256()));
      end
      tick(300);
      core_reset_assert();
      tick(5);
      id = raster_write(bin_quad(6, 2, 0), 1'b0, 4'hF, 0, rng.data256());
      void'(link_send(2, LREQ_READ, bin_quad(6, 2, 1), 1'b0, 4'hF, 0, 1'b0, '0));
      void'(link_send(3, LREQ_RELEASE, bin_quad(6, 2, 0), 1'b1, 4'hF, 0, 1'b0, '0));
      core_reset_release();
      wait_raster(id, "write after the second core reset");
      if (rast_results[id].parked !== 1'b0) begin
        fail("write after core reset parked");
      end
      void'(raster_end(0));
      wait_quiet("second core reset");
      check_registers("second core reset");
    end
  endtask

  // Polls NODE_STATUS only once the ports are open. The ring sees core-ready fall a few ring cycles
  // late, so an earlier poll could still read the 1 from before the reset.
  task automatic wait_core_back();
    wait_ports_open();
    wait_core_ready_on_ring(100);
  endtask

  // One ring access to CONTROL, with rst_n asserted for length cycles from about delay cycles after
  // the ring node takes the frame.
  task automatic control_across_reset(input bit write, input logic [31:0] wdata, input int delay, input int length,
                                      output logic [31:0] rdata, output bit err);
    logic [31:0] answer_data;
    bit answer_err;
    bit answered;
    bit done;
    int sent;

    sent = ring_sent;
    done = 1'b0;
    fork
      begin
        ring_access(write, REG_CONTROL, wdata, answer_data, answer_err, answered);
        done = 1'b1;
      end
    join_none
    while (ring_sent == sent) begin
      @(negedge clk);
    end
    while (cycle < ring_take_cycle + delay) begin
      @(negedge clk);
    end
    core_reset(length);
    while (!done) begin
      @(negedge clk);
    end
    rdata = answer_data;
    err = answer_err;
    wait_core_back();
  endtask

  // A read of CONTROL across a core reset returns err 1 or the value held before the reset, never
  // the reset value or a cleared answer register.
  task automatic test_ring_reset_read();
    int lengths [3];
    int errors_seen;
    int held;
    int wrong;
    logic [31:0] data;
    bit err;

    lengths = '{4, 14, 24};
    errors_seen = 0;
    held = 0;
    wrong = 0;
    foreach (lengths[i]) begin
      for (int delay = 0; delay <= 38; delay += 2) begin
        ring_write_expect(REG_CONTROL, 32'h20, 1'b0, "CONTROL before a read across a core reset");
        model.control_write(32'h20);
        control_across_reset(1'b0, 32'd0, delay, lengths[i], data, err);
        if (err) begin
          errors_seen++;
        end else if (data === 32'h20) begin
          held++;
        end else begin
          wrong++;
          fail($sformatf("ring read of CONTROL with a %0d-cycle core reset %0d cycles after its frame: err 0 with %h, expected err 1 or 00000020",
                         lengths[i], delay, data));
        end
        ring_expect(REG_CONTROL, model.control_value(), 1'b0, "CONTROL after a core reset");
      end
    end
    $display("reads of CONTROL across a core reset: %0d with err 1, %0d with the value before the reset, %0d wrong",
             errors_seen, held, wrong);
    check_registers("reads across core resets");
  endtask

  // A write of CONTROL across a short core reset must not be made again after it. CONTROL then
  // reads its reset value whatever the answer was.
  task automatic test_ring_reset_write();
    int delays [$];
    int lengths [$];
    int errors_seen;
    int wrong;
    logic [31:0] data;
    bit err;
    bit read_err;

    for (int delay = 14; delay <= 22; delay++) begin
      delays.push_back(delay);
      lengths.push_back(5);
    end
    for (int delay = 0; delay <= 12; delay++) begin
      delays.push_back(delay);
      lengths.push_back(14);
    end
    errors_seen = 0;
    wrong = 0;
    foreach (delays[i]) begin
      control_across_reset(1'b1, 32'h20, delays[i], lengths[i], data, err);
      if (err) begin
        errors_seen++;
      end
      ring_read(REG_CONTROL, data, read_err);
      if (read_err || data !== model.control_value()) begin
        wrong++;
        fail($sformatf("CONTROL err %b data %h after a %0d-cycle core reset %0d cycles after the frame of a write of 00000020 (answered with err %b), expected %h",
                       read_err, data, lengths[i], delays[i], err, model.control_value()));
      end
    end
    $display("writes of CONTROL across a core reset: %0d cases, %0d answered with err 1, %0d left CONTROL wrong",
             delays.size(), errors_seen, wrong);
    check_registers("writes across core resets");
  endtask

  // A write of CONTROL sent after rst_n falls. A short reset can end before the ring sees core-ready
  // fall, so the request can reach the core during the clear. An answer with err 1 must leave
  // CONTROL at its reset value, and one with err 0 must have made the write.
  task automatic test_ring_write_in_reset();
    int lengths [4];
    logic [31:0] answer_data;
    logic [31:0] data;
    bit answer_err;
    bit answered;
    bit read_err;
    bit done;
    int errors_seen;
    int wrong;
    int cases;

    lengths = '{4, 5, 8, 14};
    errors_seen = 0;
    wrong = 0;
    cases = 0;
    foreach (lengths[i]) begin
      for (int lead = 0; lead <= 20; lead++) begin
        done = 1'b0;
        core_reset_assert();
        fork
          begin
            tick(lead);
            ring_access(1'b1, REG_CONTROL, 32'h20, answer_data, answer_err, answered);
            done = 1'b1;
          end
        join_none
        tick(lengths[i]);
        core_reset_release();
        while (!done) begin
          @(negedge clk);
        end
        wait_core_back();
        cases++;
        if (answer_err) begin
          errors_seen++;
        end else begin
          model.control_write(32'h20);
        end
        ring_read(REG_CONTROL, data, read_err);
        if (read_err || data !== model.control_value()) begin
          wrong++;
          fail($sformatf("CONTROL err %b data %h after a write of 00000020 sent %0d cycles into a %0d-cycle core reset (answered with err %b), expected %h",
                         read_err, data, lead, lengths[i], answer_err, model.control_value()));
        end
      end
    end
    $display("writes of CONTROL sent during a core reset: %0d cases, %0d answered with err 1, %0d left CONTROL wrong",
             cases, errors_seen, wrong);
    check_registers("writes sent during core resets");
  endtask

  // ------------------------------------------------------------------
  // memory BIST
  // ------------------------------------------------------------------

  // Polls BIST_DONE until all 17 collars are done. March C- over two backgrounds takes 20N cycles,
  // so no 64-word collar may be done within 1,280 cycles of the start and the 128-word collar not
  // within 2,560; a poll that falls well between the two must see exactly the 64-word collars done.
  // The start write takes effect between its request and its response, and each poll samples
  // between its own request and response, so the bounds are taken from the side that cannot fail
  // a correct design.
  task automatic wait_bist_done(input longint start_asked, input longint start_answered, input string what);
    logic [31:0] data;
    bit err;
    longint asked;
    data = '0;
    for (int t = 0; t < 600; t++) begin
      asked = cycle;
      ring_read(REG_BIST_DONE, data, err);
      if (!err && cycle - start_asked < 1280 && data[15:0] !== 16'h0000) begin
        fail($sformatf("BIST_DONE %h within %0d cycles of the start (%s)", data, cycle - start_asked, what));
      end
      if (!err && cycle - start_asked < 2560 && data[16] !== 1'b0) begin
        fail($sformatf("descriptor memory BIST done within %0d cycles of the start (%s)", cycle - start_asked, what));
      end
      if (!err && asked - start_answered > 1280 + 200 && cycle - start_asked < 2560 && data !== 32'h0000_FFFF) begin
        fail($sformatf("BIST_DONE %h between %0d and %0d cycles after the start (%s)", data,
                       asked - start_answered, cycle - start_asked, what));
      end
      if (!err && data === 32'h0001_FFFF) begin
        break;
      end
    end
    if (data !== 32'h0001_FFFF) begin
      fail($sformatf("BIST_DONE %h after %0d cycles (%s)", data, cycle - start_asked, what));
    end else if (cycle - start_asked >= 20000) begin
      fail($sformatf("BIST took %0d cycles, limit 20000 (%s)", cycle - start_asked, what));
    end else begin
      $display("BIST %s: all 17 macros done within %0d cycles of the start write", what, cycle - start_asked);
    end
  endtask

  task automatic run_bist(input logic [16:0] fail_expected, input string what);
    longint start_asked;
    start_asked = cycle;
    ring_write_expect(REG_CONTROL, 32'h41, 1'b0, "CONTROL with BIST start");
    wait_bist_done(start_asked, cycle, what);
    ring_expect(REG_BIST_FAIL, 32'(fail_expected), 1'b0, $sformatf("BIST_FAIL (%s)", what));
  endtask

  task automatic test_bist();
    logic [31:0] data;
    bit err;
    longint start;
    longint answered;

    wait_core_ready_on_ring(200);
    ring_expect(REG_BIST_DONE, 32'd0, 1'b0, "BIST_DONE before the start");
    ring_expect(REG_BIST_FAIL, 32'd0, 1'b0, "BIST_FAIL before the start");
    run_bist(17'd0, "first run");

    // a new start clears done and runs again
    start = cycle;
    ring_write_expect(REG_CONTROL, 32'h41, 1'b0, "CONTROL with BIST start");
    answered = cycle;
    ring_read(REG_BIST_DONE, data, err);
    if (err || data === 32'h0001_FFFF) begin
      fail($sformatf("BIST_DONE %h right after a new start", data));
    end
    wait_bist_done(start, answered, "second run");
    ring_expect(REG_BIST_FAIL, 32'd0, 1'b0, "BIST_FAIL after the second run");

    // functional traffic after BIST, behind a reset that clears the scoreboards (DR-09)
    // mbist_mode changes only once the reset has passed the synchronizer
    core_reset_assert();
    tick(8);
    mbist_mode = 1'b0;
    tick(8);
    core_reset_release();
    wait_ports_open();
    ring_expect(REG_BIST_DONE, 32'd0, 1'b0, "BIST_DONE after reset");
    ring_write_expect(REG_CONTROL, 32'h41, 1'b0, "CONTROL with BIST start outside BIST mode");
    tick(100);
    ring_expect(REG_BIST_DONE, 32'd0, 1'b0, "BIST_DONE after a start outside BIST mode");
    start_traffic();
    wait_quiet("traffic after BIST");
    check_registers("traffic after BIST");
  endtask

  function automatic void set_fault(int macro);
    string names [4];
    names = '{"u_colour0", "u_colour1", "u_score0", "u_score1"};
    if (macro == 16) begin
      tdu_macro_fault_pkg::fault_path_a = "u_desc_mem";
      tdu_macro_fault_pkg::fault_path_b = "";
    end else begin
      tdu_macro_fault_pkg::fault_path_a = $sformatf("u_slice%0d", macro / 4);
      tdu_macro_fault_pkg::fault_path_b = names[macro % 4];
    end
    tdu_macro_fault_pkg::fault_word = (3 * macro + 5) % 64;
    tdu_macro_fault_pkg::fault_bit = (7 * macro + 3) % 64;
    tdu_macro_fault_pkg::fault_enable = 1'b1;
  endfunction

  task automatic test_bist_fault();
    int macro;
    int second;
    macro = 11;
    void'($value$plusargs("fault_macro=%d", macro));
    second = (macro == 16) ? 5 : 16;
    wait_core_ready_on_ring(200);
    set_fault(macro);
    run_bist(17'd1 << macro, $sformatf("fault in macro %0d", macro));
    tdu_macro_fault_pkg::fault_enable = 1'b0;
    run_bist(17'd0, "fault removed");
    set_fault(second);
    run_bist(17'd1 << second, $sformatf("fault in macro %0d", second));

    // one faulty bit in every macro at once, which each collar must report on its own
    tdu_macro_fault_pkg::fault_path_a = "u_macro";
    tdu_macro_fault_pkg::fault_path_b = "";
    tdu_macro_fault_pkg::fault_word = 37;
    tdu_macro_fault_pkg::fault_bit = 45;
    run_bist(17'h1_FFFF, "fault in every macro");
    tdu_macro_fault_pkg::fault_enable = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // random traffic with back-pressure on every port
  // ------------------------------------------------------------------

  task automatic random_tile(input bit dense);
    int subpasses;
    subpasses = 2 + rng.below(3);
    for (int s = 0; s < subpasses; s++) begin
      int counts [7];
      counts = dense ? '{1, 1, 2, 2, 3, 4, 5} : '{0, 0, 0, 1, 1, 2, 3};
      for (int b = 0; b < 16; b++) begin
        int k;
        k = counts[rng.below(7)];
        for (int j = 0; j < k; j++) begin
          tdu_tb_program prog;
          int passes;
          int offset;
          passes = 1 + rng.below(2);
          offset = rng.below(4);
          prog = build_walk(rng, b, j, k, passes, 40, 30, offset, 20);
          disp_load(s, b, rng.below(4), new_program(prog));
        end
      end
      disp_close(s);
      for (int i = dense ? 64 + rng.below(64) : 16 + rng.below(48); i > 0; i--) begin
        void'(raster_write_random(-1, -1, 70, s));
      end
      void'(raster_end(s));
    end
  endtask

  bit ring_poll_stop;

  task automatic ring_poll();
    logic [31:0] data;
    bit err;
    logic [7:0] addresses [5];
    addresses = '{REG_NODE_STATUS, REG_CYCLES, REG_RASTER_COUNT, REG_COMPUTE_COUNT, REG_CONTROL};
    for (int i = 0; !ring_poll_stop; i++) begin
      ring_read(addresses[i % 5], data, err);
      if (err) begin
        fail($sformatf("ring read of %h failed during traffic", addresses[i % 5]));
      end
      repeat (3) @(negedge ring_clk);
    end
  endtask

  task automatic test_random();
    int tiles;
    tiles = 3;
    void'($value$plusargs("tiles=%d", tiles));
    rast_rsp_stall = 20;
    link_rsp_stall = 25;
    evt_stall = 10;
    ring_out_stall = 20;
    input_gap = 15;
    if ($test$plusargs("stress")) begin
      rast_rsp_stall = 50;
      link_rsp_stall = 50;
      evt_stall = 30;
      ring_out_stall = 50;
      input_gap = 40;
    end
    order_check = 1'b0;
    ring_poll_stop = 1'b0;
    fork
      ring_poll();
    join_none
    for (int t = 0; t < tiles; t++) begin
      random_tile($test$plusargs("dense"));
      void'(raster_tile());
      disp_tile();
    end
    wait_quiet("random traffic");
    ring_poll_stop = 1'b1;
    while (ring_own_busy) begin
      @(negedge ring_clk);
    end
    rast_rsp_stall = 0;
    link_rsp_stall = 0;
    evt_stall = 0;
    ring_out_stall = 0;
    input_gap = 0;
    check_registers("random traffic");
  endtask

  // ------------------------------------------------------------------
  // sustained workload
  // ------------------------------------------------------------------

  task automatic test_workload();
    int passes;
    int program_ids [12];
    longint window_start;
    longint window_end;
    longint counted;
    longint figure;
    tdu_tb_program prog;

    passes = 64;
    void'($value$plusargs("passes=%d", passes));
    order_check = 1'b0;
    workload_counting = 1'b1;
    workload_first_request = -1;

    // twelve long bin walks, three per link, each link turning through the slices
    for (int b = 0; b < 12; b++) begin
      prog = build_walk(rng, b, 0, 1, passes, 50, 0, (b % 4 + b / 4) % 4, 0);
      program_ids[b] = new_program(prog);
      disp_load(0, b, b % 4, program_ids[b]);
    end
    disp_close(0);
    disp_close(1);
    for (int i = 0; i < 48; i++) begin
      void'(raster_write(bin_quad(i / 4, i % 4, 0), 1'b0, 4'hF, 0, rng.data256()));
    end
    void'(raster_end(0));

    // raster stream of the next subpass into the four bins without workgroups
    for (int r = 0; r < 8; r++) begin
      for (int n = 0; n < 128; n++) begin
        int rest;
        rest = n / 4;
        void'(raster_write(bin_quad(12 + rest % 4, n % 4, (rest / 4) % 4), 1'(rest / 16), 4'hF, 1, rng.data256()));
      end
    end

    for (int b = 0; b < 12; b++) begin
      wait_program(program_ids[b], "sustained workload");
    end
    for (int t = 0; t < 1000; t++) begin
      if (link_queue[0].size() + link_queue[1].size() + link_queue[2].size() + link_queue[3].size() == 0 &&
          link_current[0] == null && link_current[1] == null && link_current[2] == null && link_current[3] == null) begin
        break;
      end
      tick(1);
    end
    workload_counting = 1'b0;

    window_start = workload_first_request + 500;
    window_end = workload_last_request;
    counted = 0;
    foreach (responses_at[c]) begin
      if (c >= window_start && c <= window_end) begin
        counted += responses_at[c];
      end
    end
    if (window_end - window_start < 1000) begin
      fail($sformatf("workload window of %0d cycles is too short to measure", window_end - window_start));
      figure = 0;
    end else begin
      figure = counted * 1000 / (window_end - window_start);
    end
    $display("workload window: cycles %0d to %0d (%0d cycles), %0d raster writes and compute accesses answered",
             window_start, window_end, window_end - window_start, counted);
    if ($test$plusargs("profile")) begin
      for (longint c = workload_first_request; c < window_end + 20; c += 250) begin
        int n;
        n = 0;
        for (longint k = c; k < c + 250; k++) begin
          if (responses_at.exists(k)) begin
            n += responses_at[k];
          end
        end
        $display("  cycles %0d to %0d: %0d answered", c, c + 249, n);
      end
    end
    $display("FIGURE quads_per_kcycle %0d", figure);

    // read back the raster stream in the next subpass
    void'(raster_end(1));
    for (int b = 12; b < 16; b++) begin
      disp_load(2, b, b % 4, new_program(read_release_program(b, -1)));
    end
    disp_close(2);
    void'(raster_end(2));
    wait_quiet("sustained workload");
    $display("FIGURE cycles %0d", workload_last_response - workload_first_request);
    check_registers("sustained workload");
  endtask

  // ------------------------------------------------------------------
  // run
  // ------------------------------------------------------------------

  initial begin
    test_name = "random";
    seed = 1;
    node_id = 9;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("node=%d", node_id));

    // the reset run sweeps ring accesses across about two hundred core resets
    max_cycles = (test_name == "reset") ? 100000 : 40000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    $display("test %s, seed %0d, ring node %0d, clock period %0.3f ns", test_name, seed, node_id, period_ns);

    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    model = new();
    rng = new(longint'(seed));
    bp_rng = new(longint'(seed) + 64'd7919);
    rast_rsp_stall = 0;
    link_rsp_stall = 0;
    evt_stall = 0;
    ring_out_stall = 0;
    input_gap = 0;
    evt_hold = 1'b0;
    order_check = 1'b0;
    core_in_reset = 1'b1;
    core_fall_cycle = 0;
    core_rise_cycle = 0;
    ring_in_reset = 1'b1;
    ring_fall_cycle = 0;
    next_program_id = 0;
    rast_current = null;
    raster_tile_open = 1'b0;
    links_closed_run = 0;
    turnover_clear_seen = 1'b0;
    rast_next_id = 0;
    rast_next_tag = 0;
    link_next_id = 0;
    disp_current_valid = 1'b0;
    disp_current = '0;
    skipped_events = 0;
    tile_events = 0;
    done_events = 0;
    lost_events = 0;
    max_raster_latency = 0;
    max_read_latency = 0;
    max_ack_latency = 0;
    measured_raster = 0;
    measured_compute = 0;
    max_aged_latency = 0;
    min_stream_latency = -1;
    max_stream_latency = 0;
    workload_counting = 1'b0;
    workload_first_request = -1;
    workload_last_request = 0;
    workload_last_response = 0;
    rast_rsp_hold = 1'b0;
    evt_hold_check = 1'b0;
    ring_current_valid = 1'b0;
    ring_current = '0;
    ring_own_busy = 1'b0;
    ring_dropped = 1'b0;
    ring_sent = 0;
    ring_take_cycle = 0;
    ring_out_hold = 1'b0;
    ring_poll_stop = 1'b0;
    for (int g = 0; g < 64; g++) begin
      gate_open[g] = 1'b0;
    end
    for (int t = 0; t < 256; t++) begin
      rast_pending[t] = null;
      rast_tag_busy[t] = 1'b0;
    end
    for (int l = 0; l < 4; l++) begin
      link_current[l] = null;
      link_next_tag[l] = 0;
      active_rr[l] = 0;
      launches[l] = 0;
      live_on_link[l] = 0;
      max_live_on_link[l] = 0;
      lrsp_hold[l] = 1'b0;
      for (int t = 0; t < 256; t++) begin
        link_pending[l][t] = null;
        link_tag_busy[l][t] = 1'b0;
      end
    end

    // pins
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    mbist_mode = (test_name == "bist" || test_name == "bist_fault");
    ring_in_node_id = 4'(node_id);
    rast_req_valid = 1'b0;
    rast_req_kind = '0;
    rast_req_quad = '0;
    rast_req_att = 1'b0;
    rast_req_mask = '0;
    rast_req_subpass = '0;
    rast_req_tag = '0;
    rast_req_data = '0;
    rast_rsp_ready = 1'b1;
    for (int l = 0; l < 4; l++) begin
      lreq_valid[l] = 1'b0;
      lreq_kind[l] = '0;
      lreq_quad[l] = '0;
      lreq_att[l] = 1'b0;
      lreq_mask[l] = '0;
      lreq_subpass[l] = '0;
      lreq_release[l] = 1'b0;
      lreq_tag[l] = '0;
      lreq_wg[l] = '0;
      lreq_data[l] = '0;
      lrsp_ready[l] = 1'b1;
    end
    disp_cmd_valid = 1'b0;
    disp_cmd_kind = '0;
    disp_cmd_data = '0;
    disp_evt_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_rsp = 1'b0;
    ring_in_write = 1'b0;
    ring_in_err = 1'b0;
    ring_in_node = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    ring_out_ready = 1'b1;

    // both resets released at times unrelated to either clock
    #81.3;
    ring_rst_n = 1'b1;
    #19.9;
    rst_n = 1'b1;
    if (!mbist_mode) begin
      wait_ports_open();
    end

    case (test_name)
      "latency": test_latency();
      "order_bins": test_order();
      "limits": test_limits();
      "tile_turnover": begin
        test_tile();
        test_close_ahead();
      end
      "reset": begin
        test_reset();
        test_ring_reset_read();
        test_ring_reset_write();
        test_ring_write_in_reset();
      end
      "tile_close_ahead": test_close_ahead();
      "ring_reset_read": test_ring_reset_read();
      "ring_reset_write": test_ring_reset_write();
      "ring_write_in_reset": test_ring_write_in_reset();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "random": test_random();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
