// Frame stack with the top frames in flops and the rest in SRAM.
module cygnus_frames (
  input          clk,
  input          rst,
  input          scan_en,
  input          start,

  input          push_valid,
  output         push_ready,
  input  [101:0] push_data,
  input          pop_valid,
  output         pop_ready,
  output [101:0] pop_data,

  input          open_valid,
  output         open_ready,
  input  [23:0]  open_mark,
  input          close_valid,
  output         close_ready,
  output [23:0]  close_mark
);

  // DEPTHS AND TAGS
  reg  [7:0]   walker_depth;
  reg  [7:0]   backend_depth;
  reg  [6:0]   context_tag [0:3];   // frame whose context the slot holds
  reg  [3:0]   context_held;
  reg  [6:0]   mark_tag [0:3];      // frame whose end offset the slot holds
  reg  [2:0]   pending [0:3];       // pushes of the slot's frames not yet opened
  reg          pop_fetched;
  reg          close_fetched;

  // SLOT STORAGE
  wire [101:0] slot_context [0:3];
  wire [23:0]  slot_mark [0:3];

  // SRAM
  wire [63:0]  low_read;
  // The top two bits of the high word are spare.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0]  high_read;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [101:0] sram_context = {high_read[37:0], low_read};
  wire [23:0]  sram_mark = high_read[61:38];

  // WALKER SIDE
  wire [6:0] push_frame = walker_depth[6:0];
  wire [1:0] push_slot = push_frame[1:0];
  wire [6:0] pop_frame = walker_depth[6:0] - 7'd1;
  wire [1:0] pop_slot = pop_frame[1:0];
  wire       pop_resident = context_held[pop_slot] & (context_tag[pop_slot] == pop_frame);

  // A push into a slot still holding a live shallower frame spills that frame, which is
  // allowed only once every push of the slot's frames has had its end offset written.
  wire       spill_needed = context_held[push_slot] & (context_tag[push_slot] < push_frame);

  // PLACE SIDE
  wire [6:0] close_frame = backend_depth[6:0] - 7'd1;
  wire [1:0] close_slot = close_frame[1:0];
  wire       close_resident = (mark_tag[close_slot] == close_frame);
  wire [1:0] open_slot = backend_depth[1:0];

  // SRAM ARBITRATION
  wire close_read = close_valid & ~close_resident & ~close_fetched;
  wire pop_read = pop_valid & ~pop_resident & ~pop_fetched & ~close_read;
  wire push_allowed = (backend_depth <= walker_depth) & (pending[push_slot] != 3'd7) &
                      ~(spill_needed & ((pending[push_slot] != 3'd0) | close_read));
  wire spill_write = push_valid & push_allowed & spill_needed;

  // HANDSHAKES
  assign push_ready = push_allowed;
  assign pop_ready = pop_valid & (pop_resident | pop_fetched);
  assign pop_data = pop_fetched ? sram_context : slot_context[pop_slot];
  assign open_ready = ~close_valid;
  assign close_ready = close_valid & (close_resident | close_fetched);
  assign close_mark = close_fetched ? sram_mark : slot_mark[close_slot];

  wire push_take = push_valid & push_ready;
  wire pop_take = pop_valid & pop_ready;
  wire open_take = open_valid & open_ready;
  wire close_take = close_valid & close_ready;

  // SPILL MACROS
  wire       sram_enable = close_read | pop_read | spill_write;
  wire [6:0] sram_address = close_read ? close_frame : (pop_read ? pop_frame : context_tag[push_slot]);

  cygnus_sram_128x64 low_ram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (spill_write),
    .address    (sram_address),
    .write_data (slot_context[push_slot][63:0]),
    .read_data  (low_read)
  );

  cygnus_sram_128x64 high_ram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (spill_write),
    .address    (sram_address),
    .write_data ({2'b00, slot_mark[push_slot], slot_context[push_slot][101:64]}),
    .read_data  (high_read)
  );

  // FLOP SLOTS
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : frame_slot
      wire        push_here = push_take & (push_slot == slot[1:0]);
      wire        open_here = open_take & (open_slot == slot[1:0]);
      wire        slot_clk;
      reg [101:0] context_data;
      reg [23:0]  mark_data;

      cygnus_clock_gate gate (
        .clk         (clk),
        .enable      (push_here | open_here | rst),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        if (push_here)
          context_data <= push_data;
        if (open_here)
          mark_data <= open_mark;
      end

      assign slot_context[slot] = context_data;
      assign slot_mark[slot] = mark_data;
    end
  endgenerate

  // BOOKKEEPING
  integer i;

  always @(posedge clk) begin
    if (rst | start) begin
      walker_depth <= 8'd0;
      backend_depth <= 8'd0;
      context_held <= 4'd0;
      pop_fetched <= 1'b0;
      close_fetched <= 1'b0;
      for (i = 0; i < 4; i = i + 1)
        pending[i] <= 3'd0;
    end else begin
      walker_depth <= walker_depth + {7'd0, push_take} - {7'd0, pop_take};
      backend_depth <= backend_depth + {7'd0, open_take} - {7'd0, close_take};
      pop_fetched <= pop_read;
      close_fetched <= close_read;

      if (push_take)
        context_held[push_slot] <= 1'b1;

      for (i = 0; i < 4; i = i + 1)
        pending[i] <= pending[i] + {2'd0, push_take & (push_slot == i[1:0])} -
                      {2'd0, open_take & (open_slot == i[1:0])};
    end
  end

  always @(posedge clk) begin
    if (push_take)
      context_tag[push_slot] <= push_frame;
    if (open_take)
      mark_tag[open_slot] <= backend_depth[6:0];
  end

endmodule
