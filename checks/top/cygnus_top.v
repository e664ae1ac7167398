// One engine with its ports brought out to the top, where the fabric's budgets are applied.
module cygnus_top (
  core_clk, core_rst_n, cfg_clk, cfg_rst_n,
  m_axi_araddr, m_axi_arlen, m_axi_arvalid, m_axi_arready,
  m_axi_rdata, m_axi_rresp, m_axi_rlast, m_axi_rvalid, m_axi_rready,
  m_axi_awaddr, m_axi_awlen, m_axi_awvalid, m_axi_awready,
  m_axi_wdata, m_axi_wstrb, m_axi_wlast, m_axi_wvalid, m_axi_wready,
  m_axi_bresp, m_axi_bvalid, m_axi_bready,
  job_valid, job_ready, job_data,
  cpl_valid, cpl_ready, cpl_data,
  reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata,
  scan_in, scan_out, scan_en, test_mode
);

  // CLOCKS AND RESETS
  input core_clk;
  input core_rst_n;
  input cfg_clk;
  input cfg_rst_n;

  // AXI READ
  output [47:0] m_axi_araddr;
  output [7:0] m_axi_arlen;
  output m_axi_arvalid;
  input m_axi_arready;
  input [255:0] m_axi_rdata;
  input [1:0] m_axi_rresp;
  input m_axi_rlast;
  input m_axi_rvalid;
  output m_axi_rready;

  // AXI WRITE
  output [47:0] m_axi_awaddr;
  output [7:0] m_axi_awlen;
  output m_axi_awvalid;
  input m_axi_awready;
  output [255:0] m_axi_wdata;
  output [31:0] m_axi_wstrb;
  output m_axi_wlast;
  output m_axi_wvalid;
  input m_axi_wready;
  input [1:0] m_axi_bresp;
  input m_axi_bvalid;
  output m_axi_bready;

  // JOB AND COMPLETION
  input job_valid;
  output job_ready;
  input [127:0] job_data;
  output cpl_valid;
  input cpl_ready;
  output [127:0] cpl_data;

  // REGISTER PORT
  input reg_req;
  input reg_we;
  input [15:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;

  // SCAN
  input [8:0] scan_in;
  output [8:0] scan_out;
  input scan_en;
  input test_mode;

  cygnus_ser engine (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_data(job_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

endmodule
