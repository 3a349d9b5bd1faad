// Header store: one 512-bit header vector per slot in two 64x256 macros.
module dpx_header_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_valid,
  input  logic [5:0]   wr_slot,
  input  logic [511:0] wr_data,
  output logic         wr_ready,

  input  logic         rd_valid,
  input  logic [5:0]   rd_slot,
  output logic [511:0] rd_data
);

  logic       enable;
  logic       write;
  logic [5:0] address;

  // A read takes the macros and a write waits for a cycle without one.
  assign wr_ready = !rd_valid;
  assign write = wr_valid && !rd_valid;
  assign enable = rd_valid || wr_valid;
  assign address = rd_valid ? rd_slot : wr_slot;

  // MACROS
  dpx_sram_64x256 u_low (
    .rd_out  (rd_data[255:0]),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (wr_data[255:0]),
    .clk     (clk),
    .ce_in   (enable)
  );

  dpx_sram_64x256 u_high (
    .rd_out  (rd_data[511:256]),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (wr_data[511:256]),
    .clk     (clk),
    .ce_in   (enable)
  );

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      // The slot of a pending write is free, so no command can read it.
      assert (!(rd_valid && wr_valid && rd_slot == wr_slot))
        else $error("header read of a slot being written");
    end
  end

endmodule
