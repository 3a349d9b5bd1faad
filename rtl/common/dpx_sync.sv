// Two-flop synchronizer for a signal that enters the domain of clk.
module dpx_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;   // may go metastable, read only by the second flop

  always_ff @(posedge clk) begin
    first <= d;
    q <= first;
  end

endmodule
