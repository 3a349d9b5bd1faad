// Container crossbar: sixteen template entries pick their containers from the header vector.
module dpx_container_xbar (
  input  logic [511:0] header_vector,
  input  logic [79:0]  select,
  output logic [255:0] beat
);

  logic [31:0][15:0] container;

  assign container = header_vector;

  // Each position is a one-hot AND-OR over the 32 containers. The kit has no
  // multiplexer cell, and this form maps onto its AO cells at about half the
  // area of a binary mux tree, with the decode off the data path.
  for (genvar p = 0; p < 16; p++) begin : g_position
    logic [31:0] pick;
    logic [15:0] value;

    assign pick = 32'd1 << select[5*p +: 5];

    always_comb begin
      value = '0;
      for (int c = 0; c < 32; c++) begin
        value = value | (container[c] & {16{pick[c]}});
      end
    end

    // Emitted high byte first, so the container's upper byte lands on the lower byte lane.
    assign beat[16*p +: 16] = {value[7:0], value[15:8]};
  end

endmodule
