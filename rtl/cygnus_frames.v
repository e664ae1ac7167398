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
  reg  [6:0]   context_tag [0:3];   // frame whose context the slot holds, or last popped from it
  reg  [3:0]   context_held;
  reg  [3:0]   context_clean;       // context read back from the SRAM entry of its tag
  reg  [6:0]   mark_tag [0:3];      // frame whose end offset the slot holds, or last closed from it
  reg  [2:0]   pending [0:3];       // pushes of the slot's frames not yet opened
  reg          pop_fetched;
  reg          close_fetched;

  // REFILLS
  reg  [3:0]   context_wanted;      // slot waits for the context of the frame four below its tag
  reg  [3:0]   mark_wanted;         // slot waits for the end offset of the frame four below its tag
  reg          fill_context;        // SRAM word now read refills a context slot
  reg          fill_mark;           // SRAM word now read refills a mark slot
  reg  [6:0]   fill_frame;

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

  // A push into a slot still holding a live shallower frame spills that frame. Unless the slot was
  // refilled from the SRAM, the frame is written there, which is allowed only once every push of the
  // slot's frames has had its end offset written.
  wire       spill_needed = context_held[push_slot] & (context_tag[push_slot] < push_frame);
  wire       spill_dirty = spill_needed & ~context_clean[push_slot];

  // PLACE SIDE
  wire [6:0] close_frame = backend_depth[6:0] - 7'd1;
  wire [1:0] close_slot = close_frame[1:0];
  wire       close_resident = (mark_tag[close_slot] == close_frame);
  wire [1:0] open_slot = backend_depth[1:0];

  // HANDSHAKES
  assign pop_ready = pop_valid & (pop_resident | pop_fetched);
  assign pop_data = pop_fetched ? sram_context : slot_context[pop_slot];
  assign open_ready = ~close_valid;
  assign close_ready = close_valid & (close_resident | close_fetched);
  assign close_mark = close_fetched ? sram_mark : slot_mark[close_slot];

  wire pop_take = pop_valid & pop_ready;
  wire open_take = open_valid & open_ready;
  wire close_take = close_valid & close_ready;

  // REFILL REQUESTS
  // A pop or close of frame f stores a request for frame f - 4, the next live frame of its slot.
  // Requests are read from the next cycle on, to keep the handshakes off the SRAM pins. A slot whose
  // frame has just been read back for a pop or close drops its old request.
  wire [3:0] pop_bit = 4'd1 << pop_slot;
  wire [3:0] close_bit = 4'd1 << close_slot;
  wire       pop_refill = pop_take & (pop_frame[6:2] != 5'd0);
  wire       close_refill = close_take & (close_frame[6:2] != 5'd0);
  wire [3:0] context_request = context_wanted & ~(pop_fetched ? pop_bit : 4'd0);
  wire [3:0] mark_request = mark_wanted & ~(close_fetched ? close_bit : 4'd0);
  wire       context_stored = |context_request;
  wire       mark_stored = |mark_request;

  // Slot of the next frame to pop or close first, then the slots below it
  function [1:0] soonest;
    input [3:0] request;
    input [1:0] next;
    reg   [1:0] below;
    integer     k;
    begin
      soonest = next;
      for (k = 3; k >= 0; k = k - 1) begin
        below = next - k[1:0];
        if (request[below])
          soonest = below;
      end
    end
  endfunction

  wire [1:0] context_slot = soonest(context_request, pop_slot);
  wire [1:0] mark_slot = soonest(mark_request, close_slot);
  wire [6:0] context_target = context_tag[context_slot] - 7'd4;
  wire [6:0] mark_target = mark_tag[mark_slot] - 7'd4;

  // SRAM ARBITRATION
  wire close_read = close_valid & ~close_resident & ~close_fetched;
  wire pop_read = pop_valid & ~pop_resident & ~pop_fetched & ~close_read;
  wire mark_read = ~close_read & ~pop_read & mark_stored;
  wire context_read = ~close_read & ~pop_read & ~mark_stored & context_stored;
  wire sram_read = close_read | pop_read | mark_read | context_read;

  // The walker never offers a push and a pop together, so in a push cycle every read comes from a
  // close or a stored request.
  wire refill_busy = close_read | mark_stored | context_stored;
  wire push_allowed = (backend_depth <= walker_depth) & (pending[push_slot] != 3'd7) &
                      ~(spill_dirty & ((pending[push_slot] != 3'd0) | refill_busy));
  wire spill_write = push_valid & push_allowed & spill_dirty;

  assign push_ready = push_allowed;
  wire   push_take = push_valid & push_ready;

  // SPILL MACROS
  wire       sram_enable = sram_read | spill_write;
  wire [6:0] sram_address = close_read ? close_frame :
                            pop_read ? pop_frame :
                            mark_read ? mark_target :
                            context_read ? context_target : context_tag[push_slot];

  // Any read of a frame serves the refills waiting for that frame.
  wire [1:0] read_slot = sram_address[1:0];
  wire       context_served = sram_read & context_request[read_slot] &
                              (context_tag[read_slot] - 7'd4 == sram_address);
  wire       mark_served = sram_read & mark_request[read_slot] & (mark_tag[read_slot] - 7'd4 == sram_address);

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
  // A push or open into a slot in the cycle its refill lands wins over the refill.
  wire [3:0] context_landing;
  wire [3:0] mark_landing;

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : frame_slot
      wire        push_here = push_take & (push_slot == slot[1:0]);
      wire        open_here = open_take & (open_slot == slot[1:0]);
      wire        fill_here = fill_frame[1:0] == slot[1:0];
      wire        context_fill = fill_context & fill_here;
      wire        mark_fill = fill_mark & fill_here;
      wire        slot_clk;
      reg [101:0] context_data;
      reg [23:0]  mark_data;

      cygnus_clock_gate gate (
        .clk         (clk),
        .enable      (push_here | open_here | context_fill | mark_fill | rst),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        if (push_here)
          context_data <= push_data;
        else if (context_fill)
          context_data <= sram_context;
        if (open_here)
          mark_data <= open_mark;
        else if (mark_fill)
          mark_data <= sram_mark;
      end

      assign context_landing[slot] = context_fill & ~push_here;
      assign mark_landing[slot] = mark_fill & ~open_here;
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
      context_clean <= 4'd0;
      pop_fetched <= 1'b0;
      close_fetched <= 1'b0;
      context_wanted <= 4'd0;
      mark_wanted <= 4'd0;
      fill_context <= 1'b0;
      fill_mark <= 1'b0;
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

      // refill requests
      fill_context <= context_served & ~(push_take & (push_slot == read_slot));
      fill_mark <= mark_served & ~(open_take & (open_slot == read_slot));

      for (i = 0; i < 4; i = i + 1) begin
        if (pop_take & (pop_slot == i[1:0]))
          context_wanted[i] <= pop_refill;
        else if ((push_take & (push_slot == i[1:0])) | (context_served & (read_slot == i[1:0])))
          context_wanted[i] <= 1'b0;

        if (close_take & (close_slot == i[1:0]))
          mark_wanted[i] <= close_refill;
        else if ((open_take & (open_slot == i[1:0])) | (mark_served & (read_slot == i[1:0])))
          mark_wanted[i] <= 1'b0;

        if (push_take & (push_slot == i[1:0]))
          context_clean[i] <= 1'b0;
        else if (context_landing[i])
          context_clean[i] <= 1'b1;
      end
    end
  end

  integer j;

  always @(posedge clk) begin
    if (sram_read)
      fill_frame <= sram_address;

    for (j = 0; j < 4; j = j + 1) begin
      if (context_landing[j])
        context_tag[j] <= fill_frame;
      if (mark_landing[j])
        mark_tag[j] <= fill_frame;
    end

    if (pop_take)
      context_tag[pop_slot] <= pop_frame;
    if (close_take)
      mark_tag[close_slot] <= close_frame;
    if (push_take)
      context_tag[push_slot] <= push_frame;
    if (open_take)
      mark_tag[open_slot] <= backend_depth[6:0];
  end

endmodule
