// Single-port 256x32 SRAM wrapper around the kit's fakeram7_256x32 macro.
module cygnus_sram_256x32 (
  input          clk,
  input          enable,          // chip enable, low when not accessed
  input          write,
  input  [7:0]   address,
  input  [31:0]  write_data,
  output [31:0]  read_data        // valid the cycle after a read
);

  fakeram7_256x32 macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
