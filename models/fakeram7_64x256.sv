// Behavioural model of the 64-word by 256-bit macro fakeram7_64x256.
module fakeram7_64x256 (
  output logic [255:0]  rd_out,
  input  logic [5:0]    addr_in,
  input  logic          we_in,
  input  logic [255:0]  wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [255:0] memory [64];

  // A write replaces the word, where the kit's own model ORs it into the old one.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // A read in the cycle of a write to the same word returns the old word, and
  // the output holds while ce_in is low.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
