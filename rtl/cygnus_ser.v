// Cygnus-SER protocol-buffer serializer engine.
module cygnus_ser #(
  parameter LINE_COUNT = 4
) (
  input          core_clk,
  input          core_rst_n,
  input          cfg_clk,
  input          cfg_rst_n,

  // job port
  input          job_valid,
  output         job_ready,
  input  [127:0] job_data,
  output         cpl_valid,
  input          cpl_ready,
  output [127:0] cpl_data,

  // AXI read
  output         m_axi_arvalid,
  input          m_axi_arready,
  output [47:0]  m_axi_araddr,
  output [7:0]   m_axi_arlen,
  input          m_axi_rvalid,
  output         m_axi_rready,
  input  [255:0] m_axi_rdata,
  input  [1:0]   m_axi_rresp,
  input          m_axi_rlast,

  // AXI write
  output         m_axi_awvalid,
  input          m_axi_awready,
  output [47:0]  m_axi_awaddr,
  output [7:0]   m_axi_awlen,
  output         m_axi_wvalid,
  input          m_axi_wready,
  output [255:0] m_axi_wdata,
  output [31:0]  m_axi_wstrb,
  output         m_axi_wlast,
  input          m_axi_bvalid,
  output         m_axi_bready,
  input  [1:0]   m_axi_bresp,

  // register port
  input          reg_req,
  input          reg_we,
  input  [15:0]  reg_addr,
  input  [31:0]  reg_wdata,
  output         reg_ack,
  output [31:0]  reg_rdata,

  // test
  input          scan_en,
  input          test_mode,
  input  [8:0]   scan_in,
  output [8:0]   scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 9'd0;

  // RESETS
  wire core_rst;
  wire cfg_rst;

  cygnus_reset_sync core_reset_sync (
    .clk       (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_rst)
  );

  cygnus_reset_sync cfg_reset_sync (
    .clk       (cfg_clk),
    .reset_n   (cfg_rst_n),
    .test_mode (test_mode),
    .reset     (cfg_rst)
  );

  // Start broadcast
  wire        start;
  wire [8:0]  start_type;
  wire [47:0] start_root;
  wire [47:0] start_end;
  wire [22:0] start_size;
  wire        abort;

  // Table access
  wire        table_request;
  wire        table_write;
  wire        table_header;
  wire [10:0] table_index;
  wire [63:0] table_write_data;
  wire        table_done;
  wire [63:0] table_read_data;
  wire        hold;
  wire        table_pending;
  wire        tables_free;
  wire        idle;

  // Walker tokens
  wire        tok_valid;
  wire        tok_ready;
  wire [2:0]  tok_op;
  wire [47:0] tok_addr;
  wire [4:0]  tok_kind;
  wire [28:0] tok_field;
  wire [23:0] tok_length;

  // Read responses
  wire        rsp_valid;
  wire [63:0] rsp_data;
  wire        rsp_error;

  // Frame stack
  wire         push_valid;
  wire         push_ready;
  wire [101:0] push_data;
  wire         pop_valid;
  wire         pop_ready;
  wire [101:0] pop_data;
  wire         open_valid;
  wire         open_ready;
  wire [23:0]  open_mark;
  wire         close_valid;
  wire         close_ready;
  wire [23:0]  close_mark;

  // Items
  wire         item_valid;
  wire         item_ready;
  wire [2:0]   item_op;
  wire [4:0]   item_kind;
  wire [28:0]  item_field;
  wire [255:0] item_data;
  wire [5:0]   item_count;
  wire [2:0]   item_code;

  // Placements
  wire         put_valid;
  wire         put_ready;
  wire [2:0]   put_op;
  wire [255:0] put_data;
  wire [5:0]   put_count;
  wire [39:0]  put_key;
  wire [2:0]   put_key_length;
  wire [2:0]   put_code;

  // Beats and finish
  wire         beat_valid;
  wire         beat_ready;
  wire [47:5]  beat_address;
  wire [255:0] beat_data;
  wire [31:0]  beat_strobe;
  wire         finish_valid;
  wire         finish_ready;
  wire [7:0]   finish_status;
  wire [23:0]  finish_length;

  // Job end
  wire         done;
  wire [7:0]   done_status;
  wire [23:0]  done_length;

  // REGISTERS
  cygnus_regs regs (
    .cfg_clk          (cfg_clk),
    .cfg_rst          (cfg_rst),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr[15:2]),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_header     (table_header),
    .table_index      (table_index),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .hold             (hold),
    .table_pending    (table_pending),
    .tables_free      (tables_free),
    .idle             (idle)
  );

  // JOB INTERFACE
  cygnus_job job (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_data      (job_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .start         (start),
    .start_type    (start_type),
    .start_root    (start_root),
    .start_end     (start_end),
    .start_size    (start_size),
    .done          (done),
    .done_status   (done_status),
    .done_length   (done_length),
    .hold          (hold),
    .table_pending (table_pending),
    .tables_free   (tables_free),
    .idle          (idle)
  );

  // WALKER
  cygnus_walker walker (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .start            (start),
    .start_type       (start_type),
    .start_root       (start_root),
    .abort            (abort),
    .tok_valid        (tok_valid),
    .tok_ready        (tok_ready),
    .tok_op           (tok_op),
    .tok_addr         (tok_addr),
    .tok_kind         (tok_kind),
    .tok_field        (tok_field),
    .tok_length       (tok_length),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .rsp_error        (rsp_error),
    .push_valid       (push_valid),
    .push_ready       (push_ready),
    .push_data        (push_data),
    .pop_valid        (pop_valid),
    .pop_ready        (pop_ready),
    .pop_data         (pop_data),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_header     (table_header),
    .table_index      (table_index),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .busy             ()
  );

  // FRAME STACK
  cygnus_frames frames (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .start       (start),
    .push_valid  (push_valid),
    .push_ready  (push_ready),
    .push_data   (push_data),
    .pop_valid   (pop_valid),
    .pop_ready   (pop_ready),
    .pop_data    (pop_data),
    .open_valid  (open_valid),
    .open_ready  (open_ready),
    .open_mark   (open_mark),
    .close_valid (close_valid),
    .close_ready (close_ready),
    .close_mark  (close_mark)
  );

  // FETCH
  cygnus_fetch #(
    .LINE_COUNT (LINE_COUNT)
  ) fetch (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .start         (start),
    .abort         (abort),
    .tok_valid     (tok_valid),
    .tok_ready     (tok_ready),
    .tok_op        (tok_op),
    .tok_addr      (tok_addr),
    .tok_kind      (tok_kind),
    .tok_field     (tok_field),
    .tok_length    (tok_length),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .rsp_error     (rsp_error),
    .item_valid    (item_valid),
    .item_ready    (item_ready),
    .item_op       (item_op),
    .item_kind     (item_kind),
    .item_field    (item_field),
    .item_data     (item_data),
    .item_count    (item_count),
    .item_code     (item_code),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .busy          ()
  );

  // ENCODER
  cygnus_encoder encoder (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .start          (start),
    .item_valid     (item_valid),
    .item_ready     (item_ready),
    .item_op        (item_op),
    .item_kind      (item_kind),
    .item_field     (item_field),
    .item_data      (item_data),
    .item_count     (item_count),
    .item_code      (item_code),
    .put_valid      (put_valid),
    .put_ready      (put_ready),
    .put_op         (put_op),
    .put_data       (put_data),
    .put_count      (put_count),
    .put_key        (put_key),
    .put_key_length (put_key_length),
    .put_code       (put_code),
    .busy           ()
  );

  // SHIFTER
  cygnus_shifter shifter (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .start          (start),
    .start_end      (start_end),
    .start_size     (start_size),
    .abort          (abort),
    .put_valid      (put_valid),
    .put_ready      (put_ready),
    .put_op         (put_op),
    .put_data       (put_data),
    .put_count      (put_count),
    .put_key        (put_key),
    .put_key_length (put_key_length),
    .put_code       (put_code),
    .open_valid     (open_valid),
    .open_ready     (open_ready),
    .open_mark      (open_mark),
    .close_valid    (close_valid),
    .close_ready    (close_ready),
    .close_mark     (close_mark),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_address   (beat_address),
    .beat_data      (beat_data),
    .beat_strobe    (beat_strobe),
    .finish_valid   (finish_valid),
    .finish_ready   (finish_ready),
    .finish_status  (finish_status),
    .finish_length  (finish_length),
    .busy           ()
  );

  // STAGING RING
  cygnus_ring ring (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .start         (start),
    .start_end     (start_end),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_address  (beat_address),
    .beat_data     (beat_data),
    .beat_strobe   (beat_strobe),
    .finish_valid  (finish_valid),
    .finish_ready  (finish_ready),
    .finish_status (finish_status),
    .finish_length (finish_length),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bresp   (m_axi_bresp),
    .done          (done),
    .done_status   (done_status),
    .done_length   (done_length),
    .busy          ()
  );

endmodule
