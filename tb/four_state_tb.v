// Four-state check that no control output of the block is unknown after reset.
`timescale 1ns/1ps
module four_state_tb;

  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #5.03 cfg_clk = ~cfg_clk;

  wire         job_ready;
  wire         cpl_valid;
  wire [127:0] cpl_data;
  wire         m_axi_arvalid;
  wire [47:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire         m_axi_rready;
  wire         m_axi_awvalid;
  wire [47:0]  m_axi_awaddr;
  wire [7:0]   m_axi_awlen;
  wire         m_axi_wvalid;
  wire [255:0] m_axi_wdata;
  wire [31:0]  m_axi_wstrb;
  wire         m_axi_wlast;
  wire         m_axi_bready;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [8:0]   scan_out;

  cygnus_ser dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .job_valid     (1'b0),
    .job_ready     (job_ready),
    .job_data      (128'd0),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (1'b0),
    .cpl_data      (cpl_data),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (256'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (1'b0),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (1'b0),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bresp   (2'd0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  wire [10:0] control = {job_ready, cpl_valid, m_axi_arvalid, m_axi_rready, m_axi_awvalid,
                         m_axi_wvalid, m_axi_wlast, m_axi_bready, reg_ack, scan_out[0], scan_out[8]};

  integer cycle;
  integer unknown;

  initial begin
    // Minimum lengths: 16 cycles of each clock.
    repeat (16) @(posedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    unknown = 0;
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (^control === 1'bx) begin
        if (unknown == 0)
          $display("four-state: control outputs %b unknown %0d cycles after reset", control, cycle);
        unknown = unknown + 1;
      end
    end

    if (unknown == 0)
      $display("four-state: PASS, 11 control outputs known in each of 200 cycles after reset");
    else
      $display("four-state: FAIL, %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
