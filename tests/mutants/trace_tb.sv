`timescale 1ns/1ps

// The testbench with a hash of every output of the design, sampled at both edges of gclk and fclk, printed
// every 512 gclk cycles as 'TRACE g CYCLES HASH' and at the end of the run as 'TRACE end CYCLES HASH'. Two
// designs whose traces agree on a run gave the same outputs at every sample of it. Used by
// tests/mutants/trace.sh.
module trace_tb;

  bergamot_psw_tb tb ();

  longint unsigned hash = 64'hCBF2_9CE4_8422_2325;
  longint samples = 0;

  function automatic void mix(logic [511:0] value);
    for (int word = 0; word < 8; word++)
      hash = (hash ^ value[64*word +: 64]) * 64'h0000_0100_0000_01B3;
  endfunction

  function automatic logic [511:0] outputs();
    return 512'({tb.bin_ready, tb.cp_flush_req, tb.cp_status, tb.axi_awvalid, tb.axi_awaddr, tb.axi_awlen,
                 tb.axi_awsize, tb.axi_awburst, tb.axi_awcache, tb.axi_awprot, tb.axi_wvalid, tb.axi_wdata,
                 tb.axi_wstrb, tb.axi_wlast, tb.axi_bready, tb.scan_out});
  endfunction

  always @(negedge tb.gclk) begin
    mix(outputs());
    samples++;
    if (samples % 512 == 0)
      $display("TRACE g %0d %016h", samples, hash);
  end
  final $display("TRACE end %0d %016h", samples, hash);

  always @(posedge tb.gclk) mix(outputs());
  always @(negedge tb.fclk) mix(outputs());
  always @(posedge tb.fclk) mix(outputs());

endmodule
