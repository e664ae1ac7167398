// Place stage with write pointer, overflow test and 64-byte window.
module cygnus_shifter (
  input          clk,
  input          rst,
  input          scan_en,
  input          start,
  input  [47:0]  start_end,
  input  [22:0]  start_size,

  input          put_valid,
  output         put_ready,
  input  [2:0]   put_op,
  input  [255:0] put_data,
  input  [5:0]   put_count,
  input  [39:0]  put_key,
  input  [2:0]   put_key_length,
  input  [2:0]   put_code,

  output         open_valid,
  input          open_ready,
  output [23:0]  open_mark,
  output         close_valid,
  input          close_ready,
  input  [23:0]  close_mark,

  output         abort,

  output         beat_valid,
  input          beat_ready,
  output [47:5]  beat_address,
  output [255:0] beat_data,
  output [31:0]  beat_strobe,

  output         finish_valid,
  input          finish_ready,
  output [7:0]   finish_status,
  output [23:0]  finish_length,

  output         busy
);

  // PLACEMENT OPS
  localparam OP_PLACE        = 3'd0;
  localparam OP_MARK         = 3'd1;
  localparam OP_STREAM_CLOSE = 3'd2;
  localparam OP_OPEN         = 3'd3;
  localparam OP_CLOSE        = 3'd4;
  localparam OP_ERROR        = 3'd5;
  localparam OP_END          = 3'd6;

  localparam STATUS_OVERFLOW = 3'd1;

  // CONTROL STATE
  reg         running;
  reg         staged_valid;
  reg         failed;
  reg         beat_pending;
  reg         phase;           // CLOSE has its end offset

  // CLOCK GATE
  wire gated_clk;

  cygnus_clock_gate gate (
    .clk         (clk),
    .enable      (running | start | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // DATAPATH STATE
  reg  [2:0]   staged_op;
  reg  [255:0] staged_data;     // chunk or key, first byte in byte 0
  reg  [31:0]  staged_mask;
  reg  [4:0]   turn;            // window rotation of the staged chunk
  reg  [5:0]   staged_count;
  reg  [2:0]   staged_code;     // error code, or CLOSE after an empty field in bit 0
  reg  [23:0]  write_pointer;
  reg  [23:0]  remaining;
  reg  [5:0]   offset;          // E - write_pointer, low bits
  reg  [14:5]  fill_low;
  reg  [47:15] fill_high;
  reg  [47:15] fill_high_less;  // fill_high - 1, one cycle behind
  reg  [1:0]   fill_wait;
  reg  [23:0]  stream_count;
  reg  [23:0]  close_length;
  reg  [255:0] window_low;
  reg  [255:0] window_high;
  reg  [31:0]  strobe_low;
  reg  [31:0]  strobe_high;
  reg  [2:0]   status;
  reg  [255:0] beat_bytes;
  reg  [31:0]  beat_mask;
  reg  [47:5]  beat_line;

  // TOKEN DECODE
  wire staged_live   = staged_valid & ~failed;
  wire beat_stall    = beat_pending & ~beat_ready;
  wire overflow      = remaining[23:6] == 18'd0 && remaining[5:0] < staged_count;
  wire place_try     = staged_live & (staged_op == OP_PLACE) & ~beat_stall;
  wire overflow_hit  = place_try & overflow;
  wire error_hit     = staged_live & (staged_op == OP_ERROR);
  wire mark_go       = staged_live & (staged_op == OP_MARK);
  wire drop          = staged_valid & failed & (staged_op != OP_END);
  wire fast_consume  = place_try | error_hit | mark_go | drop;

  wire staged_close  = staged_live & (staged_op == OP_CLOSE);
  wire staged_stream = staged_live & (staged_op == OP_STREAM_CLOSE);
  wire close_done    = close_valid & close_ready;
  wire prefix_go     = staged_stream | (staged_close & phase);
  wire open_done     = open_valid & open_ready;
  wire finish_done   = finish_valid & finish_ready;

  assign put_ready = ~staged_valid | fast_consume;
  wire   put_take  = put_valid & put_ready;

  assign open_valid  = staged_live & (staged_op == OP_OPEN);
  assign open_mark   = write_pointer;
  assign close_valid = staged_close & ~phase;
  assign abort = failed;

  // LENGTH VARINT
  function [34:0] varint24;
    input [23:0] value;
    reg   [27:0] padded;
    reg   [3:0]  nonzero;
    reg   [3:0]  above;
    reg   [31:0] bytes;
    reg   [2:0]  size;
    integer      g;
    begin
      padded = {4'd0, value};
      for (g = 0; g < 4; g = g + 1)
        nonzero[g] = |padded[7*g +: 7];
      above[3] = 1'b0;
      for (g = 2; g >= 0; g = g - 1)
        above[g] = above[g + 1] | nonzero[g + 1];
      for (g = 0; g < 4; g = g + 1)
        bytes[8*g +: 8] = {above[g], padded[7*g +: 7]};
      size = 3'd1;
      for (g = 0; g < 3; g = g + 1)
        if (above[g])
          size = g[2:0] + 3'd2;
      varint24 = {size, bytes};
    end
  endfunction

  wire [23:0] length_source = (staged_op == OP_CLOSE) ? close_length : stream_count;
  wire [34:0] length_code = varint24(length_source);

  // KEY AND LENGTH CHUNK
  wire [2:0]  key_size    = staged_count[2:0];
  wire [71:0] prefix_chunk = {32'd0, staged_data[39:0]} | ({40'd0, length_code[31:0]} << {key_size, 3'd0});
  wire [5:0]  prefix_count = {3'd0, key_size} + {3'd0, length_code[34:32]};

  // STAGING
  // A token taken while a chunk is placed gets its rotation from the pointer after that chunk.
  // If the chunk overflows instead, nothing is placed again and the rotation is never used.
  wire         staged_chunk = staged_valid & (staged_op == OP_PLACE);
  wire [4:0]   offset_after = offset[4:0] - (staged_chunk ? staged_count[4:0] : 5'd0);
  wire [5:0]   load_count   = prefix_go ? prefix_count : put_count;
  wire         staging_clk;

  cygnus_clock_gate staging_gate (
    .clk         (clk),
    .enable      (prefix_go | put_take),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always @(posedge staging_clk) begin
    staged_mask <= ~(32'hFFFF_FFFF << load_count);
    if (prefix_go) begin
      staged_op <= OP_PLACE;
      staged_data <= {184'd0, prefix_chunk};
      staged_count <= prefix_count;
      turn <= offset[4:0] - prefix_count[4:0];
    end else begin
      staged_op <= put_op;
      staged_data <= (put_op == OP_PLACE) ? put_data : {216'd0, put_key};
      staged_count <= (put_op == OP_PLACE) ? put_count : {3'd0, put_key_length};
      staged_code <= put_code;
      turn <= offset_after - put_count[4:0];
    end
  end

  // CLOSE LENGTH
  always @(posedge gated_clk) begin
    if (close_done)
      close_length <= write_pointer - close_mark;
  end

  // WINDOW ROTATION
  wire         beat_aligned  = offset[4:0] == 5'd0;
  wire         fill_half     = offset[5] ^ beat_aligned;
  reg  [255:0] rotated;
  reg  [31:0]  rotated_mask;
  integer      p;

  always @* begin
    rotated = staged_data;
    rotated_mask = staged_mask;
    for (p = 0; p < 5; p = p + 1) begin
      if (turn[p]) begin
        rotated = (rotated << (8 << p)) | (rotated >> (256 - (8 << p)));
        rotated_mask = (rotated_mask << (1 << p)) | (rotated_mask >> (32 - (1 << p)));
      end
    end
  end

  wire [31:0]  fill_region   = beat_aligned ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF << offset[4:0]);
  // The window and the pointers are written before the overflow test settles. After an overflow only
  // the beat is held back, because nothing is placed or flushed again in that job.
  wire [31:0]  fill_write    = rotated_mask & fill_region & {32{place_try}};
  wire [31:0]  spill_write   = rotated_mask & ~fill_region & {32{place_try}};
  wire [31:0]  low_write     = fill_half ? spill_write : fill_write;
  wire [31:0]  high_write    = fill_half ? fill_write : spill_write;
  wire         beat_complete = place_try & (beat_aligned ? staged_count[5] : staged_count >= {1'b0, offset[4:0]});

  reg  [255:0] low_next;
  reg  [255:0] high_next;

  always @* begin
    for (p = 0; p < 32; p = p + 1) begin
      low_next[8*p +: 8] = low_write[p] ? rotated[8*p +: 8] : window_low[8*p +: 8];
      high_next[8*p +: 8] = high_write[p] ? rotated[8*p +: 8] : window_high[8*p +: 8];
    end
  end

  // BEAT EMISSION
  wire [31:0] fill_strobe    = fill_half ? strobe_high : strobe_low;
  wire        fill_has_bytes = |fill_strobe;
  wire        flush_go       = staged_live & (staged_op == OP_END) & fill_has_bytes & ~beat_stall;
  wire        emit           = (beat_complete & ~overflow) | flush_go;
  wire        clear_low      = (beat_complete | flush_go) & ~fill_half;
  wire        clear_high     = (beat_complete | flush_go) & fill_half;

  always @(posedge gated_clk) begin
    if (start) begin
      strobe_low <= 32'd0;
      strobe_high <= 32'd0;
    end else begin
      strobe_low <= clear_low ? 32'd0 : strobe_low | low_write;
      strobe_high <= clear_high ? 32'd0 : strobe_high | high_write;
    end

    window_low <= low_next;
    window_high <= high_next;
  end

  wire beat_clk;

  cygnus_clock_gate beat_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always @(posedge beat_clk) begin
    beat_bytes <= fill_half ? high_next : low_next;
    beat_mask <= fill_half ? strobe_high | high_write : strobe_low | low_write;
    beat_line <= {fill_high, fill_low};
  end

  always @(posedge clk) begin
    if (rst)
      beat_pending <= 1'b0;
    else if (emit)
      beat_pending <= 1'b1;
    else if (beat_ready)
      beat_pending <= 1'b0;
  end

  assign beat_valid = beat_pending;
  assign beat_address = beat_line;
  assign beat_data = beat_bytes;
  assign beat_strobe = beat_mask;

  // WRITE POINTER
  always @(posedge gated_clk) begin
    if (start) begin
      write_pointer <= 24'd0;
      remaining <= {1'b0, start_size};
      offset <= start_end[5:0];
      fill_low <= start_end[14:5] - {9'd0, start_end[4:0] == 5'd0};
      stream_count <= 24'd0;
    end else if (place_try) begin
      write_pointer <= write_pointer + {18'd0, staged_count};
      remaining <= remaining - {18'd0, staged_count};
      offset <= offset - staged_count;
      stream_count <= stream_count + {18'd0, staged_count};
      if (beat_complete)
        fill_low <= fill_low - 10'd1;
    end else if (mark_go) begin
      stream_count <= 24'd0;
    end
  end

  // BEAT ADDRESS HIGH PART
  // The upper address bits step once per 1024 beats, so their decrement is prepared a cycle ahead.
  // A start that borrows from them waits two cycles for it, which is long before the first beat.
  always @(posedge gated_clk) begin
    fill_high_less <= fill_high - 33'd1;

    if (start) begin
      fill_high <= start_end[47:15];
      fill_wait <= {start_end[14:0] == 15'd0, 1'b0};
    end else begin
      if ((fill_wait == 2'd1) | (beat_complete & (fill_low == 10'd0)))
        fill_high <= fill_high_less;
      if (fill_wait != 2'd0)
        fill_wait <= fill_wait - 2'd1;
    end
  end

  // ERRORS
  always @(posedge gated_clk) begin
    if (start)
      status <= 3'd0;
    else if (overflow_hit)
      status <= STATUS_OVERFLOW;
    else if (error_hit)
      status <= staged_code;
  end

  always @(posedge clk) begin
    if (rst | start)
      failed <= 1'b0;
    else if (overflow_hit | error_hit)
      failed <= 1'b1;
  end

  // TOKEN SEQUENCE
  always @(posedge clk) begin
    if (rst | start) begin
      staged_valid <= 1'b0;
      phase <= 1'b0;
    end else begin
      if (put_take)
        staged_valid <= 1'b1;
      else if (fast_consume | open_done | finish_done)
        staged_valid <= 1'b0;

      if (close_done)
        phase <= 1'b1;
      else if (prefix_go)
        phase <= 1'b0;
    end
  end

  // FINISH
  assign finish_valid  = staged_valid & (staged_op == OP_END) & ~beat_pending & (failed | ~fill_has_bytes);
  assign finish_status = {5'd0, status};
  assign finish_length = write_pointer;

  always @(posedge clk) begin
    if (rst)
      running <= 1'b0;
    else if (start)
      running <= 1'b1;
    else if (finish_done)
      running <= 1'b0;
  end

  assign busy = running;

`ifndef SYNTHESIS
  // CLOSE BOUND
  // A submessage's key and length must be placed at most five cycles after its last body byte, not
  // counting cycles in which the ring holds the place stage. A close without a body is not checked,
  // and neither is one that the walker marks as following an empty repeated field.
  reg [2:0] close_wait;      // cycles since the last placement, saturating
  reg       body_placed;     // placement since the last OPEN
  reg       close_staged;    // staged chunk is a checked CLOSE prefix

  always @(posedge clk) begin
    if (rst | start) begin
      close_wait <= 3'd0;
      body_placed <= 1'b0;
      close_staged <= 1'b0;
    end else begin
      if (place_try & close_staged & body_placed)
        assert (close_wait <= 3'd5);

      if (place_try)
        close_wait <= 3'd1;
      else if (~beat_stall & (close_wait != 3'd7))
        close_wait <= close_wait + 3'd1;

      if (place_try)
        body_placed <= 1'b1;
      else if (open_done)
        body_placed <= 1'b0;

      if (prefix_go)
        close_staged <= (staged_op == OP_CLOSE) & ~staged_code[0];
      else if (place_try)
        close_staged <= 1'b0;
    end
  end
`endif

endmodule
