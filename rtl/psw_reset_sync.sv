// Reset synchroniser with asynchronous assertion and synchronous release.
module psw_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic release_n;
  logic stage0_qn;    // high while in reset

  assign release_n = rst_pin_n | scan_mode;

  // The cell has only QN. RESETN forces QN high and SETN forces it low, so stage 0
  // uses RESETN, stage 1 uses SETN, and the chain needs no inverter.
  DFFASRHQNx1_ASAP7_75t_L u_stage0 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (release_n),
    .SETN   (1'b1),
    .QN     (stage0_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (stage0_qn),
    .RESETN (1'b1),
    .SETN   (release_n),
    .QN     (rst_async_n)
  );

  // Synchronous copy for internal resets, so its assertion is clocked as well
  always_ff @(posedge clk) begin
    rst_sync_n <= rst_async_n;
  end

endmodule
