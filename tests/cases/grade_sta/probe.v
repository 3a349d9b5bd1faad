module grade_probe(clk, enable, data);
  input clk;
  input enable;
  output data;
  wire [31:0] read_data;
  fakeram7_256x32 ram(.clk(clk), .rd_out(read_data), .we_in(enable), .ce_in(enable));
  assign data = read_data[0];
endmodule
