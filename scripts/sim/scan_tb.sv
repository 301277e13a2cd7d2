// Scan shift through every chain of a placed or routed netlist
`timescale 1ns/1ps

module scan_tb;
`ifdef LEVEL_TOP
  localparam int CHAINS = 18;
`else
  localparam int CHAINS = 2;
`endif

  // Chains up to LONGEST flops are found, each compared over at least
  // COMPARED bits
  localparam int LONGEST = 5000;
  localparam int COMPARED = 512;
  localparam int CYCLES = LONGEST + COMPARED;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int lengths [CHAINS];
  int unsigned flops;
  int failures = 0;
  int total = 0;

  // Shift clock of 100 MHz
  always #5 clk = ~clk;

  // Functional inputs are left open: in shift every flop takes SI and every
  // clock gate is open
`ifdef LEVEL_TOP
  llc_top dut (.clk(clk), .rst_n(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));
`else
  llc_slice dut (.clk(clk), .rst_n(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));
`endif

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("scan: no +flops= given");
      $finish;
    end

    // A bit driven in cycle t is taken at the next edge, so a chain of L
    // flops shows it in cycle t + L, inverted when L is odd
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      scan_in = CHAINS'($urandom);
      sent[t] = scan_in;
    end

    // Length of each chain: the one delay at which every bit seen is a bit
    // sent, all with the same inversion
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = -1;
      for (int delay = 1; delay <= LONGEST && lengths[chain] < 0; delay++) begin
        logic inversion;
        bit match;
        inversion = seen[delay][chain] ^ sent[0][chain];
        match = 1'b1;
        for (int t = delay; t < CYCLES && match; t++) begin
          if ((seen[t][chain] ^ sent[t - delay][chain]) !== inversion) begin
            match = 1'b0;
          end
        end
        if (match) begin
          lengths[chain] = delay;
          if (inversion !== 1'(delay % 2)) begin
            $display("scan: FAIL chain %0d of %0d flops inverts %0d times, odd or even wrong", chain, delay, inversion);
            failures++;
          end
        end
      end
      if (lengths[chain] < 0) begin
        $display("scan: FAIL chain %0d passes no pattern of up to %0d flops", chain, LONGEST);
        failures++;
      end else begin
        $display("scan: chain %0d has %0d flops", chain, lengths[chain]);
        total += lengths[chain];
      end
    end

    // Every flop is on a chain exactly once
    if (total != flops) begin
      $display("scan: FAIL chains hold %0d flops, the netlist has %0d", total, flops);
      failures++;
    end

`ifdef LEVEL_TOP
    // The eight slices are one netlist, so their chains must agree
    for (int chain = 2; chain < 16; chain++) begin
      if (lengths[chain] != lengths[chain % 2]) begin
        $display("scan: FAIL chain %0d has %0d flops, chain %0d of the same slice chain has %0d",
                 chain, lengths[chain], chain % 2, lengths[chain % 2]);
        failures++;
      end
    end
`endif

    if (failures == 0) begin
      $display("scan: passes, %0d chains, %0d flops, %0d shift cycles", CHAINS, total, CYCLES);
    end else begin
      $display("scan: fails, %0d faults", failures);
    end
    $finish;
  end

endmodule
