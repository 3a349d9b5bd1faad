// Ingress stage: pin registers and skid registers for the ingress stream and the header vector.
module dpx_ingress_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [255:0] ing_data,
  input  logic         ing_sop,
  input  logic         ing_eop,
  input  logic [5:0]   ing_bytes,

  input  logic         ing_hv_valid,
  output logic         ing_hv_ready,
  input  logic [511:0] ing_hv_data,
  input  logic [6:0]   ing_hv_strip,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_data,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic [5:0]   beat_bytes,

  output logic         vector_valid,
  input  logic         vector_ready,
  output logic [511:0] vector_data,
  output logic [6:0]   vector_strip
);

  localparam int BEAT_BITS = 264;
  localparam int VECTOR_BITS = 519;

  logic                   beat_take;
  logic                   beat_start;
  logic                   beat_skid_valid;
  logic                   beat_skid_next;
  logic                   beat_skid_load;
  logic                   beat_skid_clk;
  logic                   beat_main_load;
  logic                   beat_main_clk;
  logic [BEAT_BITS-1:0]   beat_skid;
  logic [BEAT_BITS-1:0]   beat_main;
  logic                   vector_take;
  logic                   vector_skid_valid;
  logic                   vector_skid_next;
  logic                   vector_skid_load;
  logic                   vector_skid_clk;
  logic                   vector_main_load;
  logic                   vector_main_clk;
  logic [VECTOR_BITS-1:0] vector_skid;
  logic [VECTOR_BITS-1:0] vector_main;
  logic                   in_packet;       // beats taken at the pins are inside a packet
  logic                   in_packet_next;
  logic [1:0]             vectors;         // vectors taken at the pins ahead of their packets
  logic [1:0]             vectors_next;

  // BEAT SKID
  // The skid holds a beat taken while the main register is held, and the
  // main register takes the skid first, then the pins.
  assign beat_take = ing_valid && ing_ready;
  assign beat_skid_next = beat_valid && !beat_ready && (beat_skid_valid || beat_take);
  assign beat_skid_load = beat_take && beat_valid && !beat_ready;
  assign beat_main_load = (beat_ready || !beat_valid) && (beat_skid_valid || beat_take);

  dpx_clock_gate u_beat_skid_gate (
    .clk       (clk),
    .enable    (beat_skid_load),
    .scan_en   (scan_en),
    .gated_clk (beat_skid_clk)
  );

  always_ff @(posedge beat_skid_clk) begin
    beat_skid <= {ing_sop, ing_eop, ing_bytes, ing_data};
  end

  dpx_clock_gate u_beat_main_gate (
    .clk       (clk),
    .enable    (beat_main_load),
    .scan_en   (scan_en),
    .gated_clk (beat_main_clk)
  );

  always_ff @(posedge beat_main_clk) begin
    beat_main <= beat_skid_valid ? beat_skid : {ing_sop, ing_eop, ing_bytes, ing_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_skid_valid <= 1'b0;
    end else begin
      if (beat_ready || !beat_valid) begin
        beat_valid <= beat_skid_valid || beat_take;
      end
      beat_skid_valid <= beat_skid_next;
    end
  end

  assign beat_sop = beat_main[263];
  assign beat_eop = beat_main[262];
  assign beat_bytes = beat_main[261:256];
  assign beat_data = beat_main[255:0];

  // PACKET START GATE
  // The stream ready is computed a cycle ahead and cannot see whether the next
  // beat opens a packet. Between packets it is therefore held low until a
  // vector has been taken for the next packet, so no first beat is taken
  // ahead of its vector. A stray beat between packets waits for that vector too.
  assign beat_start = beat_take && ing_sop && !in_packet;
  assign in_packet_next = beat_take ? (!ing_eop && (in_packet || ing_sop)) : in_packet;
  assign vectors_next = vectors + {1'b0, vector_take} - {1'b0, beat_start};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      vectors <= 2'd0;
      ing_ready <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      vectors <= vectors_next;
      ing_ready <= !beat_skid_next && (in_packet_next || vectors_next != 2'd0);
    end
  end

  // VECTOR SKID
  assign vector_take = ing_hv_valid && ing_hv_ready;
  assign vector_skid_next = vector_valid && !vector_ready && (vector_skid_valid || vector_take);
  assign vector_skid_load = vector_take && vector_valid && !vector_ready;
  assign vector_main_load = (vector_ready || !vector_valid) && (vector_skid_valid || vector_take);

  dpx_clock_gate u_vector_skid_gate (
    .clk       (clk),
    .enable    (vector_skid_load),
    .scan_en   (scan_en),
    .gated_clk (vector_skid_clk)
  );

  always_ff @(posedge vector_skid_clk) begin
    vector_skid <= {ing_hv_strip, ing_hv_data};
  end

  dpx_clock_gate u_vector_main_gate (
    .clk       (clk),
    .enable    (vector_main_load),
    .scan_en   (scan_en),
    .gated_clk (vector_main_clk)
  );

  always_ff @(posedge vector_main_clk) begin
    vector_main <= vector_skid_valid ? vector_skid : {ing_hv_strip, ing_hv_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_valid <= 1'b0;
      vector_skid_valid <= 1'b0;
      ing_hv_ready <= 1'b0;
    end else begin
      if (vector_ready || !vector_valid) begin
        vector_valid <= vector_skid_valid || vector_take;
      end
      vector_skid_valid <= vector_skid_next;
      ing_hv_ready <= !vector_skid_next;
    end
  end

  assign vector_strip = vector_main[518:512];
  assign vector_data = vector_main[511:0];

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat_start && vectors == 2'd0))
        else $error("packet started at the pins without a vector");
      assert (!(vector_take && vectors == 2'd3))
        else $error("vector count overflow");
    end
  end

endmodule
