// Four-state reset check: no control output of tdu_top is unknown once each reset has acted
`timescale 1ns/1ps

module reset_x_tb;
  import tdu_pkg::*;

  // Core reset acts at the fourth clk edge with rst_n low (two synchronizer
  // stages, the distribution register, then the registers themselves). The
  // ring node has no distribution register, so it acts at the third ring_clk edge.
  localparam int CORE_RESET_EDGES = 4;
  localparam int RING_RESET_EDGES = 3;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 200;

  // ports, by name for the implicit connection
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic scan_en;
  logic scan_mode;
  logic mbist_mode;
  logic [SCAN_W-1:0] scan_in;
  logic [SCAN_W-1:0] scan_out;

  logic rast_req_valid;
  logic rast_req_ready;
  logic [1:0] rast_req_kind;
  logic [7:0] rast_req_quad;
  logic rast_req_att;
  logic [3:0] rast_req_mask;
  logic [5:0] rast_req_subpass;
  logic [7:0] rast_req_tag;
  logic [255:0] rast_req_data;
  logic rast_rsp_valid;
  logic rast_rsp_ready;
  logic [7:0] rast_rsp_tag;
  logic rast_rsp_parked;
  logic rast_rsp_err;

  logic link0_req_valid, link1_req_valid, link2_req_valid, link3_req_valid;
  logic link0_req_ready, link1_req_ready, link2_req_ready, link3_req_ready;
  logic [1:0] link0_req_kind, link1_req_kind, link2_req_kind, link3_req_kind;
  logic [7:0] link0_req_quad, link1_req_quad, link2_req_quad, link3_req_quad;
  logic link0_req_att, link1_req_att, link2_req_att, link3_req_att;
  logic [3:0] link0_req_mask, link1_req_mask, link2_req_mask, link3_req_mask;
  logic [5:0] link0_req_subpass, link1_req_subpass, link2_req_subpass, link3_req_subpass;
  logic link0_req_release, link1_req_release, link2_req_release, link3_req_release;
  logic [7:0] link0_req_tag, link1_req_tag, link2_req_tag, link3_req_tag;
  logic [6:0] link0_req_wg, link1_req_wg, link2_req_wg, link3_req_wg;
  logic [255:0] link0_req_data, link1_req_data, link2_req_data, link3_req_data;
  logic link0_rsp_valid, link1_rsp_valid, link2_rsp_valid, link3_rsp_valid;
  logic link0_rsp_ready, link1_rsp_ready, link2_rsp_ready, link3_rsp_ready;
  logic [1:0] link0_rsp_kind, link1_rsp_kind, link2_rsp_kind, link3_rsp_kind;
  logic [7:0] link0_rsp_tag, link1_rsp_tag, link2_rsp_tag, link3_rsp_tag;
  logic [3:0] link0_rsp_flags, link1_rsp_flags, link2_rsp_flags, link3_rsp_flags;
  logic link0_rsp_err, link1_rsp_err, link2_rsp_err, link3_rsp_err;
  logic [255:0] link0_rsp_data, link1_rsp_data, link2_rsp_data, link3_rsp_data;

  logic disp_cmd_valid;
  logic disp_cmd_ready;
  logic [1:0] disp_cmd_kind;
  logic [63:0] disp_cmd_data;
  logic disp_evt_valid;
  logic disp_evt_ready;
  logic [1:0] disp_evt_kind;
  logic [5:0] disp_evt_subpass;
  logic [6:0] disp_evt_wg;

  logic [3:0] ring_in_node_id;
  logic ring_in_valid;
  logic ring_in_ready;
  logic ring_in_rsp;
  logic ring_in_write;
  logic ring_in_err;
  logic [3:0] ring_in_node;
  logic [7:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready;
  logic ring_out_rsp;
  logic ring_out_write;
  logic ring_out_err;
  logic [3:0] ring_out_node;
  logic [7:0] ring_out_addr;
  logic [31:0] ring_out_data;

  tdu_top dut (.*);

  // clocks, asynchronous to each other
  initial begin
    clk = 1'b0;
    forever #0.625 clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever #5.0 ring_clk = !ring_clk;
  end

  // idle inputs
  initial begin
    scan_en = 1'b0;
    scan_mode = 1'b0;
    mbist_mode = 1'b0;
    scan_in = '0;
    rast_req_valid = 1'b0;
    rast_req_kind = '0;
    rast_req_quad = '0;
    rast_req_att = 1'b0;
    rast_req_mask = '0;
    rast_req_subpass = '0;
    rast_req_tag = '0;
    rast_req_data = '0;
    rast_rsp_ready = 1'b1;
    {link0_req_valid, link1_req_valid, link2_req_valid, link3_req_valid} = '0;
    {link0_req_kind, link1_req_kind, link2_req_kind, link3_req_kind} = '0;
    {link0_req_quad, link1_req_quad, link2_req_quad, link3_req_quad} = '0;
    {link0_req_att, link1_req_att, link2_req_att, link3_req_att} = '0;
    {link0_req_mask, link1_req_mask, link2_req_mask, link3_req_mask} = '0;
    {link0_req_subpass, link1_req_subpass, link2_req_subpass, link3_req_subpass} = '0;
    {link0_req_release, link1_req_release, link2_req_release, link3_req_release} = '0;
    {link0_req_tag, link1_req_tag, link2_req_tag, link3_req_tag} = '0;
    {link0_req_wg, link1_req_wg, link2_req_wg, link3_req_wg} = '0;
    {link0_req_data, link1_req_data, link2_req_data, link3_req_data} = '0;
    {link0_rsp_ready, link1_rsp_ready, link2_rsp_ready, link3_rsp_ready} = '1;
    disp_cmd_valid = 1'b0;
    disp_cmd_kind = '0;
    disp_cmd_data = '0;
    disp_evt_ready = 1'b1;
    ring_in_node_id = 4'd3;
    ring_in_valid = 1'b0;
    ring_in_rsp = 1'b0;
    ring_in_write = 1'b0;
    ring_in_err = 1'b0;
    ring_in_node = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    ring_out_ready = 1'b1;
  end

  // Control outputs by domain. Response fields such as rast_rsp_tag are
  // left out: the interface leaves them undefined while valid is low, and
  // they come from data registers without a reset.
  function automatic string core_unknown();
    string names;
    names = "";
    if ($isunknown(rast_req_ready)) names = {names, " rast_req_ready"};
    if ($isunknown(rast_rsp_valid)) names = {names, " rast_rsp_valid"};
    if ($isunknown(link0_req_ready)) names = {names, " link0_req_ready"};
    if ($isunknown(link1_req_ready)) names = {names, " link1_req_ready"};
    if ($isunknown(link2_req_ready)) names = {names, " link2_req_ready"};
    if ($isunknown(link3_req_ready)) names = {names, " link3_req_ready"};
    if ($isunknown(link0_rsp_valid)) names = {names, " link0_rsp_valid"};
    if ($isunknown(link1_rsp_valid)) names = {names, " link1_rsp_valid"};
    if ($isunknown(link2_rsp_valid)) names = {names, " link2_rsp_valid"};
    if ($isunknown(link3_rsp_valid)) names = {names, " link3_rsp_valid"};
    if ($isunknown(disp_cmd_ready)) names = {names, " disp_cmd_ready"};
    if ($isunknown(disp_evt_valid)) names = {names, " disp_evt_valid"};
    return names;
  endfunction

  function automatic string ring_unknown();
    string names;
    names = "";
    if ($isunknown(ring_in_ready)) names = {names, " ring_in_ready"};
    if ($isunknown(ring_out_valid)) names = {names, " ring_out_valid"};
    return names;
  endfunction

  // Each domain is checked at every falling edge of its clock from the
  // cycle in which its reset has acted.
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  int core_edges = 0;
  int ring_edges = 0;
  int core_faults = 0;
  int ring_faults = 0;
  int ready_cycle = -1;
  int cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b0 && core_edges < CORE_RESET_EDGES) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_rst_n === 1'b0 && ring_edges < RING_RESET_EDGES) begin
      ring_edges <= ring_edges + 1;
    end
  end

  always @(negedge clk) begin
    string names;
    core_armed = core_edges == CORE_RESET_EDGES;
    if (core_armed) begin
      names = core_unknown();
      if (names != "") begin
        core_faults++;
        if (core_faults <= 5) begin
          $display("clk cycle %0d: unknown core outputs:%s", cycle, names);
        end
      end
    end
    if (ready_cycle < 0 && rst_n === 1'b1 && rast_req_ready === 1'b1 && disp_cmd_ready === 1'b1 &&
        link0_req_ready === 1'b1 && link1_req_ready === 1'b1 && link2_req_ready === 1'b1 &&
        link3_req_ready === 1'b1) begin
      ready_cycle = cycle;
    end
  end

  always @(negedge ring_clk) begin
    string names;
    ring_armed = ring_edges == RING_RESET_EDGES;
    if (ring_armed) begin
      names = ring_unknown();
      if (names != "") begin
        ring_faults++;
        if (ring_faults <= 5) begin
          $display("ring_clk cycle %0d: unknown ring outputs:%s", ring_cycle, names);
        end
      end
    end
  end

  // sequence
  int release_cycle;

  initial begin
    // Both resets are asserted from power-up, while every register is
    // unknown, and released apart from any clock edge.
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.4 rst_n = 1'b1;
    release_cycle = cycle;
    repeat (2) @(posedge ring_clk);
    #1.7 ring_rst_n = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge ring_clk);

    $display("core outputs checked from %0d clk edges into reset, ring outputs from %0d ring_clk edges",
             CORE_RESET_EDGES, RING_RESET_EDGES);
    if (ready_cycle >= 0) begin
      $display("functional ports ready %0d cycles after rst_n rose", ready_cycle - release_cycle);
    end
    if (!core_armed || !ring_armed) begin
      $error("a reset never took effect in the bench");
    end
    if (ready_cycle < 0) begin
      $error("the functional ports never became ready, so the run after reset is incomplete");
    end
    if (core_faults > 0 || ring_faults > 0) begin
      $error("unknown control outputs after reset: %0d core cycles, %0d ring cycles", core_faults, ring_faults);
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
