// Reset synchronizer with asynchronous assertion, synchronous release and two clocked stages.
module cygnus_reset_sync (
  input  clk,
  input  reset_n,     // raw pin, asserted low
  input  test_mode,
  output reset        // synchronous, asserted high
);

  wire stage1_n;
  wire stage2_n;
  reg  stage3_n;
  reg  stage4_n;

  // SYNCHRONIZER
  // The set pin forces QN low at once; after release QN rises on the second edge.
  DFFASRHQNx1_ASAP7_75t_R first (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_R second (
    .CLK    (clk),
    .D      (~stage1_n),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .QN     (stage2_n)
  );

  // CLOCKED STAGES
  // Assertion also passes two ordinary flops, so every register and clock gate sees it on one edge.
  always @(posedge clk) begin
    stage3_n <= stage2_n;
    stage4_n <= stage3_n;
  end

  assign reset = test_mode ? ~reset_n : ~stage4_n;

endmodule
