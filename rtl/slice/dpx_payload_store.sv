// Payload store: two banks of 256 cells, each bank two 256x128 macros side by side.
module dpx_payload_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rd_valid,
  input  logic         rd_bank,
  input  logic [7:0]   rd_pair,
  output logic [255:0] rd_data,

  input  logic         wr_valid,
  input  logic         wr_bank,
  input  logic [7:0]   wr_pair,
  input  logic [255:0] wr_data
);

  logic [1:0]         read;
  logic [1:0]         write;
  logic [1:0]         enable;
  logic [1:0][7:0]    address;
  logic [1:0][255:0]  bank_data;
  logic               rd_bank_q;

  // BANK SELECT
  // The read always wins its bank. The splitter never aims a write at the
  // bank being read, so the gate on the write only covers a broken request.
  assign read[0] = rd_valid && !rd_bank;
  assign read[1] = rd_valid && rd_bank;
  assign write[0] = wr_valid && !wr_bank && !read[0];
  assign write[1] = wr_valid && wr_bank && !read[1];
  assign enable = read | write;
  assign address[0] = read[0] ? rd_pair : wr_pair;
  assign address[1] = read[1] ? rd_pair : wr_pair;

  // BANK 0
  dpx_sram_256x128 u_bank0_low (
    .rd_out  (bank_data[0][127:0]),
    .addr_in (address[0]),
    .we_in   (write[0]),
    .wd_in   (wr_data[127:0]),
    .clk     (clk),
    .ce_in   (enable[0])
  );

  dpx_sram_256x128 u_bank0_high (
    .rd_out  (bank_data[0][255:128]),
    .addr_in (address[0]),
    .we_in   (write[0]),
    .wd_in   (wr_data[255:128]),
    .clk     (clk),
    .ce_in   (enable[0])
  );

  // BANK 1
  dpx_sram_256x128 u_bank1_low (
    .rd_out  (bank_data[1][127:0]),
    .addr_in (address[1]),
    .we_in   (write[1]),
    .wd_in   (wr_data[127:0]),
    .clk     (clk),
    .ce_in   (enable[1])
  );

  dpx_sram_256x128 u_bank1_high (
    .rd_out  (bank_data[1][255:128]),
    .addr_in (address[1]),
    .we_in   (write[1]),
    .wd_in   (wr_data[255:128]),
    .clk     (clk),
    .ce_in   (enable[1])
  );

  // READ DATA
  always_ff @(posedge clk) begin
    if (rd_valid) begin
      rd_bank_q <= rd_bank;
    end
  end

  assign rd_data = bank_data[rd_bank_q];

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_valid && wr_valid && rd_bank == wr_bank))
        else $error("payload write aimed at the bank being read");
    end
  end

endmodule
