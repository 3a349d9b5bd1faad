// Wrapper for one 256-word by 128-bit payload macro.
module dpx_sram_256x128 (
  output logic [127:0]  rd_out,
  input  logic [7:0]    addr_in,
  input  logic          we_in,
  input  logic [127:0]  wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  fakeram_256x128 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule
