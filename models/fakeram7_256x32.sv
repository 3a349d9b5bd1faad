// Behavioural model of the 256-word by 32-bit macro fakeram7_256x32.
module fakeram7_256x32 (
  output logic [31:0]   rd_out,
  input  logic [7:0]    addr_in,
  input  logic          we_in,
  input  logic [31:0]   wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [31:0] memory [256];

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
