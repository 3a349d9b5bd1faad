// Queue of chain pointers from the walk, one credit back per pointer used.
module dpx_pointer_queue
  import dpx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       push_valid,
  input  logic [7:0] push_pair,
  input  logic       push_bank,

  output logic       head_valid,
  output logic [7:0] head_pair,
  output logic       head_bank,
  input  logic       pop,

  output logic       credit
);

  localparam int INDEX_BITS = $clog2(POINTER_QUEUE_DEPTH);

  logic [POINTER_QUEUE_DEPTH-1:0][8:0] entry;
  logic [INDEX_BITS-1:0]               read_index;
  logic [INDEX_BITS-1:0]               write_index;
  logic [INDEX_BITS:0]                 fill;
  logic                                stored;
  logic                                write;
  logic [8:0]                          oldest;

  // HEAD
  // An empty queue shows the pointer in the pin register, so a pointer can be
  // used in the cycle it arrives.
  assign stored = fill != '0;
  assign head_valid = stored || push_valid;
  assign oldest = entry[read_index];
  assign head_pair = stored ? oldest[8:1] : push_pair;
  assign head_bank = stored ? oldest[0] : push_bank;

  assign write = push_valid && !(pop && !stored);

  // STORAGE
  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_index] <= {push_pair, push_bank};
    end
  end

  // POINTERS
  // The indices wrap by overflow, which holds for the power-of-two depth in the package.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      fill <= '0;
    end else begin
      if (write) begin
        write_index <= write_index + 1'b1;
      end
      if (pop && stored) begin
        read_index <= read_index + 1'b1;
      end
      if (write && !(pop && stored)) begin
        fill <= fill + 1'b1;
      end else if (!write && pop && stored) begin
        fill <= fill - 1'b1;
      end
    end
  end

  // CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop && head_valid;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(write && !(pop && stored) && fill == (INDEX_BITS+1)'(POINTER_QUEUE_DEPTH)))
        else $error("pointer queue overflow");
      assert (!(pop && !head_valid))
        else $error("pointer popped from an empty queue");
    end
  end

endmodule
