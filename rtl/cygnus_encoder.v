// Field, stream and packed-array encoder.
module cygnus_encoder (
  input          clk,
  input          rst,
  input          scan_en,
  input          start,

  input          item_valid,
  output         item_ready,
  input  [2:0]   item_op,
  input  [4:0]   item_kind,
  input  [28:0]  item_field,
  input  [255:0] item_data,
  input  [5:0]   item_count,
  input  [2:0]   item_code,

  output         put_valid,
  input          put_ready,
  output [2:0]   put_op,
  output [255:0] put_data,
  output [5:0]   put_count,
  output [39:0]  put_key,
  output [2:0]   put_key_length,
  output [2:0]   put_code,

  output         busy
);

  // ITEM AND PLACEMENT OPS
  localparam ITEM_SCALAR = 3'd0;
  localparam ITEM_CHUNK  = 3'd1;
  localparam ITEM_SEND   = 3'd3;
  localparam ITEM_CLOSE  = 3'd5;

  localparam PUT_PLACE   = 3'd0;

  // STAGE CONTROL
  // Every stage moves on one enable, which keeps item_ready two gates from put_ready.
  reg  a_valid;
  reg  b_valid;
  reg  c_valid;
  reg  d_valid;
  reg  e_valid;
  wire d_hold;
  wire pipe_busy = a_valid | b_valid | c_valid | d_valid | e_valid;
  wire e_enable  = ~e_valid | put_ready;
  wire advance   = e_enable & ~d_hold;

  always @(posedge clk) begin
    if (rst | start) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      e_valid <= 1'b0;
    end else begin
      if (advance) begin
        a_valid <= item_valid;
        b_valid <= a_valid;
        c_valid <= b_valid;
        d_valid <= c_valid;
      end
      if (e_enable)
        e_valid <= d_valid;
    end
  end

  assign item_ready = advance;
  assign busy = pipe_busy;

  // CLOCK GATES
  wire unit_clk;
  wire a_clk;
  wire b_clk;
  wire c_clk;
  wire d_clk;
  wire e_clk;

  cygnus_clock_gate unit_gate (
    .clk         (clk),
    .enable      (pipe_busy | item_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  cygnus_clock_gate a_gate (
    .clk         (clk),
    .enable      (advance & item_valid),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  cygnus_clock_gate b_gate (
    .clk         (clk),
    .enable      (advance & a_valid),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  cygnus_clock_gate c_gate (
    .clk         (clk),
    .enable      (advance & b_valid),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  cygnus_clock_gate d_gate (
    .clk         (clk),
    .enable      (advance & c_valid),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  cygnus_clock_gate e_gate (
    .clk         (clk),
    .enable      (e_enable & d_valid),
    .test_enable (scan_en),
    .gated_clk   (e_clk)
  );

  // KIND CLASSES
  wire kind_fixed32   = item_kind == 5'd2 || item_kind == 5'd7 || item_kind == 5'd15;
  wire kind_fixed64   = item_kind == 5'd1 || item_kind == 5'd6 || item_kind == 5'd16;
  wire kind_bool      = item_kind == 5'd8;
  wire kind_bytes     = item_kind == 5'd9 || item_kind == 5'd12;
  wire kind_signed32  = item_kind == 5'd5 || item_kind == 5'd14;
  wire kind_zigzag32  = item_kind == 5'd17;
  wire kind_zigzag64  = item_kind == 5'd18;
  wire kind_wide      = item_kind == 5'd3 || item_kind == 5'd4 || kind_zigzag64;
  wire kind_copy      = kind_fixed32 | kind_fixed64 | kind_bool | kind_bytes;

  wire [2:0] wire_type = kind_fixed64 ? 3'd1 :
                         kind_fixed32 ? 3'd5 :
                         kind_bytes   ? 3'd2 :
                                        3'd0;

  wire op_scalar = item_op == ITEM_SCALAR;
  wire op_chunk  = item_op == ITEM_CHUNK;
  wire op_key    = item_op == ITEM_SEND || item_op == ITEM_CLOSE;

  wire [31:0] scalar_key = {item_field, op_key ? 3'd2 : wire_type};
  wire [31:0] byte_valid = ~(32'hFFFF_FFFF << item_count);

  // ELEMENT CONVERSION
  function [63:0] widen32;
    input [31:0] element;
    input        signed_kind;
    input        zigzag_kind;
    begin
      if (zigzag_kind)
        widen32 = {32'd0, element[30:0] ^ {31{element[31]}}, element[31]};
      else if (signed_kind)
        widen32 = {{32{element[31]}}, element};
      else
        widen32 = {32'd0, element};
    end
  endfunction

  function [63:0] widen64;
    input [63:0] element;
    input        zigzag_kind;
    begin
      if (zigzag_kind)
        widen64 = {element[62:0] ^ {63{element[63]}}, element[63]};
      else
        widen64 = element;
    end
  endfunction

  // LANE PREPARATION
  // A scalar takes lane 0 for its key and lane 1 for its value, and a closing key takes lane 0.
  reg [511:0] lane_value;
  reg [7:0]   lane_varint;
  reg [31:0]  lane_length;
  reg [31:0]  copy_word;
  reg [63:0]  scalar_value;
  integer     i;
  integer     k;

  always @* begin
    lane_value = 512'd0;
    lane_varint = 8'd0;
    lane_length = 32'd0;
    copy_word = 32'd0;
    scalar_value = kind_wide ? widen64(item_data[63:0], kind_zigzag64) :
                               widen32(item_data[31:0], kind_signed32, kind_zigzag32);

    if (op_scalar) begin
      lane_value[63:0] = {32'd0, scalar_key};
      lane_varint[0] = 1'b1;
      if (kind_fixed32) begin
        lane_value[127:64] = {32'd0, item_data[31:0]};
        lane_length[7:4] = 4'd4;
      end else if (kind_fixed64) begin
        lane_value[127:64] = item_data[63:0];
        lane_length[7:4] = 4'd8;
      end else if (kind_bool) begin
        lane_value[127:64] = {63'd0, |item_data[7:0]};
        lane_varint[1] = 1'b1;
      end else begin
        lane_value[127:64] = scalar_value;
        lane_varint[1] = 1'b1;
      end
    end else if (op_key) begin
      lane_value[63:0] = {32'd0, scalar_key};
      lane_varint[0] = 1'b1;
    end else if (op_chunk & kind_copy) begin
      for (i = 0; i < 8; i = i + 1) begin
        for (k = 0; k < 4; k = k + 1) begin
          if (kind_bool)
            copy_word[8*k +: 8] = {7'd0, |item_data[32*i + 8*k +: 8] & byte_valid[4*i + k]};
          else
            copy_word[8*k +: 8] = item_data[32*i + 8*k +: 8] & {8{byte_valid[4*i + k]}};
        end
        lane_value[64*i +: 64] = {32'd0, copy_word};
        lane_length[4*i +: 4] = {3'd0, byte_valid[4*i]} + {3'd0, byte_valid[4*i + 1]} +
                                {3'd0, byte_valid[4*i + 2]} + {3'd0, byte_valid[4*i + 3]};
      end
    end else if (op_chunk & kind_wide) begin
      for (i = 0; i < 4; i = i + 1) begin
        lane_value[64*i +: 64] = widen64(item_data[64*i +: 64], kind_zigzag64);
        lane_varint[i] = byte_valid[8*i];
      end
    end else if (op_chunk) begin
      for (i = 0; i < 8; i = i + 1) begin
        lane_value[64*i +: 64] = widen32(item_data[32*i +: 32], kind_signed32, kind_zigzag32);
        lane_varint[i] = byte_valid[4*i];
      end
    end
  end

  // STAGE A
  reg [511:0] a_value;
  reg [7:0]   a_varint;
  reg [31:0]  a_length;
  reg [2:0]   a_op;
  reg [2:0]   a_code;

  always @(posedge a_clk) begin
    a_value <= lane_value;
    a_varint <= lane_varint;
    a_length <= lane_length;
    a_op <= (item_op == ITEM_SCALAR) ? PUT_PLACE : item_op - 3'd1;
    a_code <= item_code;
  end

  // VARINT ENCODING
  // Bytes above the length come out as zero, so the lanes merge with a plain OR.
  function [83:0] varint64;
    input [63:0] value;
    reg   [69:0] padded;
    reg   [9:0]  nonzero;
    reg   [9:0]  above;
    reg   [79:0] bytes;
    reg   [3:0]  length;
    integer      g;
    begin
      padded = {6'd0, value};
      for (g = 0; g < 10; g = g + 1)
        nonzero[g] = |padded[7*g +: 7];
      above[9] = 1'b0;
      for (g = 8; g >= 0; g = g - 1)
        above[g] = above[g + 1] | nonzero[g + 1];
      for (g = 0; g < 10; g = g + 1)
        bytes[8*g +: 8] = {above[g], padded[7*g +: 7]};
      length = 4'd1;
      for (g = 0; g < 9; g = g + 1)
        if (above[g])
          length = g[3:0] + 4'd2;
      varint64 = {length, bytes};
    end
  endfunction

  reg [639:0] lane_bytes;
  reg [31:0]  lane_size;
  reg [83:0]  lane_code;

  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      lane_code = varint64(a_value[64*i +: 64]);
      if (a_varint[i]) begin
        lane_bytes[80*i +: 80] = lane_code[79:0];
        lane_size[4*i +: 4] = lane_code[83:80];
      end else begin
        lane_bytes[80*i +: 80] = {16'd0, a_value[64*i +: 64]};
        lane_size[4*i +: 4] = a_length[4*i +: 4];
      end
    end
  end

  // STAGE B
  reg [639:0] b_bytes;
  reg [31:0]  b_length;
  reg [2:0]   b_op;
  reg [2:0]   b_code;

  always @(posedge b_clk) begin
    b_bytes <= lane_bytes;
    b_length <= lane_size;
    b_op <= a_op;
    b_code <= a_code;
  end

  // PAIR MERGE
  reg [639:0] pair_bytes;
  reg [19:0]  pair_size;
  reg [6:0]   lane_total;

  always @* begin
    lane_total = 7'd0;
    for (i = 0; i < 4; i = i + 1) begin
      pair_bytes[160*i +: 160] = {80'd0, b_bytes[160*i +: 80]} |
                                 ({80'd0, b_bytes[160*i + 80 +: 80]} << {b_length[8*i +: 4], 3'd0});
      pair_size[5*i +: 5] = {1'b0, b_length[8*i +: 4]} + {1'b0, b_length[8*i + 4 +: 4]};
      lane_total = lane_total + {2'd0, pair_size[5*i +: 5]};
    end
  end

  // STAGE C
  reg [639:0] c_bytes;
  reg [19:0]  c_length;
  reg [6:0]   c_total;
  reg [2:0]   c_op;
  reg [2:0]   c_code;

  always @(posedge c_clk) begin
    c_bytes <= pair_bytes;
    c_length <= pair_size;
    c_total <= lane_total;
    c_op <= b_op;
    c_code <= b_code;
  end

  // QUAD MERGE
  wire [319:0] quad_low  = {160'd0, c_bytes[159:0]} |
                           ({160'd0, c_bytes[319:160]} << {c_length[4:0], 3'd0});
  wire [319:0] quad_high = {160'd0, c_bytes[479:320]} |
                           ({160'd0, c_bytes[639:480]} << {c_length[14:10], 3'd0});
  wire [5:0]   quad_low_size  = {1'b0, c_length[4:0]} + {1'b0, c_length[9:5]};
  wire [5:0]   quad_high_size = {1'b0, c_length[14:10]} + {1'b0, c_length[19:15]};
  wire         quad_fits = c_total <= 7'd32;

  // Parts of an oversized line, last elements first: high quad top, high quad, low quad top, low quad.
  wire [3:0]   quad_parts = quad_fits ? 4'd0 :
                            {quad_low_size != 6'd0,
                             quad_low_size > 6'd32,
                             quad_high_size != 6'd0,
                             quad_high_size > 6'd32};

  // STAGE D
  reg [319:0] d_low;
  reg [319:0] d_high;
  reg [5:0]   d_low_size;
  reg [5:0]   d_high_size;
  reg [5:0]   d_total;
  reg         d_fits;
  reg [3:0]   d_parts;       // parts still to send
  reg [2:0]   d_op;
  reg [2:0]   d_code;

  wire [3:0]  part_select = d_parts & ~(d_parts - 4'd1);
  wire        part_last = (d_parts & (d_parts - 4'd1)) == 4'd0;

  assign d_hold = d_valid & ~d_fits & ~part_last;

  always @(posedge d_clk) begin
    d_low <= quad_low;
    d_high <= quad_high;
    d_low_size <= quad_low_size;
    d_high_size <= quad_high_size;
    d_total <= c_total[5:0];
    d_fits <= quad_fits;
    d_op <= c_op;
    d_code <= c_code;
  end

  always @(posedge unit_clk) begin
    if (advance & c_valid)
      d_parts <= quad_parts;
    else if (e_enable & d_hold)
      d_parts <= d_parts & ~part_select;
  end

  // PART SELECT
  wire [255:0] merged = d_low[255:0] | (d_high[255:0] << {d_low_size, 3'd0});
  reg  [255:0] part_data;
  reg  [5:0]   part_count;

  always @* begin
    if (d_fits) begin
      part_data = merged;
      part_count = d_total;
    end else if (part_select[0]) begin
      part_data = {192'd0, d_high[319:256]};
      part_count = d_high_size - 6'd32;
    end else if (part_select[1]) begin
      part_data = d_high[255:0];
      part_count = d_high_size < 6'd32 ? d_high_size : 6'd32;
    end else if (part_select[2]) begin
      part_data = {192'd0, d_low[319:256]};
      part_count = d_low_size - 6'd32;
    end else begin
      part_data = d_low[255:0];
      part_count = d_low_size < 6'd32 ? d_low_size : 6'd32;
    end
  end

  // STAGE E
  reg [255:0] e_data;
  reg [5:0]   e_count;
  reg [2:0]   e_op;
  reg [2:0]   e_code;

  always @(posedge e_clk) begin
    e_data <= part_data;
    e_count <= part_count;
    e_op <= d_op;
    e_code <= d_code;
  end

  assign put_valid = e_valid;
  assign put_op = e_op;
  assign put_data = e_data;
  assign put_count = e_count;
  assign put_key = e_data[39:0];
  assign put_key_length = e_count[2:0];
  assign put_code = e_code;

endmodule
