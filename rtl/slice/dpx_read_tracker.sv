// Read tracker: reorders the returning beats of this egress slice by tag.
module dpx_read_tracker
  import dpx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         lane0_valid,
  input  logic [4:0]   lane0_tag,
  input  logic [255:0] lane0_data,
  input  logic         lane0_sop,
  input  logic         lane0_eop,
  input  logic [5:0]   lane0_bytes,

  input  logic         lane1_valid,
  input  logic [4:0]   lane1_tag,
  input  logic [255:0] lane1_data,
  input  logic         lane1_sop,
  input  logic         lane1_eop,
  input  logic [5:0]   lane1_bytes,

  output logic         drain_valid,
  output logic [255:0] drain_data,
  output logic         drain_sop,
  output logic         drain_eop,
  output logic [5:0]   drain_bytes,
  input  logic         drain_ready,

  output logic         crd_valid
);

  localparam int ENTRY_BITS = 264;  // data, sop, eop, bytes
  localparam int INDEX_BITS = $clog2(TRACKER_ENTRIES);

  logic [ENTRY_BITS-1:0]                      lane0_entry;
  logic [ENTRY_BITS-1:0]                      lane1_entry;
  logic [TRACKER_ENTRIES-1:0][ENTRY_BITS-1:0] entry;
  logic [TRACKER_ENTRIES-1:0]                 filled;
  logic [TRACKER_ENTRIES-1:0]                 write_hit;
  logic [TRACKER_ENTRIES-1:0]                 read_hit;
  logic [4:0]                                 head;
  logic [INDEX_BITS-1:0]                      head_index;
  logic [TRACKER_ENTRIES-1:0]                 head_select;
  logic                                       head_filled;
  logic                                       bypass0;
  logic                                       bypass1;
  logic                                       write0;
  logic                                       write1;
  logic                                       pop;
  logic [ENTRY_BITS-1:0]                      drain_entry;

  assign lane0_entry = {lane0_data, lane0_sop, lane0_eop, lane0_bytes};
  assign lane1_entry = {lane1_data, lane1_sop, lane1_eop, lane1_bytes};

  // HEAD AND BYPASS
  // A beat that carries the head tag goes straight to the egress stage when
  // the stage can take it and never occupies an entry. Its entry is empty
  // then, because a tag is given out again only after its credit returns.
  assign head_index = head[INDEX_BITS-1:0];
  assign head_filled = filled[head_index];
  assign bypass0 = lane0_valid && lane0_tag == head;
  assign bypass1 = lane1_valid && lane1_tag == head;

  // The drain select is a one-hot AND-OR over the entries and both lanes,
  // which maps onto the kit's AO cells (the kit has no multiplexer cell).
  assign head_select = filled & (TRACKER_ENTRIES'(1) << head_index);

  always_comb begin
    drain_entry = (lane0_entry & {ENTRY_BITS{bypass0}}) | (lane1_entry & {ENTRY_BITS{bypass1}});
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      drain_entry = drain_entry | (entry[e] & {ENTRY_BITS{head_select[e]}});
    end
  end

  assign drain_valid = head_filled || bypass0 || bypass1;
  assign drain_data = drain_entry[ENTRY_BITS-1:8];
  assign drain_sop = drain_entry[7];
  assign drain_eop = drain_entry[6];
  assign drain_bytes = drain_entry[5:0];
  assign pop = drain_valid && drain_ready;

  assign write0 = lane0_valid && !(bypass0 && drain_ready);
  assign write1 = lane1_valid && !(bypass1 && drain_ready);

  // ENTRIES
  for (genvar e = 0; e < TRACKER_ENTRIES; e++) begin : g_entry
    logic                  hit0;
    logic                  hit1;
    logic                  from_lane0;
    logic                  from_lane1;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;
    logic                  filled_q;

    assign hit0 = write0 && lane0_tag == 5'(e);
    assign hit1 = write1 && lane1_tag == 5'(e);
    assign write_hit[e] = hit0 || hit1;

    // The lane select ignores the bypass and the drain, which only gate the
    // clock, so the wide data select stays off the drain_ready path.
    assign from_lane0 = lane0_valid && lane0_tag == 5'(e);
    assign from_lane1 = lane1_valid && lane1_tag == 5'(e);
    assign read_hit[e] = pop && head == 5'(e);

    dpx_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_hit[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= (lane0_entry & {ENTRY_BITS{from_lane0}}) | (lane1_entry & {ENTRY_BITS{from_lane1}});
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled_q <= 1'b0;
      end else if (write_hit[e]) begin
        filled_q <= 1'b1;
      end else if (read_hit[e]) begin
        filled_q <= 1'b0;
      end
    end

    assign entry[e] = entry_q;
    assign filled[e] = filled_q;
  end

  // DRAIN ORDER AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      crd_valid <= 1'b0;
    end else begin
      crd_valid <= pop;
      if (pop) begin
        head <= (head == 5'(TRACKER_ENTRIES - 1)) ? 5'd0 : head + 5'd1;
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(lane0_valid && lane1_valid && lane0_tag == lane1_tag))
        else $error("both lane inputs carry tag %0d", lane0_tag);
      assert (!(lane0_valid && lane0_tag >= 5'(TRACKER_ENTRIES)))
        else $error("lane 0 tag %0d outside the tracker", lane0_tag);
      assert (!(lane1_valid && lane1_tag >= 5'(TRACKER_ENTRIES)))
        else $error("lane 1 tag %0d outside the tracker", lane1_tag);
      assert (!(|(write_hit & filled)))
        else $error("tracker entry written while still filled");
      assert (!((bypass0 || bypass1) && head_filled))
        else $error("head tag arrived while its entry is filled");
    end
  end

endmodule
