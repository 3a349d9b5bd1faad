// Merge rotator: aligns the payload against the header tail in 2-byte steps.
module dpx_merge_rotator (
  input  logic [255:0]  cell_new,
  input  logic [255:16] cell_previous,
  input  logic [3:0]    fine_pick,
  input  logic [3:0]    coarse_pick,
  input  logic [255:0]  header_beat,
  input  logic [15:0]   header_lanes,
  input  logic [31:0]   keep_bytes,
  output logic [255:0]  beat
);

  logic [495:0] window;
  logic [447:0] fine;
  logic [255:0] payload;

  // ROTATOR
  // Lane q of the result is lane q + 16 - shift of the window {new, previous},
  // so the tail of the previous cell fills the lanes below the shift. The
  // shift never exceeds 15 lanes, so lane 0 of the previous cell is never used.
  // Two one-hot 4:1 stages move by 0 to 3 lanes (fine_pick, shift bits 1:0),
  // then by 0, 4, 8 or 12 lanes (coarse_pick, shift bits 3:2). The picks come
  // decoded from flops because each drives several hundred gates.
  assign window = {cell_new, cell_previous};

  assign fine = (window[495:48] & {448{fine_pick[0]}})
              | (window[479:32] & {448{fine_pick[1]}})
              | (window[463:16] & {448{fine_pick[2]}})
              | (window[447:0] & {448{fine_pick[3]}});

  assign payload = (fine[447:192] & {256{coarse_pick[0]}})
                 | (fine[383:128] & {256{coarse_pick[1]}})
                 | (fine[319:64] & {256{coarse_pick[2]}})
                 | (fine[255:0] & {256{coarse_pick[3]}});

  // MERGE AND END MASK
  for (genvar q = 0; q < 16; q++) begin : g_lane
    logic [15:0] merged;

    assign merged = header_lanes[q] ? header_beat[16*q +: 16] : payload[16*q +: 16];
    assign beat[16*q +: 8] = merged[7:0] & {8{keep_bytes[2*q]}};
    assign beat[16*q+8 +: 8] = merged[15:8] & {8{keep_bytes[2*q+1]}};
  end

endmodule
