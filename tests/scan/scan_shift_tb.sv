`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam real HALF_PERIOD = 5.0;       // scan_clk at 100 MHz

  // CLOCKS AND PORTS
  // The functional clocks stay low and both resets stay released, because scan_mode selects
  // scan_clk at the roots and holds the reset synchronisers out of reset.
  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bergamot_psw dut (
    .gclk        (1'b0),
    .fclk        (1'b0),
    .scan_clk    (scan_clk),
    .g_rst_n     (1'b1),
    .f_rst_n     (1'b1),
    .bin_valid   (2'b00),
    .bin_rec0    (96'd0),
    .bin_rec1    (96'd0),
    .axi_awready (1'b0),
    .axi_wready  (1'b0),
    .axi_bvalid  (1'b0),
    .axi_bresp   (2'b00),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(HALF_PERIOD) scan_clk = ~scan_clk;

  // CHAIN SHAPE FROM THE NETLIST
  int length [CHAINS];
  bit invert [CHAINS];
  int margin;
  int cycles;

  // STIMULUS
  // Each chain gets 32 alternating bits, a single one at its own place among 32 zeros,
  // then its own 16-bit LFSR sequence.
  bit [MAX_CYCLES-1:0] stream [CHAINS];

  task automatic build_streams();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ (16'h1F35 * (chain + 1));
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < 32) begin
          stream[chain][cycle] = cycle[0];
        end else if (cycle < 64) begin
          stream[chain][cycle] = (cycle == 40 + chain);
        end else begin
          stream[chain][cycle] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // CHECKS
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_bad [CHAINS];

  task automatic check_outputs(input int shifts);
    logic expected;
    logic seen;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0 && shifts >= length[chain]) begin
        expected = stream[chain][shifts - length[chain]] ^ invert[chain];
        seen = scan_out[chain];
        checked[chain]++;
        if ($isunknown(seen)) begin
          unknowns[chain]++;
        end else if (seen !== expected) begin
          mismatches[chain]++;
        end
        if (seen !== expected && first_bad[chain] < 0) begin
          first_bad[chain] = shifts;
          $display("ERROR chain %0d: scan_out %b, expected %b after %0d shifts", chain, seen, expected, shifts);
        end
      end
    end
  endtask

  initial begin
    int longest;
    int failed;

    if (!$value$plusargs("margin=%d", margin)) margin = 256;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) value = 0;
      length[chain] = value;
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, value)) value = 0;
      invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_bad[chain] = -1;
    end
    cycles = longest + margin;
    if (cycles > MAX_CYCLES) begin
      $display("ERROR %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    build_streams();

    // SHIFT
    // scan_in changes and scan_out is sampled on the falling edge, half a period from
    // the capturing edge.
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][0];
    for (int shifts = 1; shifts <= cycles; shifts++) begin
      @(negedge scan_clk);
      check_outputs(shifts);
      if (shifts < cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][shifts];
      end
    end

    // RESULTS
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        failed++;
        $display("chain %0d FAIL: missing", chain);
      end else if (mismatches[chain] || unknowns[chain] || checked[chain] == 0) begin
        failed++;
        $display("chain %0d FAIL: %0d flops, %0d bits checked, %0d wrong, %0d unknown, first after %0d shifts",
                 chain, length[chain], checked[chain], mismatches[chain], unknowns[chain], first_bad[chain]);
      end else begin
        $display("chain %0d PASS: %0d flops, %0s, %0d bits checked", chain, length[chain],
                 invert[chain] ? "inverting" : "not inverting", checked[chain]);
      end
    end
    $display("shift done: %0d cycles of scan_clk, %0d chains failed", cycles, failed);
    $finish;
  end

endmodule
