// Behavioural models of the two kit cells that the RTL instantiates, for Icarus.
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      RESETN,
  input      SETN,
  input      CLK
);

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN)
      QN <= 1'b1;
    else if (!SETN)
      QN <= 1'b0;
    else
      QN <= ~D;

endmodule
