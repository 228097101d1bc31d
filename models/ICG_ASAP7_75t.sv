// Simulation models of the kit's clock gates in the sizes and flavours that the flow uses, which behave as the LVT ICGx2.
module ICGx2_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx2_ASAP7_75t_L u_gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx2_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx2_ASAP7_75t_L u_gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx3_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx2_ASAP7_75t_L u_gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx4_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx2_ASAP7_75t_L u_gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx5_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx2_ASAP7_75t_L u_gate (.CLK, .ENA, .SE, .GCLK);
endmodule
