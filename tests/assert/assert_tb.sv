`timescale 1ns/1ps

// Runs the testbench bergamot_psw_tb unchanged, built with Verilator --assert so that the RTL's own
// assertions are live. With +fault=NAME it forces, from the moment the binner has had 40 beats taken, the
// internal condition that one of the RTL's assertions guards against, and the run must then stop on that
// assertion's message (tests/assert/run.sh checks it). Without +fault the run is an ordinary bench run.
//
//   fault           forced condition                                     assertion that must fire
//   ctx_buffer      bank 0's three context eviction entries all valid    context eviction buffer overflow in bank 0
//   ctx_queue       bank 0's two position queue entries both valid       position queue overflow in bank 0
//   tail_buffer     bank 0's two tail eviction entries both valid and    tail eviction buffer overflow in bank 0
//                   no write-back
//   grant_terms     the allocator's registered bump[21:2] + 1 stuck      registered grant terms out of step with
//                   at all ones                                          the bump pointer
//   lead_take       the packer's slot 0 grant sizes stuck at 3'b111      slot 0 grant differs between packer and
//                                                                        allocator
module assert_tb;

  bergamot_psw_tb tb ();

  string fault = "";

  initial begin
    void'($value$plusargs("fault=%s", fault));
    if (fault != "") begin
      wait (tb.checks_on && tb.beats_taken >= 40);
      @(negedge tb.gclk);
      $display("assert_tb: forcing fault %s at %0.3f ns", fault, $realtime);
      case (fault)
        "ctx_buffer":  force tb.dut.g_bank[0].u_context.entry_valid = 3'b111;
        "ctx_queue":   force tb.dut.g_bank[0].u_context.queue_valid = 2'b11;
        "tail_buffer": begin
          force tb.dut.g_bank[0].u_tail.entry_valid = 2'b11;
          force tb.dut.g_bank[0].u_tail.writeback = 1'b0;
        end
        "grant_terms": force tb.dut.u_allocator.bump_above = 20'hF_FFFF;
        "lead_take":   force tb.dut.lead_take = 3'b111;
        default: begin
          $display("assert_tb: unknown fault %s", fault);
          $fatal(1, "unknown fault");
        end
      endcase
    end
  end

endmodule
