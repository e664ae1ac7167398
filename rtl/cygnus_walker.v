// Schema walker.
module cygnus_walker (
  input              clk,
  input              rst,
  input              scan_en,

  input              start,
  input      [8:0]   start_type,
  input      [47:0]  start_root,
  input              abort,
  output             busy,

  output reg         tok_valid,
  input              tok_ready,
  output reg [2:0]   tok_op,
  output reg [47:0]  tok_addr,
  output reg [4:0]   tok_kind,
  output reg [28:0]  tok_field,
  output reg [23:0]  tok_length,

  input              rsp_valid,
  input      [63:0]  rsp_data,
  input              rsp_error,

  output             push_valid,
  input              push_ready,
  output     [101:0] push_data,
  output             pop_valid,
  input              pop_ready,
  input      [101:0] pop_data,

  input              table_request,
  input              table_write,
  input              table_header,
  input      [10:0]  table_index,
  input      [63:0]  table_write_data,
  output reg         table_done,
  output     [63:0]  table_read_data
);

  // TOKEN OPS
  localparam OP_SCALAR = 3'd0;
  localparam OP_STREAM = 3'd1;
  localparam OP_READ   = 3'd2;
  localparam OP_OPEN   = 3'd3;
  localparam OP_CLOSE  = 3'd4;
  localparam OP_ERROR  = 3'd5;
  localparam OP_END    = 3'd6;

  // READ kinds: a placed READ keeps its place in the fetch unit's delivery order, a reload does not
  localparam [4:0] READ_PLACED = 5'd0;
  localparam [4:0] READ_RELOAD = 5'd1;

  // STATUS CODES
  localparam READ_ERROR     = 3'd2;
  localparam FRAME_OVERFLOW = 3'd4;
  localparam BAD_OBJECT     = 3'd5;
  localparam BAD_SCHEMA     = 3'd6;

  // STATES
  localparam IDLE            = 5'd0;
  localparam HEADER_READ     = 5'd1;
  localparam HEADER_LOAD     = 5'd2;
  localparam HEADER_TEST     = 5'd3;
  localparam ENTRY_ISSUE     = 5'd4;
  localparam ENTRY_WAIT      = 5'd5;
  localparam RUN             = 5'd6;
  localparam FIELD_READ      = 5'd7;
  localparam FIELD_WAIT      = 5'd8;
  localparam FIELD_DISPATCH  = 5'd9;
  localparam ELEMENT_ADDRESS = 5'd10;
  localparam ELEMENT_SCALAR  = 5'd11;
  localparam ELEMENT_READ    = 5'd12;
  localparam ELEMENT_WAIT    = 5'd13;
  localparam POINTER_CHECK   = 5'd14;
  localparam PUSH            = 5'd15;
  localparam POP             = 5'd16;
  localparam CLOSE_WAIT      = 5'd17;
  localparam RESUME_READ     = 5'd18;
  localparam RESUME_WAIT     = 5'd19;
  localparam FAIL            = 5'd20;
  localparam FINISH          = 5'd21;

  // BIT POSITION PATTERNS
  localparam [63:0] PATTERN0 = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam [63:0] PATTERN1 = 64'hCCCC_CCCC_CCCC_CCCC;
  localparam [63:0] PATTERN2 = 64'hF0F0_F0F0_F0F0_F0F0;
  localparam [63:0] PATTERN3 = 64'hFF00_FF00_FF00_FF00;
  localparam [63:0] PATTERN4 = 64'hFFFF_0000_FFFF_0000;
  localparam [63:0] PATTERN5 = 64'hFFFF_FFFF_0000_0000;

  function [5:0] encode;
    input [63:0] onehot;
    begin
      encode[0] = |(onehot & PATTERN0);
      encode[1] = |(onehot & PATTERN1);
      encode[2] = |(onehot & PATTERN2);
      encode[3] = |(onehot & PATTERN3);
      encode[4] = |(onehot & PATTERN4);
      encode[5] = |(onehot & PATTERN5);
    end
  endfunction

  // Bit i is set when any bit at or above i is set.
  function [63:0] smear_down;
    input [63:0] word;
    begin
      smear_down = word;
      smear_down = smear_down | (smear_down >> 1);
      smear_down = smear_down | (smear_down >> 2);
      smear_down = smear_down | (smear_down >> 4);
      smear_down = smear_down | (smear_down >> 8);
      smear_down = smear_down | (smear_down >> 16);
      smear_down = smear_down | (smear_down >> 32);
    end
  endfunction

  // Bit i is set when any bit at or below i is set.
  function [63:0] smear_up;
    input [63:0] word;
    begin
      smear_up = word;
      smear_up = smear_up | (smear_up << 1);
      smear_up = smear_up | (smear_up << 2);
      smear_up = smear_up | (smear_up << 4);
      smear_up = smear_up | (smear_up << 8);
      smear_up = smear_up | (smear_up << 16);
      smear_up = smear_up | (smear_up << 32);
    end
  endfunction

  // Low address bits kept by an alignment shift of 0, 2 or 3
  function [2:0] keep_low;
    input [1:0] shift;
    begin
      keep_low = {shift != 2'd3, shift == 2'd0, shift == 2'd0};
    end
  endfunction

  // CONTROL STATE
  reg  [4:0]   state;
  reg          p_valid;
  reg          r_valid;
  reg          q_valid;
  reg          d_valid;
  reg          scan_active;
  reg          next_valid;
  reg          prefetch_pending;
  reg          prefetch_discard;
  reg          answer_valid;
  reg          table_stage;
  reg          tail_empty;      // last present field wrote nothing

  // JOB CONTEXT
  reg  [47:3]  base;
  reg  [8:0]   object_type;
  reg          root_bad;
  reg  [7:0]   depth;
  reg  [10:0]  first;
  reg  [11:0]  count;
  reg          header_valid;
  reg  [5:0]   word_total;
  reg  [5:0]   entry_issued;
  reg          found;
  reg  [10:0]  lowest;
  reg  [10:0]  resume_position;
  reg  [2:0]   code;

  // PRESENCE SCAN
  reg  [63:0]  scan_word;
  reg  [4:0]   scan_index;
  reg  [63:0]  next_word;

  // DESCRIPTOR PIPELINE
  reg  [10:0]  p_position;
  reg  [10:0]  r_position;
  reg  [10:0]  r_index;
  reg          r_last;
  reg  [10:0]  q_position;
  reg          q_last;
  reg          q_fresh;
  reg  [63:0]  q_hold;
  reg  [2:0]   read_bank;
  reg          header_bank;
  reg          table_header_held;
  reg  [10:0]  d_position;
  reg          d_last;
  reg  [28:0]  d_field;
  reg  [4:0]   d_kind;
  reg          d_repeated;
  reg          d_packed;
  reg          d_string;
  reg          d_message;
  reg  [1:0]   d_shift;
  reg  [8:0]   d_child;
  reg  [15:0]  d_offset;
  reg          d_bad;

  // CURRENT FIELD
  reg  [28:0]  field_number;
  reg  [4:0]   field_kind;
  reg  [8:0]   field_child;
  reg  [10:0]  field_position;
  reg          field_last;
  reg          field_repeated;
  reg          field_packed;
  reg          field_string;
  reg          field_message;
  reg  [1:0]   field_shift;
  reg          field_continue;
  reg  [47:3]  read_address;
  reg  [1:0]   read_count;
  reg  [5:0]   answer_count;
  reg  [63:0]  answer;
  reg  [47:0]  word0;
  reg  [23:0]  word1;
  reg  [23:0]  element_index;
  reg  [47:0]  element_address;

  // CLOCK GATE
  wire gated_clk;

  cygnus_clock_gate gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign busy = start | (state != IDLE) | tok_valid | table_request | table_stage | table_done;

  // HANDSHAKE TERMS
  wire live = (state != IDLE) & (state != FINISH);
  wire stop = live & (abort | (rsp_valid & rsp_error));
  // A presence reload has no place in the fetch unit's delivery order, so its failure is sent
  // from here as an ERROR token.
  wire reload_failed = stop & ~abort & prefetch_pending;
  wire token_free = ~tok_valid | tok_ready;
  wire prefetch_want = scan_active & ~next_valid & ~prefetch_pending & (scan_index > lowest[10:6]);
  wire run_ready = (state == RUN) & token_free & ~stop;
  wire prefetch_issue = run_ready & prefetch_want;
  wire run_take = run_ready & ~prefetch_want & d_valid;
  wire close_take = (state == CLOSE_WAIT) & token_free & d_valid & ~stop;
  wire d_take = run_take | close_take;
  wire advance = ~d_valid | d_take;
  wire d_simple = ~d_bad & ~d_repeated & ~d_string & ~d_message;
  wire take_field = (run_take & ~d_simple & ~d_bad) | (close_take & (element_index != 24'd0));
  wire push_take = (state == PUSH) & push_ready & ~stop;
  wire flush = push_take;
  wire depth_zero = (depth == 8'd0);
  wire run_last = (state == RUN) & d_valid & d_simple & d_last & ~depth_zero;
  wire element_last = (state == ELEMENT_SCALAR) & (element_index == 24'd0) & field_last & ~depth_zero;
  wire close_last = (state == CLOSE_WAIT) & d_valid & d_last & (element_index == 24'd0) & ~depth_zero;
  wire pop_early = (run_last & run_take) | (element_last & token_free & ~stop) | (close_last & close_take);
  wire pop_take = pop_ready & ~stop & ((state == POP) | pop_early);

  // SRAM OUTPUTS
  wire [63:0] descriptor_read [0:7];
  wire [31:0] header_read [0:1];
  wire [63:0] descriptor_out = descriptor_read[read_bank];
  wire [31:0] header_out = header_read[header_bank];

  // DESCRIPTOR TABLE
  wire       walk_read = r_valid & advance & live;
  wire [7:0] descriptor_address = table_request ? table_index[7:0] : r_index[7:0];
  wire       table_write_now = table_request & table_write;

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : descriptor_bank
      wire enable = (table_request & ~table_header & (table_index[10:8] == bank[2:0])) |
                    (walk_read & (r_index[10:8] == bank[2:0]));

      cygnus_sram_256x64 ram (
        .clk        (clk),
        .enable     (enable),
        .write      (table_write_now),
        .address    (descriptor_address),
        .write_data (table_write_data),
        .read_data  (descriptor_read[bank])
      );
    end
  endgenerate

  // HEADER TABLE
  wire [7:0] header_address = table_request ? table_index[7:0] : object_type[7:0];

  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : header_bank_ram
      wire enable = (table_request & table_header & (table_index[8] == bank[0])) |
                    ((state == HEADER_READ) & (object_type[8] == bank[0]));

      cygnus_sram_256x32 ram (
        .clk        (clk),
        .enable     (enable),
        .write      (table_write_now),
        .address    (header_address),
        .write_data (table_write_data[31:0]),
        .read_data  (header_read[bank])
      );
    end
  endgenerate

  assign table_read_data = q_hold;

  // DESCRIPTOR DECODE
  wire [60:0] descriptor_q = q_fresh ? descriptor_out[60:0] : q_hold[60:0];
  wire        descriptor_valid = q_fresh ? descriptor_out[63] : q_hold[63];
  wire [4:0]  q_kind = descriptor_q[33:29];
  wire        q_repeated = descriptor_q[34];
  wire        q_packed = descriptor_q[35];
  wire [15:0] q_offset = descriptor_q[51:36];
  wire        q_wide = (q_kind == 5'd1) | (q_kind == 5'd3) | (q_kind == 5'd4) | (q_kind == 5'd6) |
                       (q_kind == 5'd16) | (q_kind == 5'd18);
  wire        q_narrow = (q_kind == 5'd2) | (q_kind == 5'd5) | (q_kind == 5'd7) | (q_kind == 5'd13) |
                         (q_kind == 5'd14) | (q_kind == 5'd15) | (q_kind == 5'd17);
  wire        q_byte = (q_kind == 5'd8);
  wire        q_string = (q_kind == 5'd9) | (q_kind == 5'd12);
  wire        q_message = (q_kind == 5'd11);
  wire        q_scalar = q_wide | q_narrow | q_byte;
  wire [1:0]  q_shift = q_wide ? 2'd3 : (q_narrow ? 2'd2 : 2'd0);
  wire        q_bad = ~descriptor_valid | (descriptor_q[28:0] == 29'd0) | ~(q_scalar | q_string | q_message) |
                      (q_packed & ~(q_repeated & q_scalar));
  wire [2:0]  q_keep = (q_scalar & ~q_repeated) ? keep_low(q_shift) : 3'b000;

  // PRESENCE WORDS
  wire [63:0] top_mask = (count[5:0] == 6'd0) ? {64{1'b1}} : ~({64{1'b1}} << count[5:0]);
  wire        answer_top = (answer_count == word_total - 6'd1);
  wire [63:0] presence = answer_top ? (answer & top_mask) : answer;
  wire [63:0] presence_lowest = presence & ~(smear_up(presence) << 1);
  wire        entry_answer = answer_valid & ((state == ENTRY_ISSUE) | (state == ENTRY_WAIT));
  wire [63:0] resume_mask = ~({64{1'b1}} << resume_position[5:0]);

  // SCAN STEP
  wire [63:0] scan_above = smear_down(scan_word) >> 1;
  wire [63:0] scan_highest = scan_word & ~scan_above;
  wire [63:0] scan_rest = scan_word & scan_above;
  wire        scan_nonzero = |scan_word;
  wire        scan_emit = advance & scan_active & scan_nonzero & live;
  wire        scan_next = next_valid & scan_active & (scan_emit ? ~|scan_rest : ~scan_nonzero);

  // PREFETCH LANDING
  wire prefetch_land = rsp_valid & prefetch_pending;

  // ADDRESSES
  wire [4:0]  word_select = (state == ENTRY_ISSUE) ? entry_issued[4:0] :
                            ((state == RESUME_READ) ? resume_position[10:6] : scan_index - 5'd1);
  wire [47:3] word_address = base + {40'd0, word_select};
  wire [47:0] slot_address = {base + {32'd0, d_offset[15:3]}, d_offset[2:0]};
  wire [2:0]  field_keep = (field_string | field_message) ? 3'b000 : keep_low(field_shift);
  wire [47:0] array_address = {word0[47:3], word0[2:0] & field_keep};
  wire [2:0]  element_shift = field_string ? 3'd4 : (field_message ? 3'd3 : {1'b0, field_shift});
  wire [47:0] element_first = array_address + ({24'd0, element_index} << element_shift);
  wire [4:0]  element_stride = field_string ? 5'd16 : (5'd1 << field_shift);
  wire [47:0] element_next = element_address - {43'd0, element_stride};
  wire        element_final = (element_index == 24'd0);
  wire        packed_saturate = ((field_shift == 2'd3) & (|word1[23:21])) | ((field_shift == 2'd2) & (|word1[23:22]));
  wire [23:0] packed_length = packed_saturate ? 24'hFFFFF8 : (word1 << field_shift);

  // READ GROUPS
  wire       read_single = ((state == FIELD_READ) | (state == FIELD_WAIT)) ?
                           (field_continue | (field_message & ~field_repeated)) : ~field_string;
  wire [1:0] reads_needed = read_single ? 2'd1 : 2'd2;
  wire       read_final = (read_count == reads_needed - 2'd1);
  wire       answers_done = (answer_count == {4'd0, reads_needed});

  // HEADER CHECK
  wire [12:0] header_span = {2'b00, first} + {1'b0, count};
  wire        header_good = header_valid & (header_span <= 13'd2048);

  // FRAME PORTS
  assign push_valid = (state == PUSH);
  assign push_data = {first, element_index, lowest, field_position, base};
  // A child's last scalar or close pops the parent's frame as it leaves, so the next close follows
  // closely. The frame stack takes a pop whenever it is ready, so an early pop is offered only in
  // the cycle in which its token leaves.
  assign pop_valid = (state == POP) | pop_early;

  wire [44:0] pop_base = pop_data[44:0];
  wire [10:0] pop_resume = pop_data[55:45];
  wire [10:0] pop_lowest = pop_data[66:56];
  wire [23:0] pop_repeat = pop_data[90:67];
  wire [10:0] pop_first = pop_data[101:91];

  // TOKEN SELECT
  reg        emit;
  reg [2:0]  emit_op;
  reg [47:0] emit_addr;
  reg [4:0]  emit_kind;
  reg [28:0] emit_field;
  reg [23:0] emit_length;

  always @* begin
    emit = 1'b0;
    emit_op = OP_READ;
    emit_addr = {read_address, 3'b000};
    emit_kind = field_kind;
    emit_field = field_number;
    emit_length = word1;

    case (state)
      HEADER_TEST: begin
        emit = token_free & header_good & ~depth_zero;
        emit_op = OP_OPEN;
      end

      ENTRY_ISSUE: begin
        emit = token_free & (entry_issued != word_total);
        emit_addr = {word_address, 3'b000};
        emit_kind = READ_PLACED;
      end

      RUN: begin
        if (prefetch_want) begin
          emit = token_free;
          emit_addr = {word_address, 3'b000};
          emit_kind = READ_RELOAD;
        end else begin
          emit = token_free & d_valid & d_simple;
          emit_op = OP_SCALAR;
          emit_addr = slot_address;
          emit_kind = d_kind;
          emit_field = d_field;
        end
      end

      FIELD_READ, ELEMENT_READ: begin
        emit = token_free;
        emit_kind = READ_PLACED;
      end

      FIELD_DISPATCH: begin
        emit_op = OP_STREAM;
        emit_addr = field_repeated ? array_address : word0;
        if (field_repeated) begin
          emit = token_free & field_packed & (word1 != 24'd0);
          emit_length = packed_length;
        end else begin
          emit = token_free & field_string;
        end
      end

      ELEMENT_SCALAR: begin
        emit = token_free;
        emit_op = OP_SCALAR;
        emit_addr = element_address;
      end

      ELEMENT_WAIT: begin
        emit = token_free & answers_done & field_string;
        emit_op = OP_STREAM;
        emit_addr = word0;
      end

      CLOSE_WAIT: begin
        emit = token_free & d_valid;
        emit_op = OP_CLOSE;
        emit_kind = {4'd0, tail_empty};
        emit_field = d_field;
      end

      RESUME_READ: begin
        emit = token_free;
        emit_addr = {word_address, 3'b000};
        emit_kind = READ_PLACED;
      end

      FAIL: begin
        emit = token_free;
        emit_op = OP_ERROR;
        emit_kind = {2'b00, code};
      end

      FINISH: begin
        emit = token_free;
        emit_op = OP_END;
      end

      default: begin
        emit = 1'b0;
      end
    endcase

    if (stop)
      emit = 1'b0;
  end

  // NEXT STATE
  reg [4:0] state_next;
  reg [2:0] code_next;
  wire [4:0] object_end = depth_zero ? FINISH : POP;
  wire [4:0] field_end = field_last ? object_end : RUN;

  always @* begin
    state_next = state;
    code_next = code;

    case (state)
      IDLE: begin
        if (start)
          state_next = HEADER_READ;
      end

      HEADER_READ: begin
        state_next = HEADER_LOAD;
      end

      HEADER_LOAD: begin
        state_next = HEADER_TEST;
      end

      HEADER_TEST: begin
        if (~header_good) begin
          state_next = FAIL;
          code_next = BAD_SCHEMA;
        end else if (depth_zero & root_bad) begin
          state_next = FAIL;
          code_next = BAD_OBJECT;
        end else if (depth_zero | token_free) begin
          state_next = ENTRY_ISSUE;
        end
      end

      ENTRY_ISSUE: begin
        if (entry_issued == word_total)
          state_next = ENTRY_WAIT;
      end

      ENTRY_WAIT: begin
        if (answer_count == word_total)
          state_next = found ? RUN : object_end;
      end

      RUN: begin
        if (run_take) begin
          if (d_bad) begin
            state_next = FAIL;
            code_next = BAD_SCHEMA;
          end else if (~d_simple) begin
            state_next = FIELD_READ;
          end else if (d_last) begin
            state_next = pop_take ? CLOSE_WAIT : object_end;
          end
        end
      end

      FIELD_READ: begin
        if (emit & read_final)
          state_next = FIELD_WAIT;
      end

      FIELD_WAIT: begin
        if (answers_done)
          state_next = field_continue ? ELEMENT_ADDRESS : FIELD_DISPATCH;
      end

      FIELD_DISPATCH: begin
        if (~field_repeated) begin
          if (field_message)
            state_next = POINTER_CHECK;
          else if (emit)
            state_next = field_end;
        end else if (word1 == 24'd0) begin
          state_next = field_end;
        end else if (field_packed) begin
          if (emit)
            state_next = field_end;
        end else begin
          state_next = ELEMENT_ADDRESS;
        end
      end

      ELEMENT_ADDRESS: begin
        state_next = (field_string | field_message) ? ELEMENT_READ : ELEMENT_SCALAR;
      end

      ELEMENT_SCALAR: begin
        if (emit & element_final)
          state_next = pop_take ? CLOSE_WAIT : field_end;
      end

      ELEMENT_READ: begin
        if (emit & read_final)
          state_next = ELEMENT_WAIT;
      end

      ELEMENT_WAIT: begin
        if (answers_done) begin
          if (field_message)
            state_next = POINTER_CHECK;
          else if (emit)
            state_next = element_final ? field_end : ELEMENT_READ;
        end
      end

      POINTER_CHECK: begin
        if ((word0 == 48'd0) | (word0[2:0] != 3'd0)) begin
          state_next = FAIL;
          code_next = BAD_OBJECT;
        end else if (depth[7]) begin
          state_next = FAIL;
          code_next = FRAME_OVERFLOW;
        end else begin
          state_next = PUSH;
        end
      end

      PUSH: begin
        if (push_take)
          state_next = HEADER_READ;
      end

      POP: begin
        if (pop_take)
          state_next = CLOSE_WAIT;
      end

      CLOSE_WAIT: begin
        if (close_take) begin
          if (element_index != 24'd0)
            state_next = FIELD_READ;
          else if (d_last)
            state_next = pop_take ? CLOSE_WAIT : object_end;
          else
            state_next = RESUME_READ;
        end
      end

      RESUME_READ: begin
        if (emit)
          state_next = RESUME_WAIT;
      end

      RESUME_WAIT: begin
        if (answer_valid)
          state_next = RUN;
      end

      FAIL: begin
        if (emit)
          state_next = FINISH;
      end

      FINISH: begin
        if (emit)
          state_next = IDLE;
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    if (reload_failed) begin
      state_next = FAIL;
      code_next = READ_ERROR;
    end else if (stop) begin
      state_next = FINISH;
    end
  end

  // CONTROL REGISTERS
  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      tok_valid <= 1'b0;
      p_valid <= 1'b0;
      r_valid <= 1'b0;
      q_valid <= 1'b0;
      d_valid <= 1'b0;
      scan_active <= 1'b0;
      next_valid <= 1'b0;
      prefetch_pending <= 1'b0;
      prefetch_discard <= 1'b0;
      answer_valid <= 1'b0;
      table_stage <= 1'b0;
      table_done <= 1'b0;
      tail_empty <= 1'b0;
    end else begin
      state <= state_next;

      // token
      if (emit)
        tok_valid <= 1'b1;
      else if (tok_ready)
        tok_valid <= 1'b0;

      // pipeline
      if (~live | flush) begin
        p_valid <= 1'b0;
        r_valid <= 1'b0;
        q_valid <= 1'b0;
        d_valid <= 1'b0;
      end else if (pop_take) begin
        r_valid <= 1'b1;
        q_valid <= 1'b0;
        d_valid <= 1'b0;
      end else if (advance) begin
        p_valid <= scan_emit;
        r_valid <= p_valid;
        q_valid <= r_valid;
        d_valid <= q_valid;
      end

      // scan
      if (~live | flush | pop_take)
        scan_active <= 1'b0;
      else if (((state == ENTRY_WAIT) & (answer_count == word_total) & found) | ((state == RESUME_WAIT) & answer_valid))
        scan_active <= 1'b1;

      if (~live | flush | pop_take)
        next_valid <= 1'b0;
      else if (entry_answer & (answer_count == word_total - 6'd2))
        next_valid <= 1'b1;
      else if (prefetch_land & ~prefetch_discard)
        next_valid <= 1'b1;
      else if (scan_next)
        next_valid <= 1'b0;

      // prefetch
      if (start) begin
        prefetch_pending <= 1'b0;
        prefetch_discard <= 1'b0;
      end else if (prefetch_land) begin
        prefetch_pending <= 1'b0;
        prefetch_discard <= 1'b0;
      end else if (prefetch_issue) begin
        prefetch_pending <= 1'b1;
      end else if (flush & prefetch_pending) begin
        prefetch_discard <= 1'b1;
      end

      // answers
      answer_valid <= rsp_valid & live & ~prefetch_pending & ~rsp_error;

      // empty repeated field
      if (emit & (emit_op != OP_READ))
        tail_empty <= 1'b0;
      else if ((state == FIELD_DISPATCH) & field_repeated & (word1 == 24'd0))
        tail_empty <= 1'b1;

      // table access
      table_stage <= table_request;
      table_done <= table_stage;
    end
  end

  // DATAPATH REGISTERS
  always @(posedge gated_clk) begin
    // job start
    if (start) begin
      base <= start_root[47:3];
      object_type <= start_type;
      root_bad <= (start_root == 48'd0) | (start_root[2:0] != 3'd0);
      depth <= 8'd0;
    end

    code <= code_next;

    // token
    if (emit) begin
      tok_op <= emit_op;
      tok_addr <= emit_addr;
      tok_kind <= emit_kind;
      tok_field <= emit_field;
      tok_length <= emit_length;
    end

    // header
    if (state == HEADER_READ)
      header_bank <= object_type[8];
    else if (table_request)
      header_bank <= table_index[8];

    if (state == HEADER_LOAD) begin
      first <= header_out[10:0];
      count <= header_out[22:11];
      header_valid <= header_out[31];
    end

    if (state == HEADER_TEST) begin
      word_total <= count[11:6] + {5'd0, count[5:0] != 6'd0};
      entry_issued <= 6'd0;
      answer_count <= 6'd0;
      found <= 1'b0;
    end

    // entry reads
    if ((state == ENTRY_ISSUE) & emit)
      entry_issued <= entry_issued + 6'd1;

    // answers
    if (rsp_valid)
      answer <= rsp_data;

    if (answer_valid) begin
      answer_count <= answer_count + 6'd1;
      if (answer_count == 6'd0)
        word0 <= answer[47:0];
      else
        word1 <= answer[23:0];
    end

    // presence
    if (entry_answer) begin
      if (~found & (|presence)) begin
        found <= 1'b1;
        lowest <= {answer_count[4:0], encode(presence_lowest)};
      end
      if (answer_top) begin
        scan_word <= presence;
        scan_index <= answer_count[4:0];
      end
      if (answer_count == word_total - 6'd2)
        next_word <= answer;
    end

    if ((state == RESUME_WAIT) & answer_valid) begin
      scan_word <= answer & resume_mask;
      scan_index <= resume_position[10:6];
    end

    if (prefetch_land & ~prefetch_discard)
      next_word <= rsp_data;

    if (scan_emit) begin
      p_position <= {scan_index, encode(scan_highest)};
      if (scan_next)
        scan_word <= next_word;
      else
        scan_word <= scan_rest;
    end else if (scan_next) begin
      scan_word <= next_word;
    end

    if (scan_next)
      scan_index <= scan_index - 5'd1;

    // pipeline
    if (pop_take) begin
      r_position <= pop_resume;
      r_index <= pop_first + pop_resume;
      r_last <= (pop_resume == pop_lowest);
    end else if (advance) begin
      r_position <= p_position;
      r_index <= first + p_position;
      r_last <= (p_position == lowest);
    end

    if (walk_read)
      read_bank <= r_index[10:8];
    else if (table_request)
      read_bank <= table_index[10:8];

    if (table_request)
      table_header_held <= table_header;

    if (advance) begin
      q_position <= r_position;
      q_last <= r_last;
      q_fresh <= 1'b1;
    end else if (q_fresh) begin
      q_fresh <= 1'b0;
    end

    if (table_stage)
      q_hold <= table_header_held ? {32'd0, header_out} : descriptor_out;
    else if (~advance & q_fresh)
      q_hold <= descriptor_out;

    if (advance) begin
      d_position <= q_position;
      d_last <= q_last;
      d_field <= descriptor_q[28:0];
      d_kind <= q_kind;
      d_repeated <= q_repeated;
      d_packed <= q_packed;
      d_string <= q_string;
      d_message <= q_message;
      d_shift <= q_shift;
      d_child <= descriptor_q[60:52];
      d_offset <= {q_offset[15:3], q_offset[2:0] & q_keep};
      d_bad <= q_bad;
    end

    // field intake
    if (take_field) begin
      field_number <= d_field;
      field_kind <= d_kind;
      field_child <= d_child;
      field_position <= d_position;
      field_last <= d_last;
      field_repeated <= d_repeated;
      field_packed <= d_packed;
      field_string <= d_string;
      field_message <= d_message;
      field_shift <= d_shift;
      field_continue <= close_take;
      read_address <= slot_address[47:3];
      read_count <= 2'd0;
      answer_count <= 6'd0;
    end

    // slot reads
    if (((state == FIELD_READ) | (state == ELEMENT_READ)) & emit) begin
      read_address <= read_address + 45'd1;
      read_count <= read_count + 2'd1;
    end

    // field dispatch
    if (state == FIELD_DISPATCH) begin
      if (field_repeated)
        element_index <= word1 - 24'd1;
      else
        element_index <= 24'd0;
    end

    // elements
    if (state == ELEMENT_ADDRESS) begin
      element_address <= element_first;
      read_address <= element_first[47:3];
      read_count <= 2'd0;
      answer_count <= 6'd0;
    end

    if ((state == ELEMENT_SCALAR) & emit) begin
      element_address <= element_next;
      element_index <= element_index - 24'd1;
    end

    if ((state == ELEMENT_WAIT) & emit & ~element_final) begin
      element_address <= element_next;
      element_index <= element_index - 24'd1;
      read_address <= element_next[47:3];
      read_count <= 2'd0;
      answer_count <= 6'd0;
    end

    // child entry
    if (push_take) begin
      base <= word0[47:3];
      object_type <= field_child;
      depth <= depth + 8'd1;
    end

    // parent return
    if (pop_take) begin
      base <= pop_base;
      first <= pop_first;
      lowest <= pop_lowest;
      resume_position <= pop_resume;
      element_index <= pop_repeat;
      depth <= depth - 8'd1;
    end

    if (close_take & (element_index != 24'd0))
      element_index <= element_index - 24'd1;

    if ((state == RESUME_READ) & emit)
      answer_count <= 6'd0;
  end

endmodule
