// Slice copy of the eight header templates, written from the command stream.
module dpx_template_table
  import dpx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [2:0]   write_template,
  input  logic [5:0]   write_count,
  input  logic [159:0] write_list,

  input  logic [2:0]   count_template,
  output logic [5:0]   count,

  input  logic [2:0]   list_template,
  output logic [159:0] list
);

  logic [TEMPLATES-1:0][5:0]   template_count;
  logic [TEMPLATES-1:0][159:0] template_list;

  // ENTRIES
  for (genvar t = 0; t < TEMPLATES; t++) begin : g_template
    logic         hit;
    logic         list_clk;
    logic [5:0]   count_q;
    logic [159:0] list_q;

    assign hit = write_valid && write_template == 3'(t);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (hit) begin
        count_q <= write_count;
      end
    end

    // The list has no reset because count and list are always written together
    // and no entry at or beyond the count reaches an egress byte.
    dpx_clock_gate u_list_gate (
      .clk       (clk),
      .enable    (hit),
      .scan_en   (scan_en),
      .gated_clk (list_clk)
    );

    always_ff @(posedge list_clk) begin
      list_q <= write_list;
    end

    assign template_count[t] = count_q;
    assign template_list[t] = list_q;
  end

  // READ PORTS
  // One-hot AND-OR reads, which map onto the kit's AO cells.
  always_comb begin
    count = '0;
    list = '0;
    for (int t = 0; t < TEMPLATES; t++) begin
      count = count | (template_count[t] & {6{count_template == 3'(t)}});
      list = list | (template_list[t] & {160{list_template == 3'(t)}});
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n && write_valid) begin
      assert (write_count <= 6'(CONTAINERS))
        else $error("template %0d written with count %0d", write_template, write_count);
    end
  end

endmodule
