// Slot pool: the allocated bits of the 64 header slots and the next free slot.
module dpx_slot_pool
  import dpx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  output logic       alloc_valid,
  output logic [5:0] alloc_slot,
  input  logic       alloc_take,

  input  logic       release_a_valid,
  input  logic [5:0] release_a_slot,
  input  logic       release_b_valid,
  input  logic [5:0] release_b_slot
);

  logic [SLOTS-1:0] allocated;
  logic [SLOTS-1:0] taken;
  logic [SLOTS-1:0] released;
  logic             free_valid;
  logic [5:0]       free_slot;

  // The search for a free slot is done in groups of eight to keep it shallow.
  function automatic logic [6:0] first_free(input logic [SLOTS-1:0] busy);
    logic [7:0] group_free;
    logic [2:0] group;
    logic [7:0] group_bits;
    logic [2:0] member;
    for (int g = 0; g < 8; g++) begin
      group_free[g] = busy[8*g +: 8] != 8'hff;
    end
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_free[g]) begin
        group = 3'(g);
      end
    end
    group_bits = busy[8*group +: 8];
    member = 3'd0;
    for (int m = 7; m >= 0; m--) begin
      if (!group_bits[m]) begin
        member = 3'(m);
      end
    end
    return {group_free != 8'd0, group, member};
  endfunction

  // ALLOCATED BITS
  always_comb begin
    taken = '0;
    taken[alloc_slot] = alloc_take;
    released = '0;
    if (release_a_valid) begin
      released[release_a_slot] = 1'b1;
    end
    if (release_b_valid) begin
      released[release_b_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
    end else begin
      allocated <= (allocated | taken) & ~released;
    end
  end

  // NEXT FREE SLOT
  // The search runs on the registered bits, which do not yet hold a take of
  // the same cycle, so no slot is offered in the cycle after a take. The
  // splitter takes at most every other cycle, so this costs nothing. A
  // released slot is offered from the cycle after its bit has cleared.
  assign {free_valid, free_slot} = first_free(allocated);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= free_valid && !alloc_take;
    end
  end

  always_ff @(posedge clk) begin
    alloc_slot <= free_slot;
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(alloc_take && !alloc_valid))
        else $error("slot taken while none is offered");
      assert (!(release_a_valid && !allocated[release_a_slot]))
        else $error("release of a free slot on port a");
      assert (!(release_b_valid && !allocated[release_b_slot]))
        else $error("release of a free slot on port b");
    end
  end

endmodule
