// Fetch unit: line buffer, scalar extraction and stream reads.
module cygnus_fetch #(
  parameter LINE_COUNT = 4
) (
  input          clk,
  input          rst,
  input          scan_en,
  input          start,
  input          abort,

  input          tok_valid,
  output         tok_ready,
  input  [2:0]   tok_op,
  input  [47:0]  tok_addr,
  input  [4:0]   tok_kind,
  input  [28:0]  tok_field,
  input  [23:0]  tok_length,

  output         rsp_valid,
  output [63:0]  rsp_data,
  output         rsp_error,

  output         item_valid,
  input          item_ready,
  output [2:0]   item_op,
  output [4:0]   item_kind,
  output [28:0]  item_field,
  output [255:0] item_data,
  output [5:0]   item_count,
  output [2:0]   item_code,

  output         m_axi_arvalid,
  input          m_axi_arready,
  output [47:0]  m_axi_araddr,
  output [7:0]   m_axi_arlen,
  input          m_axi_rvalid,
  output         m_axi_rready,
  input  [255:0] m_axi_rdata,
  input  [1:0]   m_axi_rresp,
  input          m_axi_rlast,

  output         busy
);

  // TOKEN AND ITEM OPS
  localparam TOKEN_SCALAR = 3'd0;
  localparam TOKEN_STREAM = 3'd1;
  localparam TOKEN_READ   = 3'd2;
  localparam TOKEN_OPEN   = 3'd3;
  localparam TOKEN_CLOSE  = 3'd4;
  localparam TOKEN_ERROR  = 3'd5;
  localparam TOKEN_END    = 3'd6;

  localparam ITEM_SCALAR  = 3'd0;
  localparam ITEM_CHUNK   = 3'd1;
  localparam ITEM_SSTART  = 3'd2;
  localparam ITEM_SEND    = 3'd3;
  localparam ITEM_OPEN    = 3'd4;
  localparam ITEM_CLOSE   = 3'd5;
  localparam ITEM_ERROR   = 3'd6;
  localparam ITEM_END     = 3'd7;

  localparam READ_ERROR   = 3'd2;

  localparam PHASE_START  = 2'd0;
  localparam PHASE_CHUNK  = 2'd1;
  localparam PHASE_END    = 2'd2;

  // Stream burst size and a ring of two bursts
  localparam BURST_BITS = 2;
  localparam RING_BITS = BURST_BITS + 1;
  localparam [RING_BITS:0] RING_SIZE = 1 << RING_BITS;

  // Line slot index width
  localparam SLOT_BITS = (LINE_COUNT > 4) ? 3 : (LINE_COUNT > 2) ? 2 : 1;

  // JOB STATE
  reg  discard;                    // an error was delivered or abort seen
  wire halting = discard | abort;

  // CLOCK GATE
  wire data_clk;

  cygnus_clock_gate gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // INTAKE
  // The issue stage works from the head register directly. The spare
  // register takes a token while the head is held, so tok_ready comes from a
  // flop.
  reg          head_valid;
  reg          spare_valid;
  reg  [173:0] head_token;
  reg  [173:0] spare_token;
  reg          intake_pop;

  wire intake_push = tok_valid & tok_ready;
  wire head_load = spare_valid ? intake_pop : intake_push & (~head_valid | intake_pop);
  wire spare_load = ~spare_valid & intake_push & head_valid & ~intake_pop;

  assign tok_ready = ~spare_valid;

  // Line and burst group spans less one
  /* verilator lint_off UNUSEDSIGNAL */
  wire [24:0] lines_span = {20'd0, tok_addr[4:0]} + {1'b0, tok_length} - 25'd1;
  wire [24:0] groups_span = {{(20 - BURST_BITS){1'b0}}, tok_addr[4+BURST_BITS:0]} + {1'b0, tok_length} - 25'd1;
  /* verilator lint_on UNUSEDSIGNAL */

  // Last source byte, with the bits above the length's reach chosen by the
  // carry instead of rippling through them
  wire [25:0]  last_low = {1'b0, tok_addr[24:0]} + {2'd0, tok_length} - 26'd1;
  wire [22:0]  upper_next = tok_addr[47:25] + 23'd1;
  wire [47:0]  last_byte = {last_low[25] ? upper_next : tok_addr[47:25], last_low[24:0]};

  wire [173:0] token_in = {tok_op, tok_addr, last_byte, tok_kind, tok_field,
                           tok_length == 24'd0, lines_span[24:5],
                           {BURST_BITS{1'b0}}, groups_span[24:5+BURST_BITS]};

  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= spare_valid | intake_push | (head_valid & ~intake_pop);
      if (spare_load)
        spare_valid <= 1'b1;
      else if (intake_pop)
        spare_valid <= 1'b0;
    end
  end

  always @(posedge data_clk) begin
    if (head_load)
      head_token <= spare_valid ? spare_token : token_in;
    if (spare_load)
      spare_token <= token_in;
  end

  wire        issue_valid = head_valid;
  wire [2:0]  issue_op = head_token[173:171];
  wire [47:0] issue_addr = head_token[170:123];
  wire [47:0] issue_last = head_token[122:75];     // last source byte of a stream
  wire [4:0]  issue_kind = head_token[74:70];
  wire [28:0] issue_field = head_token[69:41];
  wire        issue_zero = head_token[40];         // stream of length 0
  wire [19:0] issue_lines = head_token[39:20];     // source lines less one
  wire [19:0] issue_groups = head_token[19:0];     // burst groups less one

  // LINE BUFFER
  reg  [LINE_COUNT-1:0] line_valid;
  reg  [LINE_COUNT-1:0] line_filled;
  reg  [LINE_COUNT-1:0] line_failed;
  reg  [42:0]           line_tag   [0:LINE_COUNT-1];
  wire [256*LINE_COUNT-1:0] line_bits;   // line data, slot 0 lowest
  reg  [3:0]            line_users [0:LINE_COUNT-1];   // tokens in flight on the line
  reg  [LINE_COUNT-1:0] line_newer [0:LINE_COUNT-1];   // bit j: used since line j was

  // Tag compare
  reg  [LINE_COUNT-1:0] line_hit;
  reg  [SLOT_BITS-1:0]  hit_slot;
  integer               h;

  always @* begin
    hit_slot = {SLOT_BITS{1'b0}};
    for (h = 0; h < LINE_COUNT; h = h + 1) begin
      line_hit[h] = line_valid[h] & (line_tag[h] == issue_addr[47:5]);
      if (line_hit[h])
        hit_slot = hit_slot | h[SLOT_BITS-1:0];
    end
  end

  // Least recently used victim among unused lines
  // A bitmap line is used once a reload and the slot lines on every field, so the reloads take
  // the bitmap's own line and leave the slot lines resident.
  reg  [LINE_COUNT-1:0] claim_issue;   // use taken last cycle, not yet counted
  reg  [LINE_COUNT-1:0] line_free;
  reg  [LINE_COUNT-1:0] line_oldest;
  reg                   victim_found;
  reg  [SLOT_BITS-1:0]  victim;
  integer               v;
  integer               w;

  always @* begin
    for (v = 0; v < LINE_COUNT; v = v + 1)
      line_free[v] = line_users[v] == 4'd0 && !claim_issue[v];
    victim = {SLOT_BITS{1'b0}};
    for (v = 0; v < LINE_COUNT; v = v + 1) begin
      line_oldest[v] = line_free[v];
      for (w = 0; w < LINE_COUNT; w = w + 1)
        if (w != v && line_free[w] && line_newer[v][w])
          line_oldest[v] = 1'b0;
      if (line_oldest[v])
        victim = victim | v[SLOT_BITS-1:0];
    end
    victim_found = |line_free;
  end

  // ISSUE
  reg  [3:0]  queue_count;
  reg  [2:0]  read_count;
  reg  [4:0]  route_count;
  reg         ar_skid_valid;
  reg         stream_issuing;
  reg         issue_push;
  reg         lookup_take;
  reg         read_push;
  reg         allocate;
  reg         burst_issue;
  reg         stream_begin;
  wire        burst_last;

  wire issue_lookup = issue_op == TOKEN_SCALAR || issue_op == TOKEN_READ;
  wire issue_read = issue_op == TOKEN_READ;
  // A presence reload is answered but never delivered, so the fields behind it do not wait for
  // its line. The walker reports its failure itself.
  wire issue_reload = issue_read & issue_kind[0];
  wire hit = |line_hit;
  wire queue_space = queue_count != 4'd8;
  wire lookup_space = (queue_space | issue_reload) & (read_count != 3'd4 | ~issue_read);
  wire fetch_space = ~ar_skid_valid & ~route_count[4];

  always @* begin
    issue_push = 1'b0;
    lookup_take = 1'b0;
    intake_pop = 1'b0;
    read_push = 1'b0;
    allocate = 1'b0;
    stream_begin = 1'b0;
    if (issue_valid) begin
      if (halting) begin
        if (issue_read || issue_op == TOKEN_END) begin
          issue_push = lookup_space & ~issue_reload;
          read_push = lookup_space & issue_read;
          intake_pop = lookup_space;
        end else begin
          intake_pop = 1'b1;
        end
      end else if (issue_op == TOKEN_STREAM) begin
        issue_push = queue_space & ~stream_issuing;
        stream_begin = queue_space & ~stream_issuing & ~issue_zero;
        intake_pop = queue_space & ~stream_issuing;
      end else if (issue_lookup) begin
        if (lookup_space & (hit | (victim_found & fetch_space))) begin
          issue_push = ~issue_reload;
          lookup_take = 1'b1;
          read_push = issue_read;
          allocate = ~hit;
          intake_pop = 1'b1;
        end
      end else begin
        issue_push = queue_space;
        intake_pop = queue_space;
      end
    end

    // A line read of a later token goes ahead of the stream's remaining bursts.
    burst_issue = stream_issuing & ~halting & fetch_space & ~allocate;
  end

  wire [SLOT_BITS-1:0] issue_slot = hit ? hit_slot : victim;

  always @(posedge clk) begin
    if (rst)
      stream_issuing <= 1'b0;
    else if (stream_begin)
      stream_issuing <= 1'b1;
    else if (halting | (burst_issue & burst_last))
      stream_issuing <= 1'b0;
  end

  // STREAM BURSTS
  // Stream bursts stay within an aligned group of four lines. This keeps the
  // stream buffer at eight beats, and 16 outstanding bursts of four beats
  // still cover a 60-cycle read latency.
  localparam [2:0] BURST_MASK = (3'd1 << BURST_BITS) - 3'd1;
  localparam [19-BURST_BITS:0] GROUP_STEP = 1;

  // A stream is shorter than 16 MB, so its groups cross a 32 MB boundary at
  // most once. Only the group bits below it count down, and the bits above
  // are reloaded from the stream's first byte when they wrap.
  reg  [22:0] burst_upper;    // address bits 47:25
  reg  [22:0] first_upper;    // the same bits of the first byte
  reg  [19-BURST_BITS:0] burst_group;
  reg  [19:0] burst_left;     // groups after this one
  reg         burst_first;
  reg  [2:0]  burst_top;
  reg  [2:0]  burst_bottom;

  always @(posedge data_clk) begin
    if (stream_begin) begin
      burst_upper <= issue_last[47:25];
      first_upper <= issue_addr[47:25];
      burst_group <= issue_last[24:5+BURST_BITS];
      burst_left <= issue_groups;
      burst_first <= 1'b1;
      burst_top <= issue_last[7:5] & BURST_MASK;
      burst_bottom <= issue_addr[7:5] & BURST_MASK;
    end else if (burst_issue) begin
      burst_group <= burst_group - GROUP_STEP;
      if (burst_group == {(20 - BURST_BITS){1'b0}})
        burst_upper <= first_upper;
      burst_left <= burst_left - 20'd1;
      burst_first <= 1'b0;
    end
  end

  assign burst_last = burst_left == 20'd0;

  wire [2:0] burst_high = burst_first ? burst_top : BURST_MASK;
  wire [2:0] burst_low = burst_last ? burst_bottom : 3'd0;

  // READ ADDRESS
  // The port fields leave straight from the output register. m_axi_arready
  // only opens that register and moves the two valid bits. The skid loads
  // whenever it is empty, and a push never meets a full skid.
  reg         ar_out_valid;
  reg  [42:0] ar_out_line;
  reg  [2:0]  ar_out_length;
  reg  [42:0] ar_skid_line;
  reg  [2:0]  ar_skid_length;

  wire        ar_push = allocate | burst_issue;
  wire [42:0] ar_line = burst_issue ? {burst_upper, burst_group, burst_low[BURST_BITS-1:0]} : issue_addr[47:5];
  wire [2:0]  ar_length = burst_issue ? burst_high - burst_low : 3'd0;
  wire        ar_open = ~ar_out_valid | m_axi_arready;

  always @(posedge clk) begin
    if (rst) begin
      ar_out_valid <= 1'b0;
      ar_skid_valid <= 1'b0;
    end else begin
      if (ar_open)
        ar_out_valid <= ar_skid_valid | ar_push;
      ar_skid_valid <= (ar_skid_valid | ar_push) & ~ar_open;
    end
  end

  always @(posedge data_clk) begin
    if (ar_open) begin
      ar_out_line <= ar_skid_valid ? ar_skid_line : ar_line;
      ar_out_length <= ar_skid_valid ? ar_skid_length : ar_length;
    end
    if (~ar_skid_valid) begin
      ar_skid_line <= ar_line;
      ar_skid_length <= ar_length;
    end
  end

  assign m_axi_arvalid = ar_out_valid;
  assign m_axi_araddr = {ar_out_line, 5'd0};
  assign m_axi_arlen = {5'd0, ar_out_length};

  // READ ROUTING
  // Every issued read has an entry here until its last beat, so the count
  // is also the outstanding read count.
  reg  [3:0]           route_write;
  reg  [15:0]          route_select;    // one-hot read entry
  reg  [15:0]          route_fill;
  reg  [SLOT_BITS-1:0] route_slot [0:15];
  reg  [BURST_BITS-1:0] route_length [0:15];  // beats less one
  reg  [RING_BITS:0]   stream_used;
  reg                  stream_inside;   // within a stream burst
  reg                  read_ready;

  // The head entry is kept in registers, so that m_axi_rready and the beat
  // routing start from flops and not from a sixteen-way select.
  reg                  route_head_fill;
  reg  [SLOT_BITS-1:0] route_head_slot;
  reg  [BURST_BITS-1:0] route_head_length;

  assign m_axi_rready = read_ready;

  wire beat = m_axi_rvalid & m_axi_rready;
  wire beat_last = beat & m_axi_rlast;
  wire beat_failed = m_axi_rresp != 2'b00;
  wire fill_beat = beat & route_head_fill;
  (* keep *) wire stream_accept = m_axi_rready & ~route_head_fill & ~discard;
  wire stream_beat = m_axi_rvalid & stream_accept;

  // The next counts are formed for each outcome of the beat and kept, so
  // that synthesis does not fold the beat into the adders.
  wire [15:0]            route_after = {route_select[14:0], route_select[15]};
  (* keep *) wire [4:0]  route_count_kept = route_count + {4'd0, ar_push};
  (* keep *) wire [4:0]  route_count_less = route_count_kept - 5'd1;

  always @(posedge clk) begin
    if (rst) begin
      route_count <= 5'd0;
      route_write <= 4'd0;
      route_select <= 16'd1;
    end else begin
      route_count <= beat_last ? route_count_less : route_count_kept;
      if (ar_push)
        route_write <= route_write + 4'd1;
      if (beat_last)
        route_select <= route_after;
    end
  end

  // The head registers reload from the route table every cycle, so an entry
  // pushed into an empty table is seen a cycle late. No beat can be lost by
  // that, because its read leaves through the registered AR channel first.
  // Both candidates are read through one-hot selects and kept, so that
  // synthesis cannot share one read port behind m_axi_rlast.
  (* keep *) reg                  head_fill_same;
  (* keep *) reg  [SLOT_BITS-1:0]  head_slot_same;
  (* keep *) reg  [BURST_BITS-1:0] head_length_same;
  (* keep *) reg                  head_fill_after;
  (* keep *) reg  [SLOT_BITS-1:0]  head_slot_after;
  (* keep *) reg  [BURST_BITS-1:0] head_length_after;
  integer                         c;

  always @* begin
    head_fill_same = 1'b0;
    head_slot_same = {SLOT_BITS{1'b0}};
    head_length_same = {BURST_BITS{1'b0}};
    head_fill_after = 1'b0;
    head_slot_after = {SLOT_BITS{1'b0}};
    head_length_after = {BURST_BITS{1'b0}};
    for (c = 0; c < 16; c = c + 1) begin
      head_fill_same = head_fill_same | (route_fill[c] & route_select[c]);
      head_slot_same = head_slot_same | (route_slot[c] & {SLOT_BITS{route_select[c]}});
      head_length_same = head_length_same | (route_length[c] & {BURST_BITS{route_select[c]}});
      head_fill_after = head_fill_after | (route_fill[c] & route_after[c]);
      head_slot_after = head_slot_after | (route_slot[c] & {SLOT_BITS{route_after[c]}});
      head_length_after = head_length_after | (route_length[c] & {BURST_BITS{route_after[c]}});
    end
  end

  always @(posedge clk) begin
    route_head_fill <= beat_last ? head_fill_after : head_fill_same;
    route_head_slot <= beat_last ? head_slot_after : head_slot_same;
    route_head_length <= beat_last ? head_length_after : head_length_same;
  end

  always @(posedge data_clk) begin
    if (ar_push) begin
      route_fill[route_write] <= allocate;
      route_slot[route_write] <= victim;
      route_length[route_write] <= ar_length[BURST_BITS-1:0];
    end
  end

  // LINE STATE
  reg  [LINE_COUNT-1:0] use_issue;
  reg  [LINE_COUNT-1:0] use_deliver;
  reg  [LINE_COUNT-1:0] use_respond;
  integer               u;
  integer               t;

  always @(posedge clk) begin
    if (rst | start) begin
      line_valid <= {LINE_COUNT{1'b0}};
      line_filled <= {LINE_COUNT{1'b0}};
      line_failed <= {LINE_COUNT{1'b0}};
    end else begin
      if (allocate) begin
        line_valid[victim] <= 1'b1;
        line_filled[victim] <= 1'b0;
        line_failed[victim] <= 1'b0;
      end
      if (fill_beat) begin
        line_filled[route_head_slot] <= 1'b1;
        line_failed[route_head_slot] <= beat_failed;
      end
    end
  end

  always @* begin
    for (u = 0; u < LINE_COUNT; u = u + 1)
      use_issue[u] = lookup_take & issue_slot == u[SLOT_BITS-1:0];
  end

  // Recency order, line 0 oldest after a start
  always @(posedge clk) begin
    for (u = 0; u < LINE_COUNT; u = u + 1)
      for (t = 0; t < LINE_COUNT; t = t + 1)
        if (rst | start)
          line_newer[u][t] <= u > t;
        else if (use_issue[u])
          line_newer[u][t] <= u != t;
        else if (use_issue[t])
          line_newer[u][t] <= 1'b0;
  end

  // Use counts move a cycle late. A claimed line is kept from the victim
  // choice until its count has risen, and a late release only delays reuse.
  reg  [LINE_COUNT-1:0] release_deliver;
  reg  [LINE_COUNT-1:0] release_respond;

  always @(posedge clk) begin
    if (rst | start) begin
      claim_issue <= {LINE_COUNT{1'b0}};
      release_deliver <= {LINE_COUNT{1'b0}};
      release_respond <= {LINE_COUNT{1'b0}};
    end else begin
      claim_issue <= use_issue;
      release_deliver <= use_deliver;
      release_respond <= use_respond;
    end
    for (t = 0; t < LINE_COUNT; t = t + 1) begin
      if (rst | start)
        line_users[t] <= 4'd0;
      else
        line_users[t] <= line_users[t] + {3'd0, claim_issue[t]} - {3'd0, release_deliver[t]} - {3'd0, release_respond[t]};
    end
  end

  always @(posedge data_clk) begin
    if (allocate)
      line_tag[victim] <= issue_addr[47:5];
  end

  genvar l;
  generate
    for (l = 0; l < LINE_COUNT; l = l + 1) begin : line_bank
      wire bank_clk;

      cygnus_clock_gate gate (
        .clk         (clk),
        .enable      ((fill_beat & route_head_slot == l) | rst),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
      );

      reg [255:0] data;

      always @(posedge bank_clk)
        data <= m_axi_rdata;

      assign line_bits[256*l +: 256] = data;
    end
  endgenerate

  // STREAM BUFFER
  // A ring of two bursts. A burst reserves its places when its first beat
  // arrives and fills them from the top down, so the ring drains in chunk
  // order and a burst drains only once its last beat is in.
  reg  [RING_SIZE-1:0] stream_valid;
  reg  [RING_BITS-1:0] stream_alloc;
  reg  [RING_BITS-1:0] stream_write;
  reg  [RING_BITS-1:0] stream_read;
  reg  [RING_SIZE-1:0] stream_select;   // stream_read one-hot, drives only the data select
  wire [256*RING_SIZE-1:0] stream_bits;
  reg                  stream_failed [0:RING_SIZE-1];
  reg                  chunk_take;

  wire [RING_BITS-1:0] stream_place = stream_inside ? stream_write : stream_alloc + {1'b0, route_head_length};
  wire [RING_BITS:0]   burst_places = {2'd0, route_head_length} + 1'b1;
  wire [RING_BITS-1:0] ring_step = 1;

  // The place decode is formed ahead of the beat and kept, to keep it out
  // of m_axi_rvalid's cone.
  (* keep *) wire [RING_SIZE-1:0] stream_target = {{(RING_SIZE - 1){1'b0}}, stream_accept} << stream_place;
  wire [RING_SIZE-1:0] stream_fill = stream_target & {RING_SIZE{m_axi_rvalid}};
  (* keep *) wire [RING_BITS:0] stream_used_kept = stream_used - {{RING_BITS{1'b0}}, chunk_take};
  (* keep *) wire [RING_BITS:0] stream_used_grown = stream_used_kept + burst_places;

  always @(posedge clk) begin
    if (rst | start | discard) begin
      stream_valid <= {RING_SIZE{1'b0}};
      stream_used <= {(RING_BITS + 1){1'b0}};
      stream_alloc <= {RING_BITS{1'b0}};
      stream_read <= {RING_BITS{1'b0}};
      stream_select <= {{(RING_SIZE - 1){1'b0}}, 1'b1};
      stream_inside <= 1'b0;
    end else begin
      stream_used <= (stream_beat & ~stream_inside) ? stream_used_grown : stream_used_kept;
      if (stream_beat & ~stream_inside)
        stream_alloc <= stream_alloc + burst_places[RING_BITS-1:0];
      if (stream_beat)
        stream_inside <= ~m_axi_rlast;
      stream_valid <= stream_valid | stream_fill;
      if (chunk_take) begin
        stream_valid[stream_read] <= 1'b0;
        stream_read <= stream_read + ring_step;
        stream_select <= {stream_select[RING_SIZE-2:0], stream_select[RING_SIZE-1]};
      end
    end
  end

  integer f;

  always @(posedge data_clk) begin
    if (stream_beat)
      stream_write <= stream_place - ring_step;
    for (f = 0; f < RING_SIZE; f = f + 1)
      if (stream_fill[f])
        stream_failed[f] <= beat_failed;
  end

  genvar e;
  generate
    for (e = 0; e < RING_SIZE; e = e + 1) begin : stream_bank
      wire entry_clk;

      cygnus_clock_gate gate (
        .clk         (clk),
        .enable      (stream_fill[e] | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      reg [255:0] data;

      always @(posedge entry_clk)
        data <= m_axi_rdata;

      assign stream_bits[256*e +: 256] = data;
    end
  endgenerate

  wire         stream_ready = stream_valid[stream_read];
  reg  [255:0] stream_beat_data;
  integer      b;

  always @* begin
    stream_beat_data = 256'd0;
    for (b = 0; b < RING_SIZE; b = b + 1)
      stream_beat_data = stream_beat_data | (stream_bits[256*b +: 256] & {256{stream_select[b]}});
  end
  wire         stream_beat_failed = stream_failed[stream_read];

  // DELIVERY QUEUE
  reg  [2:0]           queue_write;
  reg  [2:0]           queue_read;
  reg  [2:0]           queue_op     [0:7];
  reg  [4:0]           queue_kind   [0:7];
  reg  [28:0]          queue_field  [0:7];
  reg  [SLOT_BITS-1:0] queue_slot   [0:7];
  reg  [4:0]           queue_offset [0:7];
  reg  [4:0]           queue_top    [0:7];
  reg  [19:0]          queue_lines  [0:7];   // source lines less one
  reg                  queue_zero   [0:7];
  reg                  deliver_valid;
  reg                  deliver_done;

  wire queue_pop = (queue_count != 4'd0) & (~deliver_valid | deliver_done);

  always @(posedge clk) begin
    if (rst) begin
      queue_count <= 4'd0;
      queue_write <= 3'd0;
      queue_read <= 3'd0;
    end else begin
      queue_count <= queue_count + {3'd0, issue_push} - {3'd0, queue_pop};
      if (issue_push)
        queue_write <= queue_write + 3'd1;
      if (queue_pop)
        queue_read <= queue_read + 3'd1;
    end
  end

  always @(posedge data_clk) begin
    if (issue_push) begin
      queue_op[queue_write] <= issue_op;
      queue_kind[queue_write] <= issue_kind;
      queue_field[queue_write] <= issue_field;
      queue_slot[queue_write] <= issue_slot;
      queue_offset[queue_write] <= issue_addr[4:0];
      queue_top[queue_write] <= issue_last[4:0];
      queue_lines[queue_write] <= issue_lines;
      queue_zero[queue_write] <= issue_zero;
    end
  end

  // READ QUEUE
  reg  [1:0]           read_write;
  reg  [1:0]           read_read;
  reg  [SLOT_BITS-1:0] read_slot    [0:3];
  reg  [1:0]           read_word    [0:3];
  reg                  read_counted [0:3];   // holds a use of its line
  reg                  read_placed  [0:3];   // has an entry in the delivery queue
  reg                  respond;
  integer              r;

  always @(posedge clk) begin
    if (rst) begin
      read_count <= 3'd0;
      read_write <= 2'd0;
      read_read <= 2'd0;
    end else begin
      read_count <= read_count + {2'd0, read_push} - {2'd0, respond};
      if (read_push)
        read_write <= read_write + 2'd1;
      if (respond)
        read_read <= read_read + 2'd1;
    end
  end

  always @(posedge data_clk) begin
    if (read_push) begin
      read_slot[read_write] <= issue_slot;
      read_word[read_write] <= issue_addr[4:3];
      read_counted[read_write] <= ~halting;
      read_placed[read_write] <= ~issue_reload;
    end
  end

  // READ RESPONSES
  // A READ is answered as soon as its line is in, ahead of the items before
  // it, so the walker is not held behind a long stream. Its outcome waits
  // in read_passed and read_failure for the delivery stage, which sends
  // ERROR in place of a failed READ.
  reg          rsp_valid_reg;
  reg          rsp_error_reg;
  reg  [63:0]  rsp_data_reg;
  reg  [3:0]   read_passed;      // answered without error, not yet delivered
  reg          read_failure;     // a failed answer follows them
  reg          read_consume;

  wire [SLOT_BITS-1:0] respond_slot = read_slot[read_read];
  wire                 respond_counted = read_counted[read_read];
  wire                 respond_placed = read_placed[read_read];
  wire [255:0]         respond_line = line_bits[{respond_slot, 8'd0} +: 256];
  wire                 respond_failed = halting | ~respond_counted | line_failed[respond_slot];

  always @* begin
    respond = (read_count != 3'd0) & (line_filled[respond_slot] | halting | ~respond_counted);
    for (r = 0; r < LINE_COUNT; r = r + 1)
      use_respond[r] = respond & respond_counted & respond_slot == r[SLOT_BITS-1:0];
  end

  always @(posedge clk) begin
    if (rst) begin
      rsp_valid_reg <= 1'b0;
      rsp_error_reg <= 1'b0;
    end else begin
      rsp_valid_reg <= respond;
      rsp_error_reg <= respond_failed;
    end
  end

  always @(posedge data_clk) begin
    if (respond)
      rsp_data_reg <= respond_line[{read_word[read_read], 6'd0} +: 64];
  end

  always @(posedge clk) begin
    if (rst | start | discard) begin
      read_passed <= 4'd0;
      read_failure <= 1'b0;
    end else begin
      read_passed <= read_passed + {3'd0, respond & respond_placed & ~respond_failed & ~read_failure} -
                     {3'd0, read_consume};
      if (respond & respond_placed & respond_failed)
        read_failure <= 1'b1;
    end
  end

  assign rsp_valid = rsp_valid_reg;
  assign rsp_error = rsp_error_reg;
  assign rsp_data = rsp_data_reg;

  // DELIVERY
  reg  [1:0]           deliver_phase;
  reg                  deliver_first;   // next chunk is the stream's top line
  reg  [2:0]           deliver_op;
  reg  [4:0]           deliver_kind;
  reg  [28:0]          deliver_field;
  reg  [SLOT_BITS-1:0] deliver_slot;
  reg  [4:0]           deliver_offset;
  reg  [4:0]           deliver_top;
  reg  [19:0]          deliver_lines;
  reg                  deliver_bottom;   // next chunk is the stream's lowest line
  reg                  deliver_zero;
  reg                  extract_valid;
  reg                  skid_valid;
  reg                  emit;
  reg  [2:0]           emit_op;
  reg  [2:0]           emit_code;
  reg                  emit_fail;
  reg  [1:0]           phase_next;
  integer              d;

  // END also waits for the answers of reloads, which have no delivery entry ahead of it
  wire drained = (route_count == 5'd0) & (read_count == 3'd0);

  always @* begin
    emit = 1'b0;
    emit_op = ITEM_END;
    emit_code = deliver_kind[2:0];
    emit_fail = 1'b0;
    deliver_done = 1'b0;
    chunk_take = 1'b0;
    read_consume = 1'b0;
    phase_next = deliver_phase;
    if (deliver_valid & (~extract_valid | ~skid_valid)) begin
      if (halting) begin
        emit = deliver_op == TOKEN_END & drained;
        deliver_done = deliver_op != TOKEN_END | drained;
      end else begin
        case (deliver_op)
          TOKEN_SCALAR: begin
            emit = line_filled[deliver_slot];
            emit_fail = line_failed[deliver_slot];
            emit_op = line_failed[deliver_slot] ? ITEM_ERROR : ITEM_SCALAR;
            emit_code = READ_ERROR;
            deliver_done = line_filled[deliver_slot];
          end
          TOKEN_READ: begin
            read_consume = read_passed != 4'd0;
            emit = read_passed == 4'd0 & read_failure;
            emit_fail = emit;
            emit_op = ITEM_ERROR;
            emit_code = READ_ERROR;
            deliver_done = read_consume | emit;
          end
          TOKEN_STREAM: begin
            case (deliver_phase)
              PHASE_START: begin
                emit = 1'b1;
                emit_op = ITEM_SSTART;
                phase_next = deliver_zero ? PHASE_END : PHASE_CHUNK;
              end
              PHASE_CHUNK: begin
                emit = stream_ready;
                emit_fail = stream_beat_failed;
                emit_op = stream_beat_failed ? ITEM_ERROR : ITEM_CHUNK;
                emit_code = READ_ERROR;
                chunk_take = stream_ready & ~stream_beat_failed;
                deliver_done = stream_ready & stream_beat_failed;
                if (deliver_bottom)
                  phase_next = PHASE_END;
              end
              default: begin
                emit = 1'b1;
                emit_op = ITEM_SEND;
                deliver_done = 1'b1;
              end
            endcase
          end
          TOKEN_OPEN: begin
            emit = 1'b1;
            emit_op = ITEM_OPEN;
            deliver_done = 1'b1;
          end
          TOKEN_CLOSE: begin
            emit = 1'b1;
            emit_op = ITEM_CLOSE;
            deliver_done = 1'b1;
          end
          TOKEN_ERROR: begin
            emit = 1'b1;
            emit_op = ITEM_ERROR;
            deliver_done = 1'b1;
          end
          default: begin
            emit = drained;
            deliver_done = drained;
          end
        endcase
      end
    end
    for (d = 0; d < LINE_COUNT; d = d + 1)
      use_deliver[d] = deliver_done & deliver_op == TOKEN_SCALAR & deliver_slot == d[SLOT_BITS-1:0];
  end

  always @(posedge clk) begin
    if (rst | start)
      discard <= 1'b0;
    else if (abort | (emit & emit_fail))
      discard <= 1'b1;
  end

  // READ READY
  // m_axi_rready is a register. Its next value is formed for each outcome of
  // this cycle's beat, and the beat only picks one of them.
  wire discard_next = ~start & (discard | abort | (emit & emit_fail));
  wire stream_clear = start | discard;
  wire reads_kept = (route_count != 5'd0) | ar_push;
  wire reads_less = (route_count != 5'd1) | ar_push;

  wire room_kept = stream_clear | stream_inside |
                   (stream_used_kept + {2'd0, head_length_same} < RING_SIZE);
  wire room_last_fill = stream_inside | (stream_used_kept + {2'd0, head_length_after} < RING_SIZE);
  wire [RING_BITS:0] used_last_stream = stream_inside ? stream_used_kept : stream_used_grown;
  wire room_last_stream = used_last_stream + {2'd0, head_length_after} < RING_SIZE;
  wire room_last = stream_clear | (route_head_fill ? room_last_fill : room_last_stream);

  (* keep *) wire ready_kept = reads_kept & (head_fill_same | discard_next | room_kept);
  (* keep *) wire ready_body = reads_kept & (head_fill_same | discard_next | room_kept | ~route_head_fill);
  (* keep *) wire ready_last = reads_less & (head_fill_after | discard_next | room_last);

  always @(posedge clk) begin
    if (rst)
      read_ready <= 1'b0;
    else if (beat)
      read_ready <= m_axi_rlast ? ready_last : ready_body;
    else
      read_ready <= ready_kept;
  end

  always @(posedge clk) begin
    if (rst) begin
      deliver_valid <= 1'b0;
      deliver_phase <= PHASE_START;
      deliver_first <= 1'b0;
    end else if (queue_pop) begin
      deliver_valid <= 1'b1;
      deliver_phase <= PHASE_START;
      deliver_first <= 1'b1;
    end else begin
      if (deliver_done)
        deliver_valid <= 1'b0;
      if (emit)
        deliver_phase <= phase_next;
      if (chunk_take)
        deliver_first <= 1'b0;
    end
  end

  always @(posedge data_clk) begin
    if (queue_pop) begin
      deliver_op <= queue_op[queue_read];
      deliver_kind <= queue_kind[queue_read];
      deliver_field <= queue_field[queue_read];
      deliver_slot <= queue_slot[queue_read];
      deliver_offset <= queue_offset[queue_read];
      deliver_top <= queue_top[queue_read];
      deliver_lines <= queue_lines[queue_read];
      deliver_bottom <= queue_lines[queue_read] == 20'd0;
      deliver_zero <= queue_zero[queue_read];
    end else if (chunk_take) begin
      deliver_lines <= deliver_lines - 20'd1;
      deliver_bottom <= deliver_lines == 20'd1;
    end
  end

  // EXTRACT
  reg  [2:0]   extract_op;
  reg  [4:0]   extract_kind;
  reg  [28:0]  extract_field;
  reg  [2:0]   extract_code;
  reg  [255:0] extract_data;
  reg  [4:0]   extract_shift;
  reg  [5:0]   extract_count;
  wire         extract_clk;

  wire [255:0] deliver_line = line_bits[{deliver_slot, 8'd0} +: 256];
  wire [63:0]  deliver_word = deliver_line[{deliver_offset[4:3], 6'd0} +: 64];
  wire         deliver_scalar = deliver_op == TOKEN_SCALAR;
  wire         extract_move = extract_valid & ~skid_valid;

  // Chunk bounds within the source line
  wire [4:0]   chunk_low = deliver_bottom ? deliver_offset : 5'd0;
  wire [4:0]   chunk_high = deliver_first ? deliver_top : 5'd31;
  wire [5:0]   chunk_count = {1'b0, chunk_high} - {1'b0, chunk_low} + 6'd1;

  always @(posedge clk) begin
    if (rst)
      extract_valid <= 1'b0;
    else if (emit)
      extract_valid <= 1'b1;
    else if (extract_move)
      extract_valid <= 1'b0;
  end

  cygnus_clock_gate extract_gate (
    .clk         (clk),
    .enable      (emit | rst),
    .test_enable (scan_en),
    .gated_clk   (extract_clk)
  );

  always @(posedge extract_clk) begin
    extract_op <= emit_op;
    extract_kind <= deliver_kind;
    extract_field <= deliver_field;
    extract_code <= emit_code;
    extract_data <= deliver_scalar ? {192'd0, deliver_word} : stream_beat_data;
    extract_shift <= deliver_scalar ? {2'd0, deliver_offset[2:0]} : chunk_low;
    extract_count <= deliver_scalar ? 6'd0 : chunk_count;
  end

  // Byte alignment and scalar width
  wire [255:0] extract_shifted = extract_data >> {extract_shift, 3'd0};
  wire         width_one = extract_kind == 5'd8;
  wire         width_four = extract_kind == 5'd2 || extract_kind == 5'd5 || extract_kind == 5'd7 ||
                            extract_kind == 5'd13 || extract_kind == 5'd14 || extract_kind == 5'd15 ||
                            extract_kind == 5'd17;
  wire [255:0] extract_result = (extract_op == ITEM_SCALAR) ?
                                {192'd0, extract_shifted[63:32] & {32{~width_one & ~width_four}},
                                 extract_shifted[31:8] & {24{~width_one}}, extract_shifted[7:0]} :
                                extract_shifted;

  // ITEM OUTPUT
  // The skid register keeps item_ready off the delivery logic.
  reg          out_valid;
  reg  [2:0]   out_op;
  reg  [4:0]   out_kind;
  reg  [28:0]  out_field;
  reg  [255:0] out_data;
  reg  [5:0]   out_count;
  reg  [2:0]   out_code;
  reg  [2:0]   skid_op;
  reg  [4:0]   skid_kind;
  reg  [28:0]  skid_field;
  reg  [255:0] skid_data;
  reg  [5:0]   skid_count;
  reg  [2:0]   skid_code;
  wire         out_clk;
  wire         skid_clk;

  wire out_direct = extract_move & (~out_valid | item_ready);
  wire out_hold = extract_move & out_valid & ~item_ready;
  wire out_refill = skid_valid & item_ready;

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (item_ready)
        skid_valid <= 1'b0;
    end else if (out_hold) begin
      skid_valid <= 1'b1;
    end else if (out_direct) begin
      out_valid <= 1'b1;
    end else if (item_ready) begin
      out_valid <= 1'b0;
    end
  end

  cygnus_clock_gate out_gate (
    .clk         (clk),
    .enable      (out_refill | out_direct | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  cygnus_clock_gate skid_gate (
    .clk         (clk),
    .enable      (out_hold | rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge out_clk) begin
    out_op <= skid_valid ? skid_op : extract_op;
    out_kind <= skid_valid ? skid_kind : extract_kind;
    out_field <= skid_valid ? skid_field : extract_field;
    out_data <= skid_valid ? skid_data : extract_result;
    out_count <= skid_valid ? skid_count : extract_count;
    out_code <= skid_valid ? skid_code : extract_code;
  end

  always @(posedge skid_clk) begin
    skid_op <= extract_op;
    skid_kind <= extract_kind;
    skid_field <= extract_field;
    skid_data <= extract_result;
    skid_count <= extract_count;
    skid_code <= extract_code;
  end

  assign item_valid = out_valid;
  assign item_op = out_op;
  assign item_kind = out_kind;
  assign item_field = out_field;
  assign item_data = out_data;
  assign item_count = out_count;
  assign item_code = out_code;

  // BUSY
  assign busy = start | tok_valid | head_valid | (queue_count != 4'd0) | deliver_valid |
                extract_valid | out_valid | skid_valid | (read_count != 3'd0) | rsp_valid_reg |
                (route_count != 5'd0) | ar_out_valid | ar_skid_valid;

endmodule
