`timescale 1ns/1ps

module cygnus_ser_tb;

  localparam int WATCHDOG_CYCLES = 2_000_000;
  localparam int JOB_CYCLES = 100_000;  // over ten times the longest job, held runs included
  localparam int REGISTER_TIMEOUT = 5_000;  // cfg_clk cycles, longer than any job
  localparam int OUTSTANDING_LIMIT = 16;
  localparam int FALL_EDGES = 3;  // outputs low from this edge after a reset pin falls
  localparam int RISE_EDGES = 4;  // until this edge after it rises
  localparam int MEET_SPAN = 4;  // job offsets each side of the first edge with job_ready low
  localparam int MEET_HOLD = 100;  // core cycles that a completion is held, over three cfg_clk cycles
  localparam int UNDER_JOB_FIRST = 12;  // core reset start after the queued job is taken, in cycles
  localparam int UNDER_JOB_LAST = 26;
  localparam int LONG_RESET_CYCLES = 200;
  localparam int RING_BYTES = 16384;
  localparam int HOLD_CYCLES = 2000;  // longer than a walk needs to fill the ring
  localparam int DEEP_CLOSE_BYTES = 256;  // close chains longer than this are the depth-128 row
  localparam int DEEP_CLOSE_CYCLES = 5704;  // at most 5672 measured from the offer to the completion, plus 32
  localparam logic [31:0] BLOCK_ID = 32'h4353_4552;

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] ID = 16'h0008;
  localparam logic [15:0] HEADER_BASE = 16'h1000;
  localparam logic [15:0] DESCRIPTOR_BASE = 16'h4000;

  localparam logic [7:0] OK = 8'd0;
  localparam logic [1:0] SLVERR = 2'b10;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  real core_period = 1.0;
  real cfg_period = 10.0;
  real cfg_offset = 3.7;
  real cfg_drift = 0.0;
  real cfg_drift_step = 0.0;
  bit clocks_configured = 1'b0;

  // PORTS
  logic job_valid = 1'b0;
  logic [127:0] job_data = '0;
  logic cpl_ready = 1'b0;
  wire job_ready;
  wire cpl_valid;
  wire [127:0] cpl_data;

  wire m_axi_arvalid;
  wire [47:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire m_axi_rready;
  wire m_axi_awvalid;
  wire [47:0] m_axi_awaddr;
  wire [7:0] m_axi_awlen;
  wire m_axi_wvalid;
  wire [255:0] m_axi_wdata;
  wire [31:0] m_axi_wstrb;
  wire m_axi_wlast;
  wire m_axi_bready;

  logic arready_q = 1'b0;
  logic rvalid_q = 1'b0;
  logic [255:0] rdata_q = '0;
  logic [1:0] rresp_q = '0;
  logic rlast_q = 1'b0;
  logic awready_q = 1'b0;
  logic wready_q = 1'b0;
  logic bvalid_q = 1'b0;
  logic [1:0] bresp_q = '0;

  // the fabric resets with core_rst_n, so its outputs drop at once
  wire m_axi_arready = arready_q & core_rst_n;
  wire m_axi_rvalid = rvalid_q & core_rst_n;
  wire m_axi_awready = awready_q & core_rst_n;
  wire m_axi_wready = wready_q & core_rst_n;
  wire m_axi_bvalid = bvalid_q & core_rst_n;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [8:0] scan_out;

  cygnus_ser dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_data      (job_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (rdata_q),
    .m_axi_rresp   (rresp_q),
    .m_axi_rlast   (rlast_q),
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
    .m_axi_bresp   (bresp_q),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string test = "";
  string phase = "start";
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
  bit stall_mode = 1'b0;
  int read_latency_low = 20;
  int read_latency_high = 20;
  longint cycle = 0;

  bit failed = 1'b0;

  function automatic void fail(string message);
    if (!failed) $display("BENCH FAIL %s (%s, cycle %0d, %0t)", message, phase, cycle, $realtime);
    failed = 1'b1;
    $fatal(1, "bench failed");
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // CASE FILES
  logic [47:0] table_words [0:8191];
  logic [303:0] memory_words [0:32767];
  logic [255:0] job_words [0:255];
  logic [343:0] expect_words [0:32767];
  logic [51:0] fault_words [0:63];

  int table_count;
  int job_count;
  int expect_count;
  int expect_first [0:255];
  int expect_lines [0:255];

  logic [255:0] memory [longint];
  bit read_fault [longint];
  bit reread_fault [longint];  // the first read of the line in a job passes
  bit write_fault [longint];
  bit line_read [longint];  // lines read by the current job

  task automatic load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    int memory_count;
    int fault_count;

    for (int i = 0; i < 8192; i++) table_words[i] = '0;
    for (int i = 0; i < 32768; i++) memory_words[i] = '0;
    for (int i = 0; i < 256; i++) job_words[i] = '0;
    for (int i = 0; i < 32768; i++) expect_words[i] = '0;
    for (int i = 0; i < 64; i++) fault_words[i] = '0;
    memory.delete();
    read_fault.delete();
    reread_fault.delete();
    write_fault.delete();
    $readmemh({folder, "tables.hex"}, table_words);
    $readmemh({folder, "memory.hex"}, memory_words);
    $readmemh({folder, "jobs.hex"}, job_words);
    $readmemh({folder, "expect.hex"}, expect_words);
    $readmemh({folder, "faults.hex"}, fault_words);

    // terminators
    table_count = -1;
    for (int i = 0; i < 8192 && table_count < 0; i++) if (&table_words[i]) table_count = i;
    memory_count = -1;
    for (int i = 0; i < 32768 && memory_count < 0; i++) if (&memory_words[i]) memory_count = i;
    job_count = -1;
    for (int i = 0; i < 256 && job_count < 0; i++) if (&job_words[i]) job_count = i;
    expect_count = -1;
    for (int i = 0; i < 32768 && expect_count < 0; i++) if (&expect_words[i]) expect_count = i;
    fault_count = -1;
    for (int i = 0; i < 64 && fault_count < 0; i++) if (&fault_words[i]) fault_count = i;
    if (table_count < 0 || memory_count < 0 || job_count < 0 || expect_count < 0 || fault_count < 0)
      fail({"case files of ", name, " missing or without terminator"});
    if (job_count == 0) fail({"case ", name, " has no job"});

    for (int i = 0; i < memory_count; i++) begin
      if (memory_words[i][260:256] != 0) fail($sformatf("memory line %0d not aligned", i));
      memory[longint'(memory_words[i][303:261])] = memory_words[i][255:0];
    end
    for (int i = 0; i < fault_count; i++) begin
      case (fault_words[i][51:48])
        4'd1: read_fault[longint'(fault_words[i][47:5])] = 1'b1;
        4'd2: write_fault[longint'(fault_words[i][47:5])] = 1'b1;
        4'd3: reread_fault[longint'(fault_words[i][47:5])] = 1'b1;
        default: fail($sformatf("fault %0d has kind %0d", i, fault_words[i][51:48]));
      endcase
    end

    // expect lines per job
    for (int k = 0; k < 256; k++) begin
      expect_first[k] = 0;
      expect_lines[k] = 0;
    end
    for (int i = expect_count - 1; i >= 0; i--) begin
      int k = int'(expect_words[i][343:336]);
      if (k >= job_count) fail($sformatf("expect line %0d names job %0d", i, k));
      expect_first[k] = i;
      expect_lines[k]++;
    end
    $display("case %s: %0d register writes, %0d memory lines, %0d jobs, %0d expect lines, %0d faults",
             name, table_count, memory_count, job_count, expect_count, fault_count);
    survey_tables();
  endtask

  function automatic logic [127:0] job_descriptor(int k);
    return job_words[k][255:128];
  endfunction

  function automatic logic [127:0] job_completion(int k);
    return job_words[k][127:0];
  endfunction

  function automatic logic [7:0] memory_byte(longint address);
    longint line = address >>> 5;
    if (!memory.exists(line)) return 8'h00;
    return memory[line][8 * (address & 31) +: 8];
  endfunction

  // CLOCK GENERATION
  initial begin
    wait (clocks_configured);
    #(core_period / 2);
    forever begin
      core_clk = ~core_clk;
      #(core_period / 2);
    end
  end

  // cfg_clk drifts within +-0.6% in some runs
  initial begin
    wait (clocks_configured);
    #(cfg_offset);
    forever begin
      real half;
      cfg_drift += cfg_drift_step;
      if (cfg_drift > 0.006 || cfg_drift < -0.006) cfg_drift_step = -cfg_drift_step;
      half = cfg_period * (1.0 + cfg_drift) / 2;
      cfg_clk = 1'b1;
      #(half);
      cfg_clk = 1'b0;
      #(half);
    end
  end

  // RESET WINDOWS
  // Each pin change is logged and placed against the clock edges one edge later, once every event
  // of its time step has run. An edge at the time of a fall is not after it, and an edge at the
  // time of a rise counts as the first after it, so a tie can only shorten the checked window.
  localparam int CORE = 0;
  localparam int CFG = 1;
  localparam int FREE = 0;
  localparam int QUIET = 1;
  localparam int FIRST = 2;  // the first cycle in which a transfer may complete

  realtime pin_time [2][$];
  bit pin_level [2][$];
  bit pin_low [2] = '{1'b1, 1'b1};
  int pin_edges [2] = '{0, 0};  // edges since the pin last changed
  bit window_owed [2] = '{1'b0, 1'b0};  // low for FALL_EDGES edges, and the window not yet over
  realtime last_edge [2] = '{-1.0, -1.0};
  realtime judged_edge [2] = '{-1.0, -1.0};  // the edge that the sampled outputs follow
  realtime quiet_from [2] = '{-1.0, -1.0};  // second edge after the last fall
  realtime quiet_until [2] = '{-1.0, -1.0};  // last edge of the window, -1 while it lasts
  int windows_ended [2] = '{0, 0};
  int first_cycle_requests [2] = '{0, 0};
  int first_cycle_raised [2] = '{0, 0};
  int first_cycle_tables = 0;
  bit job_valid_before = 1'b0;
  bit reg_req_before = 1'b0;

  always @(core_rst_n) begin
    pin_time[CORE].push_back($realtime);
    pin_level[CORE].push_back(core_rst_n);
  end

  always @(cfg_rst_n) begin
    pin_time[CFG].push_back($realtime);
    pin_level[CFG].push_back(cfg_rst_n);
  end

  // Called at each rising edge of the domain's clock. Says what the outputs sampled now, which
  // follow the edge before, must show.
  function automatic int reset_window(int domain);
    realtime previous = last_edge[domain];
    int window = FREE;
    last_edge[domain] = $realtime;
    judged_edge[domain] = previous;
    if (previous < 0.0) return FREE;

    while (pin_time[domain].size() > 0 &&
           (pin_time[domain][0] < previous || (pin_time[domain][0] == previous && pin_level[domain][0]))) begin
      pin_low[domain] = !pin_level[domain][0];
      pin_edges[domain] = 0;
      if (!pin_low[domain] && !window_owed[domain] && quiet_until[domain] < 0.0)
        quiet_until[domain] = pin_time[domain][0];
      void'(pin_time[domain].pop_front());
      void'(pin_level[domain].pop_front());
    end

    pin_edges[domain]++;
    if (pin_low[domain]) begin
      if (pin_edges[domain] == FALL_EDGES - 1) begin
        quiet_from[domain] = previous;
        quiet_until[domain] = -1.0;
      end
      if (pin_edges[domain] >= FALL_EDGES) begin
        window_owed[domain] = 1'b1;
        window = QUIET;
      end
    end else if (window_owed[domain]) begin
      if (pin_edges[domain] < RISE_EDGES) begin
        window = QUIET;
      end else begin
        window = FIRST;
        windows_ended[domain]++;
        window_owed[domain] = 1'b0;
        quiet_until[domain] = previous;
      end
    end
    return window;
  endfunction

  function automatic string window_place(int domain);
    string pin = "core_rst_n";
    string change = "rose";
    if (domain == CFG) pin = "cfg_rst_n";
    if (pin_low[domain]) change = "fell";
    return $sformatf("after edge %0d since %s %s", pin_edges[domain], pin, change);
  endfunction

  // HEADER and DESC accesses cross into the core, apart from a descriptor low-word write.
  function automatic bit crosses(logic write, logic [15:0] address);
    bit header = address >= HEADER_BASE && address < HEADER_BASE + 16'h0800;
    bit descriptor = address >= DESCRIPTOR_BASE && address < DESCRIPTOR_BASE + 16'h4000;
    return header || (descriptor && (!write || address[2]));
  endfunction

  // CORE MONITOR AND MEMORY
  typedef struct packed {
    logic [47:0] address;
    logic [7:0] length;
    logic [63:0] due;
  } burst_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] strobe;
    logic last;
  } beat_t;

  typedef struct packed {
    logic [1:0] response;
    logic [63:0] due;
  } response_t;

  burst_t read_queue [$];
  burst_t write_queue [$];
  beat_t beat_queue [$];
  response_t response_queue [$];
  int read_beat;
  int write_beat;
  bit write_error;
  int reads_outstanding;
  int writes_outstanding;

  // offered by the driver, taken at acceptance
  int offered_index = -1;
  logic [127:0] offered_completion = '0;

  bit job_active = 1'b0;
  bit completion_seen = 1'b0;
  int current_index = -1;
  longint current_end;
  longint current_size;
  longint current_start;
  bit current_ok;
  logic [127:0] current_completion;
  int accepted_count = 0;
  int completed_count = 0;
  int write_mid_bursts = 0;
  int read_mid_bursts = 0;
  int core_window;
  bit cpl_block = 1'b0;
  bit intake_closed = 1'b0;
  bit write_hold = 1'b0;  // no awready, wready or bvalid
  int write_trickle = 0;  // write side open one cycle in this many

  longint accept_cycle [0:255];
  longint completion_cycle [0:255];
  longint first_aw_cycle [0:255];
  longint first_aw_address [0:255];
  longint last_aw_cycle [0:255];

  logic previous_arvalid = 1'b0;
  logic previous_arready = 1'b0;
  logic [55:0] previous_ar = '0;
  logic previous_awvalid = 1'b0;
  logic previous_awready = 1'b0;
  logic [55:0] previous_aw = '0;
  logic previous_wvalid = 1'b0;
  logic previous_wready = 1'b0;
  logic [288:0] previous_w = '0;
  logic previous_cpl_valid = 1'b0;
  logic previous_cpl_ready = 1'b0;
  logic [127:0] previous_cpl = '0;

  function automatic void clear_fabric();
    read_queue.delete();
    write_queue.delete();
    beat_queue.delete();
    response_queue.delete();
    read_beat = 0;
    write_beat = 0;
    write_error = 1'b0;
    reads_outstanding = 0;
    writes_outstanding = 0;
    previous_arvalid = 1'b0;
    previous_awvalid = 1'b0;
    previous_wvalid = 1'b0;
    previous_cpl_valid = 1'b0;
  endfunction

  int blackout = 0;

  function automatic bit write_open();
    return !write_hold && (write_trickle == 0 || cycle % write_trickle == 0);
  endfunction

  function automatic bit chance(int percent);
    return !stall_mode || (blackout == 0 && random_range(0, 99) < percent);
  endfunction

  function automatic void check_burst(string channel, logic [47:0] address, logic [7:0] length);
    if (address[4:0] != 0) fail($sformatf("%s address %h not 32-byte aligned", channel, address));
    if (length > 7) fail($sformatf("%s length %0d above 7 at %h", channel, length, address));
    if (int'(address[7:5]) + int'(length) > 7)
      fail($sformatf("%s burst at %h length %0d crosses 256 bytes", channel, address, length));
  endfunction

  function automatic void place_beat(beat_t beat);
    burst_t burst = write_queue[0];
    longint address = longint'(burst.address) + 32 * write_beat;
    logic [255:0] line;

    if (beat.last != (write_beat == int'(burst.length)))
      fail($sformatf("wlast %0d on beat %0d of burst at %h length %0d", beat.last, write_beat,
                     burst.address, burst.length));
    if (current_ok && beat.strobe == 0) fail($sformatf("empty write beat at %h, job %0d", address, current_index));
    for (int i = 0; i < 32; i++) begin
      if (beat.strobe[i]) begin
        if (address + i < current_end - current_size || address + i >= current_end)
          fail($sformatf("job %0d writes %h outside its buffer [%h, %h)", current_index, address + i,
                         current_end - current_size, current_end));
        if (current_ok && address + i < current_start)
          fail($sformatf("job %0d writes %h below its message start %h", current_index, address + i,
                         current_start));
      end
    end

    line = memory.exists(address >>> 5) ? memory[address >>> 5] : '0;
    for (int i = 0; i < 32; i++) if (beat.strobe[i]) line[8 * i +: 8] = beat.data[8 * i +: 8];
    memory[address >>> 5] = line;
    if (write_fault.exists(address >>> 5)) write_error = 1'b1;

    write_beat++;
    if (beat.last) begin
      response_t response;
      response.response = write_error ? SLVERR : 2'b00;
      response.due = 64'(cycle + (stall_mode ? random_range(1, 30) : 4));
      response_queue.push_back(response);
      void'(write_queue.pop_front());
      write_beat = 0;
      write_error = 1'b0;
    end
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) fail("watchdog expired");

    // RESET WINDOW
    core_window = reset_window(CORE);
    if (core_window == QUIET &&
        (job_ready || cpl_valid || m_axi_arvalid || m_axi_awvalid || m_axi_wvalid || m_axi_rready || m_axi_bready))
      fail($sformatf("core outputs active %s: job_ready %b cpl_valid %b arvalid %b awvalid %b wvalid %b rready %b bready %b",
                     window_place(CORE), job_ready, cpl_valid, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready,
                     m_axi_bready));
    if (core_window == FIRST) begin
      if (job_valid) first_cycle_requests[CORE]++;
      if (job_valid && !job_valid_before) first_cycle_raised[CORE]++;
      if (reg_req && crosses(reg_we, reg_addr)) first_cycle_tables++;
    end
    job_valid_before = job_valid;

    if (!core_rst_n) begin
      job_active = 1'b0;
      clear_fabric();
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
      cpl_ready <= 1'b0;
    end else begin
      if (blackout > 0) blackout--;
      else if (stall_mode && random_range(0, 999) == 0) blackout = random_range(20, 300);

      // HANDSHAKES HELD
      if (previous_arvalid && !previous_arready && (!m_axi_arvalid || {m_axi_araddr, m_axi_arlen} != previous_ar))
        fail("AR dropped or changed before arready");
      if (previous_awvalid && !previous_awready && (!m_axi_awvalid || {m_axi_awaddr, m_axi_awlen} != previous_aw))
        fail("AW dropped or changed before awready");
      if (previous_wvalid && !previous_wready &&
          (!m_axi_wvalid || {m_axi_wdata, m_axi_wstrb, m_axi_wlast} != previous_w))
        fail("W dropped or changed before wready");
      if (previous_cpl_valid && !previous_cpl_ready && (!cpl_valid || cpl_data != previous_cpl))
        fail("completion dropped or changed before cpl_ready");

      // JOBS
      if (job_active && job_ready) fail($sformatf("job_ready high while job %0d is active", current_index));
      if (intake_closed && job_ready) fail("job_ready high while the intake is held");
      if (job_valid && job_ready) begin
        if (offered_index < 0) fail("job accepted that the bench did not offer");
        job_active = 1'b1;
        completion_seen = 1'b0;
        current_index = offered_index;
        current_completion = offered_completion;
        current_end = longint'(job_data[47:0]);
        current_size = longint'(job_data[118:96]);
        current_ok = offered_completion[79:72] == OK;
        current_start = current_end - longint'(offered_completion[71:48]);
        first_aw_cycle[current_index] = -1;
        accept_cycle[current_index] = cycle;
        line_read.delete();
        accepted_count++;
      end

      if (cpl_valid) begin
        if (!job_active) fail("completion without an active job");
        if (!completion_seen) begin
          completion_seen = 1'b1;
          if (reads_outstanding != 0 || read_queue.size() != 0)
            fail($sformatf("job %0d completes with %0d reads outstanding", current_index, reads_outstanding));
          if (writes_outstanding != 0 || beat_queue.size() != 0)
            fail($sformatf("job %0d completes with %0d writes outstanding", current_index, writes_outstanding));
        end
        if (cpl_ready) begin
          if (cpl_data !== current_completion)
            fail($sformatf("job %0d completion expected %h got %h", current_index, current_completion, cpl_data));
          job_active = 1'b0;
          completion_cycle[current_index] = cycle;
          completed_count++;
        end
      end

      if (!job_active && (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid))
        fail($sformatf("AXI request without an active job: arvalid %b awvalid %b wvalid %b",
                       m_axi_arvalid, m_axi_awvalid, m_axi_wvalid));

      // READ ADDRESS
      if (m_axi_arvalid && m_axi_arready) begin
        burst_t burst;
        check_burst("read", m_axi_araddr, m_axi_arlen);
        if (reads_outstanding >= OUTSTANDING_LIMIT) fail($sformatf("more than %0d reads outstanding", OUTSTANDING_LIMIT));
        reads_outstanding++;
        burst.address = m_axi_araddr;
        burst.length = m_axi_arlen;
        burst.due = 64'(cycle + random_range(read_latency_low, read_latency_high));
        if (read_queue.size() > 0 && read_queue[$].due > burst.due) burst.due = read_queue[$].due;
        read_queue.push_back(burst);
      end

      // READ DATA
      if (m_axi_rvalid && m_axi_rready) begin
        if (!rlast_q) read_mid_bursts++;
        read_beat++;
        if (rlast_q) begin
          void'(read_queue.pop_front());
          read_beat = 0;
          reads_outstanding--;
        end
      end
      if (!(m_axi_rvalid && !m_axi_rready)) begin
        if (read_queue.size() > 0 && 64'(cycle + 1) >= read_queue[0].due && chance(70)) begin
          longint line;
          line = (longint'(read_queue[0].address) >>> 5) + longint'(read_beat);
          rvalid_q <= 1'b1;
          rdata_q <= memory.exists(line) ? memory[line] : '0;
          rresp_q <= read_fault.exists(line) || (reread_fault.exists(line) && line_read.exists(line)) ? SLVERR : 2'b00;
          line_read[line] = 1'b1;
          rlast_q <= read_beat == int'(read_queue[0].length);
        end else begin
          rvalid_q <= 1'b0;
        end
      end

      // WRITE ADDRESS AND DATA
      if (m_axi_awvalid && m_axi_awready) begin
        burst_t burst;
        check_burst("write", m_axi_awaddr, m_axi_awlen);
        if (writes_outstanding >= OUTSTANDING_LIMIT) fail($sformatf("more than %0d writes outstanding", OUTSTANDING_LIMIT));
        writes_outstanding++;
        burst.address = m_axi_awaddr;
        burst.length = m_axi_awlen;
        burst.due = '0;
        write_queue.push_back(burst);
        if (current_index >= 0 && first_aw_cycle[current_index] < 0) begin
          first_aw_cycle[current_index] = cycle;
          first_aw_address[current_index] = longint'(m_axi_awaddr);
        end
        if (current_index >= 0) last_aw_cycle[current_index] = cycle;
      end
      if (m_axi_wvalid && m_axi_wready) begin
        beat_t beat;
        beat.data = m_axi_wdata;
        beat.strobe = m_axi_wstrb;
        beat.last = m_axi_wlast;
        if (!m_axi_wlast) write_mid_bursts++;
        beat_queue.push_back(beat);
      end
      while (beat_queue.size() > 0 && write_queue.size() > 0) place_beat(beat_queue.pop_front());

      // WRITE RESPONSE
      if (m_axi_bvalid && m_axi_bready) begin
        void'(response_queue.pop_front());
        writes_outstanding--;
      end
      if (!(m_axi_bvalid && !m_axi_bready)) begin
        if (response_queue.size() > 0 && 64'(cycle) >= response_queue[0].due && write_open() && chance(70)) begin
          bvalid_q <= 1'b1;
          bresp_q <= response_queue[0].response;
        end else begin
          bvalid_q <= 1'b0;
        end
      end

      arready_q <= chance(75);
      awready_q <= write_open() && chance(75);
      wready_q <= write_open() && chance(75);
      cpl_ready <= !cpl_block && chance(60);

      previous_arvalid = m_axi_arvalid;
      previous_arready = m_axi_arready;
      previous_ar = {m_axi_araddr, m_axi_arlen};
      previous_awvalid = m_axi_awvalid;
      previous_awready = m_axi_awready;
      previous_aw = {m_axi_awaddr, m_axi_awlen};
      previous_wvalid = m_axi_wvalid;
      previous_wready = m_axi_wready;
      previous_w = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
      previous_cpl_valid = cpl_valid;
      previous_cpl_ready = cpl_ready;
      previous_cpl = cpl_data;
    end
  end

  // CFG MONITOR
  realtime request_rise = 0.0;
  realtime acknowledge_rise = 0.0;

  int request_count = 0;
  int acknowledge_count = 0;

  always @(posedge reg_req) begin
    request_rise = $realtime;
    request_count++;
  end

  always @(posedge reg_ack) begin
    acknowledge_rise = $realtime;
    acknowledge_count++;
  end

  int cfg_cycle = 0;
  int cfg_window;
  logic previous_req = 1'b0;
  logic previous_ack = 1'b0;
  bit ack_forbidden = 1'b0;

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;

    // RESET WINDOW
    cfg_window = reset_window(CFG);
    if (cfg_window == QUIET && reg_ack) fail($sformatf("reg_ack high %s", window_place(CFG)));
    if (cfg_window == FIRST) begin
      if (reg_req) first_cycle_requests[CFG]++;
      if (reg_req && !reg_req_before) first_cycle_raised[CFG]++;
    end
    reg_req_before = reg_req;

    if (!cfg_rst_n) begin
      previous_req = 1'b0;
      previous_ack = 1'b0;
    end else begin
      if (reg_ack && !previous_ack && !reg_req && !previous_req) fail("reg_ack rose without reg_req");

      // A table access requested after the core's second edge in reset cannot have been completed
      // before the reset, so its acknowledge must wait until the core has left the window.
      if (reg_ack && !previous_ack && crosses(reg_we, reg_addr) && quiet_from[CORE] >= 0.0 &&
          request_rise > quiet_from[CORE] && (quiet_until[CORE] < 0.0 || judged_edge[CFG] <= quiet_until[CORE]))
        fail($sformatf("table access at %h requested at %.3f ns in the core reset window was acknowledged at %.3f ns, %s",
                       reg_addr, request_rise, judged_edge[CFG], window_place(CORE)));
      if (!reg_ack && previous_ack && reg_req && previous_req) fail("reg_ack fell while reg_req was high");
      if (reg_ack && ack_forbidden) fail("table access acknowledged while it must wait");
      previous_req = reg_req;
      previous_ack = reg_ack;
    end
  end

  // REGISTER MASTER
  bit register_start_now = 1'b0;
  bit register_fast = 1'b0;
  bit register_completed;
  // Inputs change on the falling edge, because Verilator lets a change that a process makes right
  // after a rising edge reach the clocked logic of that same edge. Returns early with
  // register_completed low when cfg_rst_n is seen low. The fast host samples reg_ack on the falling
  // edge as well, so a new request can be taken two edges after an acknowledge.
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] result);
    int waited = 0;
    register_completed = 1'b0;
    result = '0;
    if (register_fast ? cfg_clk : !register_start_now) @(negedge cfg_clk);
    register_start_now = 1'b0;
    if (!cfg_rst_n) return;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;

    do begin
      if (register_fast) @(negedge cfg_clk);
      else @(posedge cfg_clk);
      if (!cfg_rst_n) return;
      if (++waited > REGISTER_TIMEOUT) fail($sformatf("register access to %h not acknowledged", address));
    end while (!reg_ack);
    result = reg_rdata;
    if (!register_fast) @(negedge cfg_clk);
    if (!cfg_rst_n) return;
    reg_req = 1'b0;

    do begin
      if (register_fast) @(negedge cfg_clk);
      else @(posedge cfg_clk);
      if (!cfg_rst_n) return;
      if (++waited > REGISTER_TIMEOUT) fail($sformatf("reg_ack of %h never falls", address));
    end while (reg_ack);
    register_completed = 1'b1;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] result;
    register_access(1'b1, address, data, result);
    if (!register_completed) fail($sformatf("register write %h aborted", address));
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] result);
    register_access(1'b0, address, '0, result);
    if (!register_completed) fail($sformatf("register read %h aborted", address));
  endtask

  task automatic register_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] result;
    register_read(address, result);
    if (result !== expected) fail($sformatf("register %h expected %h got %h", address, expected, result));
  endtask

  task automatic poll_idle(input bit expected);
    logic [31:0] status;
    int polls = 0;
    do begin
      register_read(STATUS, status);
      polls++;
      if (polls > 40) fail($sformatf("STATUS.idle never reads %0d (STATUS %h)", expected, status));
    end while (status[0] != expected);
  endtask

  // SCHEMA LOAD
  logic [31:0] written [int];
  bit header_reached [int];
  bit descriptor_reached [int];

  function automatic void survey_tables();
    written.delete();
    header_reached.delete();
    descriptor_reached.delete();
    for (int i = 0; i < table_count; i++) written[int'(table_words[i][47:34]) << 2] = table_words[i][31:0];

    for (int k = 0; k < job_count; k++) header_reached[int'(job_descriptor(k)[127:119])] = 1'b1;
    for (int type_index = 0; type_index < 512; type_index++) begin
      int address = int'(HEADER_BASE) + 4 * type_index;
      if (written.exists(address) && written[address][31]) begin
        int first = int'(written[address][10:0]);
        int count = int'(written[address][22:11]);
        for (int i = first; i < first + count && i < 2048; i++) begin
          int low = int'(DESCRIPTOR_BASE) + 8 * i;
          logic [63:0] descriptor = {written.exists(low + 4) ? written[low + 4] : 32'h0,
                                     written.exists(low) ? written[low] : 32'h0};
          descriptor_reached[i] = 1'b1;
          if (descriptor[63] && descriptor[33:29] == 5'd11) header_reached[int'(descriptor[60:52])] = 1'b1;
        end
      end
    end
  endfunction

  // The tables keep no reset value, so every entry that a job of the case can reach is written,
  // with zero where the case leaves it out.
  task automatic load_tables();
    phase = "table clear";
    foreach (header_reached[type_index]) begin
      int address = int'(HEADER_BASE) + 4 * type_index;
      if (!written.exists(address)) register_write(16'(address), '0);
    end
    foreach (descriptor_reached[i]) begin
      int low = int'(DESCRIPTOR_BASE) + 8 * i;
      if (!written.exists(low) && !written.exists(low + 4)) begin
        register_write(16'(low), '0);
        register_write(16'(low + 4), '0);
      end
    end

    phase = "table load";
    for (int i = 0; i < table_count; i++) register_write(table_words[i][47:32], table_words[i][31:0]);
  endtask

  // JOB DRIVER
  logic [8:0] type_override = '0;
  bit override_type = 1'b0;
  logic [7:0] status_override = '0;
  bit override_status = 1'b0;

  // Every checked byte starts inverted, so a byte that the job leaves out is seen.
  function automatic void poison(int k);
    for (int i = expect_first[k]; i < expect_first[k] + expect_lines[k]; i++) begin
      longint line = longint'(expect_words[i][335:293]);
      logic [255:0] data = memory.exists(line) ? memory[line] : '0;
      for (int b = 0; b < 32; b++)
        if (expect_words[i][b]) data[8 * b +: 8] = ~expect_words[i][32 + 8 * b +: 8];
      memory[line] = data;
    end
  endfunction

  function automatic void check_expect(int k);
    for (int i = expect_first[k]; i < expect_first[k] + expect_lines[k]; i++) begin
      longint line = longint'(expect_words[i][335:293]);
      logic [255:0] data = memory.exists(line) ? memory[line] : '0;
      for (int b = 0; b < 32; b++)
        if (expect_words[i][b] && data[8 * b +: 8] !== expect_words[i][32 + 8 * b +: 8])
          fail($sformatf("job %0d byte %h expected %h got %h", k, (line << 5) + b,
                         expect_words[i][32 + 8 * b +: 8], data[8 * b +: 8]));
    end
  endfunction

  // raises job_valid on the next falling edge, so a call right after a reset offers in its first cycle
  task automatic offer_job(int k);
    logic [127:0] descriptor = job_descriptor(k);
    logic [127:0] completion = job_completion(k);
    if (override_type) begin
      descriptor[127:119] = type_override;
      completion[88:80] = type_override;
    end
    if (override_status) completion = {39'h0, descriptor[127:119], status_override, 24'h0, descriptor[47:0]};
    else poison(k);
    @(negedge core_clk);
    offered_index = k;
    offered_completion = completion;
    job_valid = 1'b1;
    job_data = descriptor;
  endtask

  task automatic await_accept();
    do @(posedge core_clk); while (!(job_valid && job_ready && core_rst_n));
    @(negedge core_clk);
    job_valid = 1'b0;
  endtask

  task automatic await_completion(int k);
    int waited = 0;
    do begin
      @(posedge core_clk);
      if (++waited > JOB_CYCLES) fail($sformatf("job %0d not completed in %0d cycles", k, JOB_CYCLES));
    end while (!(cpl_valid && cpl_ready && core_rst_n));
    if (!override_status) check_expect(k);
  endtask

  task automatic run_job(int k);
    phase = $sformatf("job %0d", k);
    if (stall_mode) wait_core(random_range(0, 20));
    offer_job(k);
    await_accept();
    await_completion(k);
  endtask

  task automatic run_jobs(int first, int last);
    for (int k = first; k <= last && k < job_count; k++) run_job(k);
  endtask

  function automatic int smallest_job();
    int best = -1;
    for (int k = 0; k < job_count; k++)
      if (job_completion(k)[79:72] == OK && (best < 0 || job_completion(k)[71:48] < job_completion(best)[71:48]))
        best = k;
    return best < 0 ? 0 : best;
  endfunction

  function automatic int smallest_message_job();
    int best = -1;
    for (int k = 0; k < job_count; k++)
      if (job_completion(k)[79:72] == OK && job_completion(k)[71:48] != 0 &&
          (best < 0 || job_completion(k)[71:48] < job_completion(best)[71:48]))
        best = k;
    if (best < 0) fail("no job with a message");
    return best;
  endfunction

  function automatic int largest_job();
    int best = 0;
    for (int k = 0; k < job_count; k++)
      if (job_completion(k)[79:72] == OK && job_completion(k)[71:48] > job_completion(best)[71:48]) best = k;
    return best;
  endfunction

  // RESETS
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  task automatic assert_core_reset();
    #(core_period * 0.37);
    core_rst_n = 1'b0;
    job_valid = 1'b0;
  endtask

  task automatic assert_cfg_reset();
    #(cfg_period * 0.43);
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
  endtask

  task automatic reset_core(int cycles);
    assert_core_reset();
    wait_core(cycles);
    #(core_period * 0.41);
    core_rst_n = 1'b1;
  endtask

  // Both lengths count: 16 cfg_clk cycles and 16 core_clk cycles.
  task automatic reset_cfg(int cycles);
    assert_cfg_reset();
    fork
      wait_cfg(cycles);
      wait_core(cycles);
    join
    #(cfg_period * 0.29);
    cfg_rst_n = 1'b1;
  endtask

  task automatic reset_both(int cycles);
    #(core_period * 0.37);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    job_valid = 1'b0;
    reg_req = 1'b0;
    fork
      wait_cfg(cycles);
      wait_core(cycles);
    join
    #(core_period * 0.41);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic power_on();
    phase = "power-on reset";
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cfg(20);
    wait_core(20);
    #(core_period * 0.41);
    core_rst_n = 1'b1;
    #(cfg_period * 0.23);
    cfg_rst_n = 1'b1;
    wait_cfg(4);
  endtask

  // waits for a burst in mid-flight, or for the completion of a short job
  task automatic await_mid_burst(bit write);
    int start_count = write ? write_mid_bursts : read_mid_bursts;
    int done_count = completed_count;
    do @(posedge core_clk);
    while ((write ? write_mid_bursts : read_mid_bursts) == start_count && completed_count == done_count);
  endtask

  // A job that completed before its reset is checked, and either way it is run again.
  task automatic check_if_completed(int k, int done_count);
    if (completed_count != done_count) check_expect(k);
  endtask

  // Core reset in mid-traffic of job k, then the job again.
  task automatic core_reset_during(int k, bit write, int cycles, bit retry_at_once);
    int done_count;
    phase = $sformatf("core reset in %s bursts of job %0d", write ? "write" : "read", k);
    offer_job(k);
    await_accept();
    done_count = completed_count;
    await_mid_burst(write);
    reset_core(cycles);
    check_if_completed(k, done_count);
    if (!retry_at_once) wait_core(random_range(4, 40));
    offer_job(k);
    phase = $sformatf("job %0d after a core reset", k);
    await_accept();
    await_completion(k);
  endtask

  function automatic int unused_type(int skip);
    for (int type_index = 511; type_index >= 0; type_index--) begin
      if (!written.exists(int'(HEADER_BASE) + 4 * type_index) && !header_reached.exists(type_index)) begin
        if (skip == 0) return type_index;
        skip--;
      end
    end
    fail("no unused message type");
    return 0;
  endfunction

  function automatic int unused_type_below(int skip);
    for (int type_index = 0; type_index < 512; type_index++) begin
      if (!written.exists(int'(HEADER_BASE) + 4 * type_index) && !header_reached.exists(type_index)) begin
        if (skip == 0) return type_index;
        skip--;
      end
    end
    fail("no unused message type");
    return 0;
  endfunction

  function automatic bit free_span(int first, int count);
    for (int i = first; i < first + count; i++)
      if (i >= 2048 || written.exists(int'(DESCRIPTOR_BASE) + 8 * i) || descriptor_reached.exists(i)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int unused_descriptor(int skip);
    for (int i = 2047; i >= 0; i--) begin
      if (!written.exists(int'(DESCRIPTOR_BASE) + 8 * i) && !descriptor_reached.exists(i)) begin
        if (skip == 0) return i;
        skip--;
      end
    end
    fail("no unused descriptor");
    return 0;
  endfunction

  function automatic logic [15:0] header_address(int type_index);
    return 16'(int'(HEADER_BASE) + 4 * type_index);
  endfunction

  function automatic logic [15:0] descriptor_address(int index);
    return 16'(int'(DESCRIPTOR_BASE) + 8 * index);
  endfunction

  // READ UNDER A QUEUED JOB
  // A table read waits behind a job whose completion is held, and a second job queues behind the
  // read. Once the read is done, the second job is taken and its walker loads descriptors into the
  // read path that table accesses share. The core reset then starts in half-cycle steps, and the
  // completion is released in every other core cycle of a cfg_clk period, so the core acknowledge meets
  // every cfg_clk phase. Reads are answered after one cycle so that the walker loads its first
  // descriptor before the cfg side takes the read data. Before the crossing change, resets from
  // 15.5 to 23.75 ns after the second job was taken returned the walker's word.
  task automatic read_under_job();
    int first = smallest_job();
    int queued = smallest_message_job();
    int spare_type = unused_type(2);
    int spare = unused_descriptor(3);
    int saved_low = read_latency_low;
    int saved_high = read_latency_high;
    int count = 0;
    string names [3] = '{"header", "descriptor low word", "descriptor high word"};
    logic [15:0] targets [3];

    targets[0] = header_address(spare_type);
    targets[1] = descriptor_address(spare);
    targets[2] = descriptor_address(spare) + 16'h4;

    read_latency_low = 1;
    read_latency_high = 1;
    for (int target = 0; target < 3; target++)
      for (int release_cycle = 0; release_cycle < 10; release_cycle += 2)
        for (int start = 4 * UNDER_JOB_FIRST; start <= 4 * UNDER_JOB_LAST; start += 2) begin
          logic [31:0] value = 32'h5a00_0000 + 32'(target << 20) + 32'(count);
          int length = start % 16 == 6 ? 200 : 16;
          phase = $sformatf("read under a job, %s, completion taken %0d cycles in, core reset %.2f ns after the job",
                            names[target], release_cycle, start * core_period / 4);
          count++;

          // fresh value for the entry
          if (target == 0) begin
            register_write(targets[0], value);
          end else begin
            register_write(targets[1], target == 1 ? value : ~value);
            register_write(targets[2], target == 2 ? value : ~value);
          end

          cpl_block = 1'b1;
          offer_job(first);
          await_accept();
          do @(posedge core_clk); while (!cpl_valid);
          fork
            begin
              logic [31:0] result;
              register_read(targets[target], result);
              if (result !== value) fail($sformatf("read under a job returned %h, expected %h", result, value));
            end
            begin
              wait_cfg(4);
              offer_job(queued);
              wait_core(release_cycle);
              @(negedge core_clk);
              cpl_block = 1'b0;
              await_accept();
              #(start * core_period / 4);
              core_rst_n = 1'b0;
              wait_core(length);
              #(core_period * 0.41);
              core_rst_n = 1'b1;
            end
          join
        end
    read_latency_low = saved_low;
    read_latency_high = saved_high;
  endtask

  // ACCESS AROUND THE CORE ACKNOWLEDGE
  // The core reset falls in steps from the request's rise until reg_ack rises. reg_ack follows the
  // core acknowledge by at least two cfg_clk cycles, so resets 0 to 20 ns after that acknowledge are
  // all covered. The fast host follows at once with accesses in which a repeated write or a stray
  // acknowledge would show.
  task automatic access_near_acknowledge();
    int scratch = unused_type(0);
    int other = unused_type(1);
    int target = unused_descriptor(1);
    int spare = unused_descriptor(2);
    int requests;
    int acknowledges;
    string names [3] = '{"header write", "header read", "descriptor write"};

    register_write(header_address(other), 32'h0000_5a5a);
    register_fast = 1'b1;
    for (int kind = 0; kind < 3; kind++)
      for (int long_reset = 0; long_reset < 2; long_reset++) begin
        realtime span;
        real step = long_reset ? core_period : 0.25 * core_period;
        int length = long_reset ? LONG_RESET_CYCLES : 16;
        logic [31:0] value = 32'h0000_4000 + 32'(kind << 12);
        logic [31:0] staged;

        // timing from a clean access
        wait_cfg(4);
        register_write(header_address(scratch), value);
        span = acknowledge_rise - request_rise;

        for (real offset = 0.0; offset <= span; offset += step) begin
          phase = $sformatf("%s with a %0d-cycle core reset %.2f ns after the request", names[kind], length, offset);
          value = 32'h0000_4000 + 32'(kind << 12) + 32'(int'(offset * 8.0) & 32'hfff) + 32'(long_reset << 24);
          staged = value ^ 32'h00ff_0000;
          wait_cfg(4);
          if (kind == 1) register_write(header_address(scratch), value);
          if (kind == 2) register_write(descriptor_address(target), staged);
          requests = request_count;
          acknowledges = acknowledge_count;

          fork
            begin
              if (kind == 0) register_write(header_address(scratch), value);
              else if (kind == 1) register_expect(header_address(scratch), value);
              else register_write(descriptor_address(target) + 4, value);

              // follow-up from the fast host
              if (kind == 0) begin
                register_write(header_address(scratch), ~value);
                register_expect(header_address(other), 32'h0000_5a5a);
                register_expect(header_address(scratch), ~value);
              end else if (kind == 1) begin
                register_expect(header_address(other), 32'h0000_5a5a);
                register_expect(header_address(scratch), value);
              end else begin
                register_write(descriptor_address(spare), ~staged);
                register_expect(descriptor_address(target), staged);
                register_expect(descriptor_address(target) + 4, value);
                register_write(descriptor_address(spare) + 4, ~value);
              end
            end
            begin
              wait (reg_req);
              #(offset);
              core_rst_n = 1'b0;
              wait_core(length);
              #(core_period * 0.41);
              core_rst_n = 1'b1;
            end
          join
          if (acknowledge_count - acknowledges != request_count - requests)
            fail($sformatf("%0d acknowledges for %0d requests", acknowledge_count - acknowledges,
                           request_count - requests));
        end
      end
    register_fast = 1'b0;
  endtask

  // ACCESSES IN THE FIRST CYCLE
  // Each request rises in the first cycle after the fourth edge that follows its domain's release.
  task automatic first_cycle_accesses();
    int k = smallest_message_job();
    int scratch = unused_type(0);

    phase = "job offered in the first cycle after a core reset";
    reset_core(16);
    wait_core(RISE_EDGES);
    offer_job(k);
    await_accept();
    await_completion(k);

    phase = "register read in the first cycle after a cfg reset";
    reset_cfg(16);
    wait_cfg(RISE_EDGES);
    register_expect(ID, BLOCK_ID);
    register_expect(CONTROL, 32'h1);
    register_write(CONTROL, 32'h0);

    phase = "table write and job in the first cycles after both resets";
    reset_both(16);
    fork
      begin
        wait_cfg(RISE_EDGES);
        register_write(header_address(scratch), 32'h0000_0c3c);
        register_write(CONTROL, 32'h0);
      end
      begin
        wait_core(RISE_EDGES);
        offer_job(k);
        await_accept();
      end
    join
    await_completion(k);
    register_expect(header_address(scratch), 32'h0000_0c3c);
  endtask

  task automatic test_resets();
    int big = largest_job();
    int scratch = unused_type(0);
    int staged = unused_descriptor(0);
    int start_edge;
    int transfer_cycles;
    int done_count;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] ignored;

    register_write(header_address(scratch), 32'h0);
    run_jobs(0, 2);

    // CORE RESET ALONE
    core_reset_during(big, 1'b1, 40, 1'b1);
    core_reset_during(big, 1'b0, 16, 1'b0);
    core_reset_during((big + 1) % job_count, 1'b1, 16, 1'b1);

    phase = "table access right after a core reset";
    offer_job(big);
    await_accept();
    done_count = completed_count;
    await_mid_burst(1'b1);
    reset_core(16);
    check_if_completed(big, done_count);
    register_start_now = 1'b1;
    register_write(header_address(scratch), 32'h0000_0a5a);
    register_expect(header_address(scratch), 32'h0000_0a5a);
    run_job(big);

    // a request still high after a core reset is done again
    for (int offset = 0; offset < 5; offset++) begin
      phase = $sformatf("core reset %0d cfg cycles into a table write", offset);
      value = 32'h0000_1200 + 32'(offset);
      fork
        register_write(header_address(scratch), value);
        begin
          wait_cfg(1 + offset);
          reset_core(16);
        end
      join
      register_expect(header_address(scratch), value);
    end

    // CROSSING RACE
    // The core reset starts once the core has raised its acknowledge and ends near the request's
    // fall, in quarter-cycle steps. A repeated access or a stray acknowledge would show in the
    // accesses that follow at once from the fast host. A job taken right after the reset holds
    // those accesses in the core, so an acknowledge that is not their own completes them early.
    begin
      int quick = smallest_job();
      int other = unused_type(1);
      int target = unused_descriptor(1);
      int spare = unused_descriptor(2);
      string names [3] = '{"header write", "header read", "descriptor write"};
      logic [31:0] staged_word;

      register_write(header_address(other), 32'h0000_5a5a);
      register_fast = 1'b1;
      for (int kind = 0; kind < 3; kind++)
        for (int lead = 1; lead <= 2; lead++) begin
          real fall = 2 * cfg_period + (lead + 0.25) * core_period;  // before reg_ack rises
          real earliest = 16.5 * core_period - fall;
          for (real offset = earliest > -5 * core_period ? earliest : -5 * core_period;
               offset <= core_period; offset += core_period / 4) begin
            realtime span;
            phase = $sformatf("crossing race, %s, core reset ends %.2f ns from the request's fall",
                              names[kind], offset);
            value = 32'h0000_3000 + 32'(int'(offset * 100.0) & 32'hfff) + 32'(kind << 12);
            staged_word = value ^ 32'h00ff_0000;

            // timing from a clean access
            wait_cfg(4);
            register_write(header_address(scratch), value);
            span = acknowledge_rise - request_rise;
            if (span < fall) fail($sformatf("table write acknowledged %.2f ns after its request", span));
            if (kind == 2) register_write(descriptor_address(target), staged_word);
            wait_cfg(4);

            fork
              begin
                if (kind == 0) register_write(header_address(scratch), value + 1);
                else if (kind == 1) register_expect(header_address(scratch), value);
                else register_write(descriptor_address(target) + 4, value);
                register_expect(header_address(other), 32'h0000_5a5a);
                if (kind == 2) begin
                  register_write(descriptor_address(spare), ~staged_word);
                  register_write(descriptor_address(spare) + 4, value);
                  register_expect(descriptor_address(target), staged_word);
                  register_expect(descriptor_address(target) + 4, value);
                end else begin
                  register_expect(header_address(scratch), kind == 0 ? value + 1 : value);
                end
              end
              begin
                wait (reg_req);
                #(span - fall);
                core_rst_n = 1'b0;
                #(fall + offset);
                core_rst_n = 1'b1;

                cpl_block = 1'b1;
                offer_job(quick);
                await_accept();
                do @(posedge core_clk); while (!cpl_valid);
                wait_core(20);
                cpl_block = 1'b0;
                await_completion(quick);
              end
            join
          end
        end
      register_fast = 1'b0;
    end

    read_under_job();
    access_near_acknowledge();

    phase = "table access in a long core reset";
    fork
      reset_core(400);
      begin
        wait_core(20);
        ack_forbidden = 1'b1;
        fork
          register_write(header_address(scratch), 32'h0000_0bbb);
          begin
            wait (core_rst_n);
            ack_forbidden = 1'b0;
          end
        join
      end
    join
    register_expect(header_address(scratch), 32'h0000_0bbb);

    phase = "STATUS in a long core reset";
    fork
      reset_core(400);
      begin
        wait_core(100);
        register_read(STATUS, value);
        if (value[1] !== 1'b0) fail($sformatf("STATUS.core_ready %b in core reset", value[1]));
      end
    join
    wait_cfg(8);
    register_read(STATUS, value);
    if (value[1] !== 1'b1) fail($sformatf("STATUS.core_ready %b after core reset", value[1]));
    register_expect(CONTROL, 32'h0);

    // CFG RESET ALONE
    phase = "cfg reset during a job";
    offer_job(big);
    await_accept();
    fork
      await_completion(big);
      begin
        wait_core(random_range(10, 60));
        fork
          register_access(1'b0, STATUS, '0, ignored);
          begin
            wait_cfg(1);
            reset_cfg(30);
            register_start_now = 1'b1;
          end
        join
        register_expect(CONTROL, 32'h1);
      end
    join
    register_write(CONTROL, 32'h0);
    run_job(0);

    phase = "table write length";
    start_edge = cfg_cycle;
    register_write(header_address(scratch), 32'h0000_2000);
    transfer_cycles = cfg_cycle - start_edge;
    $display("table write takes %0d cfg_clk cycles", transfer_cycles);
    previous = 32'h0000_2000;
    for (int offset = 0; offset <= transfer_cycles + 1; offset++) begin
      phase = $sformatf("cfg reset %0d cycles into a table write", offset);
      value = 32'h0000_2100 + 32'(offset);
      fork
        register_access(1'b1, header_address(scratch), value, ignored);
        begin
          @(posedge cfg_clk);
          wait_cfg(offset);
          reset_cfg(16);
          register_start_now = 1'b1;
        end
      join
      register_expect(CONTROL, 32'h1);
      register_read(header_address(scratch), ignored);
      if (ignored !== value && ignored !== previous)
        fail($sformatf("header after a cfg reset in its write: %h, wrote %h over %h", ignored, value, previous));
      register_write(header_address(scratch), value);
      previous = value;
    end
    register_write(CONTROL, 32'h0);
    run_job(1);

    // MINIMUM LENGTHS FROM A RANDOM STATE
    phase = "minimum core reset";
    offer_job(big);
    await_accept();
    done_count = completed_count;
    wait_core(random_range(5, 200));
    reset_core(16);
    check_if_completed(big, done_count);
    run_job(big);

    // A core reset alone must not release a hold that software has set.
    phase = "intake hold through a core reset";
    register_write(CONTROL, 32'h1);
    wait_core(random_range(5, 40));
    reset_core(16);
    offer_job(big);
    repeat (200) begin
      @(posedge core_clk);
      if (job_ready) fail("job_ready rose after a core reset while the intake hold was set");
    end
    fork
      register_write(CONTROL, 32'h0);
      await_accept();
    join
    await_completion(big);

    phase = "minimum cfg reset";
    offer_job(big);
    await_accept();
    fork
      await_completion(big);
      begin
        wait_core(random_range(5, 60));
        fork
          register_access(1'b0, ID, '0, ignored);
          begin
            wait_core(random_range(1, 30));
            reset_cfg(16);
            register_start_now = 1'b1;
          end
        join
        register_expect(ID, BLOCK_ID);
      end
    join
    register_write(CONTROL, 32'h0);

    phase = "both resets together";
    offer_job(big);
    await_accept();
    done_count = completed_count;
    fork
      register_access(1'b0, header_address(scratch), '0, ignored);
      begin
        wait_core(random_range(5, 150));
        reset_both(16);
      end
    join
    check_if_completed(big, done_count);
    register_start_now = 1'b1;
    offer_job(big);
    fork
      register_write(CONTROL, 32'h0);
      await_accept();
    join
    await_completion(big);

    phase = "staging register through both resets";
    register_write(descriptor_address(staged), 32'h1357_9bdf);
    reset_both(16);
    register_start_now = 1'b1;
    register_write(descriptor_address(staged) + 4, 32'h0246_8ace);
    register_expect(descriptor_address(staged), 32'h1357_9bdf);
    register_expect(descriptor_address(staged) + 4, 32'h0246_8ace);
    register_write(CONTROL, 32'h0);

    first_cycle_accesses();
    access_meets_job(1'b1);
    access_meets_job(1'b0);

    phase = "requests in the first cycle after each reset";
    $display("first cycle after a reset: job offered after %0d of %0d core resets (raised in it after %0d), table access waiting after %0d; register request after %0d of %0d cfg resets (raised in it after %0d)",
             first_cycle_requests[CORE], windows_ended[CORE], first_cycle_raised[CORE], first_cycle_tables,
             first_cycle_requests[CFG], windows_ended[CFG], first_cycle_raised[CFG]);
    if (first_cycle_raised[CORE] == 0 || first_cycle_tables == 0 || first_cycle_raised[CFG] == 0)
      fail("a reset was not followed by a request in its first cycle");

    // schema after every reset
    run_jobs(3, 12);
  endtask

  task automatic test_registers();
    int scratch = unused_type(0);
    int alias_type = unused_type(1);
    int first = unused_descriptor(0);
    int second = unused_descriptor(1);
    int big = largest_job();
    int k;
    logic [31:0] value;
    logic [15:0] unmapped [9] = '{16'h000c, 16'h0010, 16'h0800, 16'h0ffc, 16'h1800, 16'h2000, 16'h3ffc, 16'h8000,
                                  16'hfffc};

    // RESET VALUES
    phase = "register reset values";
    register_expect(ID, BLOCK_ID);
    register_expect(CONTROL, 32'h1);
    register_read(STATUS, value);
    if (value[1:0] !== 2'b11) fail($sformatf("STATUS after reset %h, expected idle and core_ready", value));
    register_expect(ID | 16'h3, BLOCK_ID);

    // unmapped and read-only
    foreach (unmapped[i]) begin
      register_write(unmapped[i], 32'hdead_beef);
      register_expect(unmapped[i], 32'h0);
    end
    register_write(ID, 32'h0);
    register_expect(ID, BLOCK_ID);
    register_write(STATUS, 32'h0);
    register_expect(CONTROL, 32'h1);

    // schema load and readback
    load_tables();
    phase = "table readback";
    register_expect(CONTROL, 32'h0);
    poll_idle(1'b0);
    foreach (written[address]) if (address >= int'(HEADER_BASE)) register_expect(16'(address), written[address]);

    // DESCRIPTOR STAGING
    phase = "descriptor staging";
    register_write(descriptor_address(first), 32'h1111_0001);
    register_write(descriptor_address(first) + 4, 32'h2222_0002);
    register_expect(descriptor_address(first), 32'h1111_0001);
    register_expect(descriptor_address(first) + 4, 32'h2222_0002);
    register_write(descriptor_address(first), 32'h3333_0003);
    register_expect(descriptor_address(first), 32'h1111_0001);
    register_expect(descriptor_address(first) + 4, 32'h2222_0002);
    register_write(descriptor_address(first) + 4, 32'h4444_0004);
    register_expect(descriptor_address(first), 32'h3333_0003);
    register_expect(descriptor_address(first) + 4, 32'h4444_0004);
    register_write(descriptor_address(second), 32'h8888_0008);
    register_write(descriptor_address(second) + 4, 32'h9999_0009);
    register_write(descriptor_address(second), 32'h5555_0005);
    register_expect(descriptor_address(second) | 16'h2, 32'h8888_0008);
    register_write(descriptor_address(first) + 4, 32'h6666_0006);
    register_expect(descriptor_address(first), 32'h5555_0005);
    register_expect(descriptor_address(first) + 7, 32'h6666_0006);
    register_expect(descriptor_address(second), 32'h8888_0008);
    register_expect(descriptor_address(second) + 4, 32'h9999_0009);
    register_write(header_address(scratch) | 16'h3, 32'h7777_0007);
    register_expect(header_address(scratch) | 16'h1, 32'h7777_0007);
    register_write(header_address(scratch), 32'h0);
    register_write(header_address(alias_type), 32'h0);

    run_jobs(0, 3);

    // TABLE ADDRESS LINES
    // For each address bit of each table bank, two free entries that differ only in that bit get
    // distinct values, so a stuck address bit shows in the readback.
    phase = "table address lines";
    begin
      logic [31:0] pattern [int];
      for (int bank = 0; bank < 8; bank++)
        for (int bit_index = 0; bit_index < 8; bit_index++)
          for (int offset = 255; offset >= 0; offset--) begin
            int low = 256 * bank + offset;
            int high = low | (1 << bit_index);
            if (low != high && free_span(low, 1) && free_span(high, 1)) begin
              pattern[low] = 32'h0;
              pattern[high] = 32'h0;
              break;
            end
          end
      foreach (pattern[i]) begin
        register_write(descriptor_address(i), 32'ha500_0000 | 32'(i));
        register_write(descriptor_address(i) + 4, 32'h005a_0000 | 32'(i));
      end
      foreach (pattern[i]) begin
        register_expect(descriptor_address(i), 32'ha500_0000 | 32'(i));
        register_expect(descriptor_address(i) + 4, 32'h005a_0000 | 32'(i));
      end

      pattern.delete();
      for (int bank = 0; bank < 2; bank++)
        for (int bit_index = 0; bit_index < 8; bit_index++)
          for (int offset = 255; offset >= 0; offset--) begin
            int low = 256 * bank + offset;
            int high = low | (1 << bit_index);
            if (low != high && !written.exists(int'(header_address(low))) && !header_reached.exists(low) &&
                !written.exists(int'(header_address(high))) && !header_reached.exists(high)) begin
              pattern[low] = 32'h0;
              pattern[high] = 32'h0;
              break;
            end
          end
      foreach (pattern[i]) register_write(header_address(i), 32'h0c30_0000 | 32'(i));
      foreach (pattern[i]) register_expect(header_address(i), 32'h0c30_0000 | 32'(i));
    end

    // SCHEMA RELOCATION
    // The type of a job is copied into every descriptor bank, the last copy ending at the top of
    // the table, and run under a spare type. One past the top is BAD_SCHEMA.
    phase = "schema relocation";
    begin
      int type_index = int'(job_descriptor(big)[127:119]);
      logic [31:0] header = written[int'(header_address(type_index))];
      int first_field = int'(header[10:0]);
      int field_count = int'(header[22:11]);
      int copies = 0;
      for (int bank = 0; bank < 8; bank++) begin
        int target = bank == 7 ? 2048 - field_count : 256 * bank + 37 + 64 * (bank % 2);
        int spare = bank % 2 == 0 ? unused_type_below(bank / 2) : unused_type(2 + bank / 2);
        if (free_span(target, field_count)) begin
          for (int i = 0; i < field_count; i++) begin
            register_write(descriptor_address(target + i), written[int'(descriptor_address(first_field + i))]);
            register_write(descriptor_address(target + i) + 4, written[int'(descriptor_address(first_field + i)) + 4]);
          end
          register_write(header_address(spare), {1'b1, 8'h0, 12'(field_count), 11'(target)});
          override_type = 1'b1;
          type_override = 9'(spare);
          run_job(big);
          override_type = 1'b0;
          copies++;
        end
      end
      if (copies < 6) fail($sformatf("schema relocated only %0d times", copies));

      field_count = field_count < 2 ? 2 : field_count;
      register_write(header_address(scratch), {1'b1, 8'h0, 12'(field_count), 11'(2049 - field_count)});
      override_type = 1'b1;
      type_override = 9'(scratch);
      override_status = 1'b1;
      status_override = 8'd6;
      run_job(big);
      override_type = 1'b0;
      override_status = 1'b0;
      register_write(header_address(scratch), 32'h0);
    end

    // TABLE ACCESS DURING A JOB
    // The access waits for the completion, and the queued job waits for the access.
    phase = "table access during a job";
    k = big;
    cpl_block = 1'b1;
    offer_job(k);
    await_accept();
    ack_forbidden = 1'b1;
    fork
      begin
        register_read(header_address(int'(job_descriptor(k)[127:119])), value);
        if (value !== written[int'(header_address(int'(job_descriptor(k)[127:119])))])
          fail($sformatf("header read during a job %h", value));
        register_write(header_address(scratch), value);
      end
      begin
        do @(posedge core_clk); while (!cpl_valid);
        wait_core(300);
        ack_forbidden = 1'b0;
        cpl_block = 1'b0;
        await_completion(k);
      end
    join

    phase = "job queued behind a table access";
    k = (big + 1) % job_count;
    while (job_completion(k)[79:72] != OK) k = (k + 1) % job_count;
    cpl_block = 1'b1;
    offer_job(big);
    await_accept();
    fork
      register_write(header_address(alias_type), written[int'(header_address(int'(job_descriptor(k)[127:119])))]);
      begin
        do @(posedge core_clk); while (!cpl_valid);
        wait_core(200);
        override_type = 1'b1;
        type_override = 9'(alias_type);
        offer_job(k);
        cpl_block = 1'b0;
        do @(posedge core_clk); while (!(cpl_valid && cpl_ready));
        check_expect(big);
        await_accept();
        override_type = 1'b0;
        await_completion(k);
      end
    join

    // INTAKE HOLD
    phase = "intake hold";
    register_write(CONTROL, 32'h1);
    register_expect(CONTROL, 32'h1);
    poll_idle(1'b1);
    wait_core(10);
    intake_closed = 1'b1;
    override_type = 1'b1;
    type_override = 9'(scratch);
    offer_job(k);
    register_write(header_address(scratch), 32'h0);
    wait_core(300);
    register_write(header_address(scratch), written[int'(header_address(int'(job_descriptor(k)[127:119])))]);
    intake_closed = 1'b0;
    register_write(CONTROL, 32'h0);
    await_accept();
    override_type = 1'b0;
    await_completion(k);

    // hold while a completion waits
    phase = "idle with a completion waiting";
    cpl_block = 1'b1;
    offer_job(big);
    await_accept();
    register_write(CONTROL, 32'h1);
    do @(posedge core_clk); while (!cpl_valid);
    wait_cfg(6);
    register_read(STATUS, value);
    if (value[0] !== 1'b0) fail("STATUS.idle with a completion waiting");
    cpl_block = 1'b0;
    await_completion(big);
    poll_idle(1'b1);
    register_write(CONTROL, 32'h0);
    poll_idle(1'b0);

    run_jobs(4, 9);
  endtask

  // TABLE ACCESS AND JOB IN ONE CYCLE
  // A table access shows at job_ready a fixed number of core_clk edges after the cfg_clk edge that
  // first samples its request. A table write with no job offered gives that number, and the job's
  // first cycle is then swept from MEET_SPAN edges before the first edge at which job_ready is low
  // to MEET_SPAN edges after it. From that edge on, the job meets the access and must wait for it.
  // Before it, job_ready is still high, so either may go first. The completion is held, so an
  // access that went first is acknowledged while it is held and one that waits for the job is not.
  // A header write also makes the job's type valid, so the completion shows the order as well.
  int meet_take = -1;

  function automatic realtime next_core_edge(realtime after);
    longint edges = longint'($floor((after - core_period / 2) / core_period));
    return core_period / 2 + real'(edges + 1) * core_period;
  endfunction

  // A cfg_clk edge at the time of a core_clk edge leaves the count undecided by one.
  function automatic bit edges_coincide(realtime sample);
    realtime offset = next_core_edge(sample - 0.0005) - sample;
    return offset < 0.0005 && offset > -0.0005;
  endfunction

  task automatic measure_take(input logic [15:0] address);
    int edges = 0;
    bit clean;
    if (!job_ready) fail("job_ready low before a table write with no job");
    fork
      register_write(address, 32'h0);
      begin
        wait (reg_req);
        @(posedge cfg_clk);
        clean = !edges_coincide($realtime);
        do begin
          @(posedge core_clk);
          edges++;
          if (edges > 100) fail("job_ready does not fall for a table write");
        end while (job_ready);
      end
    join
    if (clean && meet_take < 0) begin
      meet_take = edges;
      $display("a table access holds job_ready low from the core_clk edge %0d after the cfg_clk edge of its request",
               edges);
    end else if (clean && edges != meet_take) begin
      fail($sformatf("job_ready low from core_clk edge %0d after a table access's cfg_clk edge, earlier %0d", edges,
                     meet_take));
    end
  endtask

  task automatic access_meets_job(bit write);
    int k = smallest_message_job();
    int own_type = int'(job_descriptor(k)[127:119]);
    int meet_type = unused_type(3);
    logic [31:0] header = written[int'(header_address(own_type))];
    logic [15:0] address = write ? header_address(meet_type) : header_address(own_type);
    string kind = "read";
    int waited;

    if (write) kind = "write";
    for (int offset = -MEET_SPAN; offset <= MEET_SPAN; offset++) begin
      int acknowledges;
      int accepted_edge;
      realtime accepted_time;
      realtime sample;
      realtime first_edge;
      realtime offer_edge;
      bit clean;
      bit access_first;
      string order;

      phase = $sformatf("table %s and job_valid, job offered %0d edges from the first with job_ready low", kind,
                        offset);
      waited = 0;
      while (!job_ready) begin
        @(posedge core_clk);
        if (++waited > 200) fail("job_ready stays low with no job");
      end
      measure_take(header_address(meet_type));
      wait_cfg(2);

      cpl_block = 1'b1;
      override_type = write;
      type_override = 9'(meet_type);
      acknowledges = acknowledge_count;
      fork
        begin
          logic [31:0] result;
          if (write) begin
            register_write(address, header);
          end else begin
            register_read(address, result);
            if (result !== header) fail($sformatf("header read beside a job %h, expected %h", result, header));
          end
        end
        begin
          // The host raises the request at a cfg_clk fall, and the rise that samples it follows
          // after the same high phase as the one before.
          wait (reg_req);
          sample = $realtime + ($realtime - last_edge[CFG]);
          clean = !edges_coincide(sample);
          first_edge = next_core_edge(sample);
          offer_edge = first_edge + real'(meet_take + offset - 1) * core_period;
          if (offer_edge - core_period * 0.75 <= $realtime) fail("sweep point lies before the request");
          #(offer_edge - core_period * 0.75 - $realtime);
          offer_job(k);
          do @(posedge core_clk); while (!(job_valid && job_ready));
          accepted_time = $realtime;
          accepted_edge = int'((accepted_time - first_edge) / core_period) + 1;
          @(negedge core_clk);
          job_valid = 1'b0;

          do @(posedge core_clk); while (!cpl_valid);
          wait_core(MEET_HOLD);
          access_first = acknowledge_count != acknowledges;
          order = "job";
          if (access_first) order = "access";
          $display("table %s, job offered at edge %0d after the request's cfg_clk edge (job_ready low from %0d): accepted at edge %0d, cycle %0d, %s first",
                   kind, meet_take + offset, meet_take, accepted_edge, accept_cycle[k], order);
          if (offset >= 0 && clean && !access_first)
            fail($sformatf("table %s at %h met job_valid %0d edges after job_ready fell for it, and the job went first: accepted at %.3f ns, edge %0d after the request's cfg_clk edge at %.3f ns, and reg_ack stayed low while the completion was held %0d cycles",
                           kind, address, offset, accepted_time, accepted_edge, sample, MEET_HOLD));

          // a job that went first ran on the header from before the write
          if (write && !access_first)
            current_completion = {39'h0, 9'(meet_type), 8'd6, 24'h0, job_descriptor(k)[47:0]};
          cpl_block = 1'b0;
          do @(posedge core_clk); while (!(cpl_valid && cpl_ready && core_rst_n));
          if (!write || access_first) check_expect(k);
        end
      join
      override_type = 1'b0;
    end
  endtask

  // DEEP NESTING
  // Frames deeper than the four flop frames spill to the SRAMs. Jobs longer than the ring run first
  // with the write side held until the ring is full, and then open one cycle in eight, so the closes
  // that follow the bulk data meet a full ring. They run before the plain runs, so that no frame
  // register still holds an end offset of the same job.
  task automatic test_deep();
    load_case("deep");
    load_tables();

    for (int k = 0; k < job_count; k++) begin
      if (job_completion(k)[79:72] != OK || job_completion(k)[71:48] <= RING_BYTES) continue;
      phase = $sformatf("job %0d with the write side held", k);
      offer_job(k);
      await_accept();
      write_hold = 1'b1;
      wait_core(HOLD_CYCLES);
      if (cpl_valid) fail($sformatf("job %0d completed with the write side held", k));
      write_trickle = 8;
      write_hold = 1'b0;
      await_completion(k);
      write_trickle = 0;
    end

    run_jobs(0, job_count - 1);
  endtask

  // FIGURES
  function automatic longint varint_end(longint address, output longint value);
    value = 0;
    for (int shift = 0; shift < 64; shift += 7) begin
      logic [7:0] data = memory_byte(address);
      value |= longint'(data[6:0]) << shift;
      address++;
      if (!data[7]) return address;
    end
    fail($sformatf("varint at %h too long", address));
    return address;
  endfunction

  // records of job k whose first byte lies below the limit
  function automatic int records_below(int k, longint limit);
    longint finish = longint'(job_descriptor(k)[47:0]);
    longint position = finish - longint'(job_completion(k)[71:48]);
    int count = 0;
    while (position < finish) begin
      longint key;
      longint length;
      if (position < limit) count++;
      position = varint_end(position, key);
      case (key & 7)
        0: position = varint_end(position, length);
        1: position += 8;
        2: begin
          position = varint_end(position, length);
          position += length;
        end
        5: position += 4;
        default: fail($sformatf("job %0d record with wire type %0d", k, key & 7));
      endcase
    end
    if (position != finish) fail($sformatf("job %0d records overrun the message", k));
    return count;
  endfunction

  // The window runs from the first to the last AW handshake of the job. Each AW leaves a fixed
  // pipeline delay after its block was staged, so the delay cancels. Over the window the bytes of
  // the message below the first burst's lowest message byte are placed.
  function automatic longint window_cycles(int k);
    return last_aw_cycle[k] - first_aw_cycle[k];
  endfunction

  function automatic longint window_limit(int k);
    longint start = longint'(job_descriptor(k)[47:0]) - longint'(job_completion(k)[71:48]);
    return first_aw_address[k] > start ? first_aw_address[k] : start;
  endfunction

  function automatic longint per_kcycle(longint amount, longint cycles);
    return cycles > 0 ? amount * 1000 / cycles : 0;
  endfunction

  string SCALAR_LAYOUTS [2] = '{"scalar_two_lines", "scalar_three_lines"};

  task automatic test_workload();
    longint start;
    longint load_start;
    longint scalar;
    longint lowest;

    phase = "idle window";
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_core(2500);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));

    load_tables();
    load_start = longint'($realtime);
    run_jobs(0, job_count - 1);
    wait_core(1);
    $display("FIGURE load_start_ns %0d", load_start);
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    if (job_count != 3) fail($sformatf("workload has %0d jobs, expected scalars, streams and packed varints", job_count));

    // jobs 0 to 2: scalars, streams, packed varints
    for (int k = 0; k < 3; k++) begin
      if (first_aw_cycle[k] < 0) fail($sformatf("workload job %0d wrote nothing", k));
      $display("workload job %0d: %0d bytes, accepted at cycle %0d, first AW %0d, last AW %0d, completed %0d",
               k, job_completion(k)[71:48], accept_cycle[k], first_aw_cycle[k], last_aw_cycle[k], completion_cycle[k]);
    end
    scalar = per_kcycle(records_below(0, window_limit(0)), window_cycles(0));
    $display("scalar layout workload: %0d fields per 1,000 cycles", scalar);
    lowest = scalar;
    start = longint'(job_descriptor(1)[47:0]) - longint'(job_completion(1)[71:48]);
    $display("FIGURE string_bytes_per_kcycle %0d", per_kcycle(window_limit(1) - start, window_cycles(1)));
    start = longint'(job_descriptor(2)[47:0]) - longint'(job_completion(2)[71:48]);
    $display("FIGURE packed_bytes_per_kcycle %0d", per_kcycle(window_limit(2) - start, window_cycles(2)));

    // The scalar job again with a bitmap of six lines and its slots in two and in three lines, each a
    // case of one job, after the load window. The figure is the lowest over the layouts.
    foreach (SCALAR_LAYOUTS[i]) begin
      load_case(SCALAR_LAYOUTS[i]);
      load_tables();
      run_jobs(0, job_count - 1);
      if (job_count != 1) fail($sformatf("%s has %0d jobs, expected one", SCALAR_LAYOUTS[i], job_count));
      if (first_aw_cycle[0] < 0) fail($sformatf("%s job wrote nothing", SCALAR_LAYOUTS[i]));
      scalar = per_kcycle(records_below(0, window_limit(0)), window_cycles(0));
      $display("scalar layout %s: %0d bytes, first AW %0d, last AW %0d, %0d fields per 1,000 cycles",
               SCALAR_LAYOUTS[i], job_completion(0)[71:48], first_aw_cycle[0], last_aw_cycle[0], scalar);
      if (scalar < lowest) lowest = scalar;
    end
    $display("FIGURE scalar_fields_per_kcycle %0d", lowest);
  endtask

  // CLOSE CHAINS
  // Chains of depth 5 to 8 and 128 whose frames from the fifth on are spilled, with the shifter's
  // close-bound assertion on. Each shape has two cases (depths 5 to 7, and 8 and 128), and each depth
  // is a row of jobs, one for each buffer end offset within a 64-byte block (eight of them at depth 128
  // beside the scalar shape).
  // A close of a spilled frame normally finds its end offset already refilled into the flops. Without
  // the refills the depth-128 close chain writes the same bytes 124 cycles later, so its jobs are held
  // to a cycle budget.
  task automatic test_chains(string shapes[$]);
    foreach (shapes[i]) begin
      for (int part = 1; part <= 2; part++) begin
        string name = $sformatf("chains_%s_%0d", shapes[i], part);
        load_case(name);
        load_tables();
        for (int k = 0; k < job_count; k++) begin
          longint offered = cycle;
          longint cycles;
          $display("%s job %0d: end offset %0d, %0d bytes, from %0d ns", name, k, job_descriptor(k)[5:0],
                   job_completion(k)[71:48], longint'($realtime));
          run_job(k);

          cycles = cycle - offered;
          if (shapes[i] == "close" && job_completion(k)[71:48] > DEEP_CLOSE_BYTES) begin
            $display("%s job %0d: %0d cycles from the offer to the completion", name, k, cycles);
            if (cycles > DEEP_CLOSE_CYCLES)
              fail($sformatf("%s job %0d took %0d cycles, over the budget of %0d", name, k, cycles,
                             DEEP_CLOSE_CYCLES));
          end
        end
      end
    end
  endtask

  // MAIN
  initial begin
    string case_name;
    string text;
    int seed = 1;

    if ($value$plusargs("period_ns=%s", text)) core_period = text.atoreal();
    if (core_period <= 0.0) fail("bad +period_ns");

    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("seed=%d", seed));
    random_state ^= longint'(seed) * 64'h2545_F491_4F6C_DD1D;

    case (test)
      "workload", "random", "review", "overflow", "errors": case_name = test;
      "stalls": begin
        case_name = "stalls";
        stall_mode = 1'b1;
        read_latency_low = 20;
        read_latency_high = 60;
        cfg_drift_step = 0.00003;
        cfg_offset = 6.1;
      end
      "resets": begin
        case_name = "random";
        cfg_drift_step = -0.00002;
        cfg_offset = 2.9;
      end
      "registers": begin
        case_name = "random";
        cfg_drift_step = 0.00001;
        cfg_offset = 7.3;
      end
      "chains": case_name = "chains_scalar_1";
      "closes": case_name = "chains_close_1";
      default: fail({"unknown +test=", test});
    endcase
    clocks_configured = 1'b1;
    load_case(case_name);
    power_on();

    case (test)
      "workload": test_workload();
      "resets": begin
        load_tables();
        test_resets();
      end
      "registers": test_registers();
      "chains": test_chains('{"scalar"});
      "closes": test_chains('{"close", "string", "sibling", "repeated"});
      "review": begin
        load_tables();
        run_jobs(0, job_count - 1);
        test_deep();
      end
      default: begin
        load_tables();
        run_jobs(0, job_count - 1);
      end
    endcase

    wait_core(20);
    if (job_active || cpl_valid) fail("job left active at the end");
    $display("jobs accepted %0d, completed %0d", accepted_count, completed_count);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
