`timescale 1ns/1ps
module scan_shift_tb;

  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  reg [8:0] pattern [0:65535];
  reg [1023:0] pattern_file;
  reg [1023:0] out_file;
  integer cycles;
  integer cycle;
  integer out;

  cygnus_ser dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (1'b1),
    .job_valid     (1'b0),
    .job_ready     (),
    .job_data      (128'd0),
    .cpl_valid     (),
    .cpl_ready     (1'b0),
    .cpl_data      (),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .m_axi_rdata   (256'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_awvalid (),
    .m_axi_awready (1'b0),
    .m_axi_awaddr  (),
    .m_axi_awlen   (),
    .m_axi_wvalid  (),
    .m_axi_wready  (1'b0),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_wlast   (),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (),
    .m_axi_bresp   (2'd0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("out=%s", out_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: needs +pattern=FILE +out=FILE +cycles=N");
      $finish;
    end
    if (cycles > 65536) begin
      $display("scan_shift_tb: at most 65536 cycles");
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    out = $fopen(out_file, "w");
    // Clocks low for 10 ns first: the clock gate latches take SE = 1.
    #10;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #2;
      $fdisplay(out, "%b", scan_out);
      scan_in = pattern[cycle];
      #3;
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      cfg_clk = 1'b0;
    end
    $fclose(out);
    $finish;
  end

endmodule
