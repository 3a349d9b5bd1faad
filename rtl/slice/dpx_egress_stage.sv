// Egress stage: output register and skid register for the south egress stream.
module dpx_egress_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic [5:0]   beat_bytes,
  output logic         beat_ready,

  output logic         egr_valid,
  output logic [255:0] egr_data,
  output logic         egr_sop,
  output logic         egr_eop,
  output logic [5:0]   egr_bytes,
  input  logic         egr_ready,

  output logic         evt_egress
);

  logic         advance;
  logic         skid_valid;
  logic         skid_clk;
  logic [255:0] skid_data;
  logic         skid_sop;
  logic         skid_eop;
  logic [5:0]   skid_bytes;

  // The upstream ready comes from the skid flag alone, so egr_ready reaches
  // nothing but the output register's load enable and the skid flag. A beat
  // taken upstream in a cycle where egr_ready is low waits in the skid.
  assign beat_ready = !skid_valid;
  assign advance = egr_ready || !egr_valid;

  // SKID REGISTER
  dpx_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (beat_valid && !skid_valid),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_sop <= beat_sop;
    skid_eop <= beat_eop;
    skid_bytes <= beat_bytes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (advance) begin
      skid_valid <= 1'b0;
    end else if (beat_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      egr_sop <= 1'b0;
      egr_eop <= 1'b0;
      egr_bytes <= '0;
    end else if (advance) begin
      egr_valid <= skid_valid || beat_valid;
      egr_sop <= skid_valid ? skid_sop : beat_sop;
      egr_eop <= skid_valid ? skid_eop : beat_eop;
      egr_bytes <= skid_valid ? skid_bytes : beat_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      egr_data <= skid_valid ? skid_data : beat_data;
    end
  end

  // PACKET EVENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_egress <= 1'b0;
    end else begin
      evt_egress <= egr_valid && egr_ready && egr_eop;
    end
  end

endmodule
