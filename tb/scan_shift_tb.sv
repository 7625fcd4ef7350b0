// Scan shift of a stitched netlist: a random pattern through every chain at 100 MHz
`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chain_pkg::*;

  localparam real PERIOD_NS = 10.0;
  // bits compared on each chain once it is full
  localparam int MARGIN = 64;
  localparam int CYCLES = LONGEST + MARGIN;

  logic [CLOCKS-1:0] clocks;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_design u_design (
    .clocks   (clocks),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  bit history [CHAINS][CYCLES];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];

  // One clock shifts at a time, so a chain that takes a flop of another
  // clock loses its pattern there.
  task automatic shift(input int clock);
    bit expected;
    bit value;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CLOCK[chain] != clock) begin
          continue;
        end
        if (cycle >= LENGTH[chain]) begin
          expected = history[chain][cycle - LENGTH[chain]] ^ INVERTS[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
          end
          if (first_wrong[chain] < 0 && scan_out[chain] !== expected) begin
            first_wrong[chain] = cycle - LENGTH[chain];
          end
        end
        value = 1'($urandom);
        history[chain][cycle] = value;
        scan_in[chain] = value;
      end
      #(PERIOD_NS / 2);
      clocks[clock] = 1'b1;
      #(PERIOD_NS / 2);
      clocks[clock] = 1'b0;
    end
  endtask

  initial begin
    int failed;
    int used;
    clocks = '0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_wrong[chain] = -1;
    end
    #(PERIOD_NS / 2);

    for (int clock = 0; clock < CLOCKS; clock++) begin
      used = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        used += int'(CLOCK[chain] == clock);
      end
      if (used > 0) begin
        $display("shifting %0d chains on %s for %0d cycles", used, CLOCK_NAME[clock], CYCLES);
        shift(clock);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %3d: %3d flops, %s, %s, %0d bits compared, %0d wrong, %0d unknown%s",
               chain, LENGTH[chain], INVERTS[chain] ? "inverting" : "not inverting",
               CLOCK_NAME[CLOCK[chain]], compared[chain], wrong[chain], unknown[chain],
               first_wrong[chain] >= 0 ? $sformatf(", first at bit %0d", first_wrong[chain]) : "");
      if (compared[chain] < MARGIN || wrong[chain] > 0 || unknown[chain] > 0) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $error("%0d of %0d chains do not shift", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
