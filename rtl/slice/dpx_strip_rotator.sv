// Byte rotator that brings the first payload byte of a beat to byte 0, with its output register.
module dpx_strip_rotator (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic [4:0]   shift,
  input  logic [255:0] data,
  output logic [255:0] rotated
);

  logic [5:0][255:0] stage;
  logic              rotated_clk;

  // Byte j of the result is byte (j + shift) mod 32 of the beat. Five stages
  // of 2:1 muxes rotate by 1, 2, 4, 8 and 16 bytes.
  assign stage[0] = data;

  for (genvar k = 0; k < 5; k++) begin : g_stage
    assign stage[k+1] = shift[k] ? (stage[k] >> (8 << k)) | (stage[k] << (256 - (8 << k))) : stage[k];
  end

  // OUTPUT REGISTER
  dpx_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (rotated_clk)
  );

  always_ff @(posedge rotated_clk) begin
    rotated <= stage[5];
  end

endmodule
