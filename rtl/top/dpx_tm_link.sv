// Traffic-manager link of one port group: enqueue queue and dequeue queue.
module dpx_tm_link
  import dpx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        group,            // owner field of the enqueue descriptor

  // ENQUEUE, SLICE SIDE
  input  logic              enq_valid,
  input  logic [5:0]        enq_slot,
  input  logic [7:0]        enq_pair,
  input  logic              enq_bank,
  input  logic [13:0]       enq_length,
  input  logic [6:0]        enq_strip,
  input  logic              enq_error,
  output logic              enq_credit,
  input  logic              link_received,    // toggles once per link taken by the buffer manager
  input  logic              link_written,     // toggles once per link written to the link RAM

  // ENQUEUE, TM SIDE
  output logic              tm_enq_valid,
  output logic [63:0]       tm_enq_desc,
  input  logic              tm_enq_credit,

  // DEQUEUE, TM SIDE
  input  logic              tm_deq_valid,
  input  logic [127:0]      tm_deq_desc,
  output logic              tm_deq_credit,

  // DEQUEUE, ROUTER SIDE
  output logic [4:0]        window_valid,     // four of the first five positions
  output logic [4:0]        window_alloc,     // claim of each entry but the arrival
  output logic [4:0]        window_fresh,     // the entry written last edge, which takes arrival_alloc
  output logic [4:0][127:0] window_desc,
  output logic              arrival_valid,    // a descriptor was taken at the last edge
  output logic [3:0]        arrival_owner,    // its owner, one-hot
  output logic [63:0]       arrival_slot,     // its slot, one-hot
  input  logic              arrival_alloc,    // it claimed its slot's allocated bit
  input  logic [4:0]        remove,           // one-hot window position leaving the queue

  // EVENTS
  output logic              evt_malformed,
  output logic              evt_enq_credit,
  output logic              evt_deq_credit
);

  localparam int ENQ_BITS = 37;   // descriptor bits 38:2
  localparam int DEQ_BITS = 123;  // descriptor bits 127:40 and 34:0
  localparam int ENQ_INDEX = $clog2(ENQ_QUEUE_DEPTH);

  // ENQUEUE QUEUE
  logic [ENQ_QUEUE_DEPTH-1:0][ENQ_BITS-1:0] enq_entry;
  logic [ENQ_QUEUE_DEPTH-1:0]               enq_armed;    // link toggle sampled
  logic [ENQ_QUEUE_DEPTH-1:0]               enq_mark;     // link_written value that ends the wait
  logic [ENQ_QUEUE_DEPTH-1:0]               enq_done;     // every earlier link is written
  logic [ENQ_INDEX-1:0]                     enq_write_index;
  logic [ENQ_INDEX-1:0]                     enq_read_index;
  logic [ENQ_INDEX:0]                       enq_fill;
  logic                                     enq_fresh;
  logic [ENQ_INDEX-1:0]                     enq_fresh_index;
  logic                                     enq_leave;
  logic [ENQ_BITS-1:0]                      enq_head;
  logic                                     tm_credit_seen;
  logic [3:0]                               tm_credits;
  logic                                     tm_credit_excess;

  // A descriptor samples the buffer manager's link toggle one cycle after it
  // arrives, so a link taken in the same cycle as the descriptor counts as
  // earlier. At most one link waits in the buffer manager, so a one-bit
  // toggle is enough to tell when it has been written.
  always_ff @(posedge clk) begin
    if (enq_valid) begin
      enq_entry[enq_write_index] <= {enq_error, enq_strip, enq_length, enq_bank, enq_pair, enq_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_write_index <= '0;
      enq_read_index <= '0;
      enq_fill <= '0;
      enq_fresh <= 1'b0;
      enq_fresh_index <= '0;
      enq_armed <= '0;
      enq_mark <= '0;
      enq_done <= '0;
    end else begin
      enq_fresh <= enq_valid;
      enq_fresh_index <= enq_write_index;
      if (enq_valid) begin
        enq_write_index <= enq_write_index + 1'b1;
      end
      if (enq_leave) begin
        enq_read_index <= enq_read_index + 1'b1;
      end
      if (enq_valid && !enq_leave) begin
        enq_fill <= enq_fill + 1'b1;
      end else if (!enq_valid && enq_leave) begin
        enq_fill <= enq_fill - 1'b1;
      end
      for (int k = 0; k < ENQ_QUEUE_DEPTH; k++) begin
        if (enq_valid && enq_write_index == ENQ_INDEX'(k)) begin
          enq_armed[k] <= 1'b0;
          enq_done[k] <= 1'b0;
        end else if (enq_fresh && enq_fresh_index == ENQ_INDEX'(k)) begin
          enq_armed[k] <= 1'b1;
          enq_mark[k] <= link_received;
        end else if (enq_armed[k] && link_written == enq_mark[k]) begin
          enq_done[k] <= 1'b1;
        end
      end
    end
  end

  assign enq_head = enq_entry[enq_read_index];
  assign enq_leave = enq_fill != '0 && enq_done[enq_read_index] && tm_credits != 4'd0;

  // TM CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tm_credit_seen <= 1'b0;
    end else begin
      tm_credit_seen <= tm_enq_credit;
    end
  end

  assign tm_credit_excess = tm_credit_seen && tm_credits == 4'(TM_ENQ_CREDITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tm_credits <= 4'(TM_ENQ_CREDITS);
    end else begin
      tm_credits <= tm_credits - 4'(enq_leave) + 4'(tm_credit_seen && !tm_credit_excess);
    end
  end

  // ENQUEUE OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tm_enq_valid <= 1'b0;
      tm_enq_desc <= '0;
      enq_credit <= 1'b0;
      evt_malformed <= 1'b0;
      evt_enq_credit <= 1'b0;
    end else begin
      tm_enq_valid <= enq_leave;
      enq_credit <= enq_leave;
      evt_malformed <= enq_leave && enq_head[ENQ_BITS-1];
      evt_enq_credit <= tm_credit_excess;
      if (enq_leave) begin
        tm_enq_desc <= {25'd0, enq_head, group};
      end
    end
  end

  // DEQUEUE QUEUE
  // Entries shift toward position 0 as one leaves, so the window is the
  // first four live positions in TM order. A descriptor is written straight
  // from the pins into the first free position and can be granted in the next
  // cycle. The shift for a removal is made one edge later from a register,
  // because the removal is the router's last decision in its cycle. Until
  // then the removed entry is hidden and position 4 stands in for it.
  localparam int SPAN = 5;

  logic [TM_DEQ_DEPTH-1:0][DEQ_BITS-1:0] deq_entry;
  logic [TM_DEQ_DEPTH-1:0]               deq_flag;      // the entry claimed its slot
  logic [TM_DEQ_DEPTH-1:0]               deq_alloc;
  logic [TM_DEQ_DEPTH-1:0]               deq_stored;    // claim of an entry older than the arrival
  logic [TM_DEQ_DEPTH-1:0]               deq_arrival;   // the arrival's position
  logic [TM_DEQ_DEPTH-1:0]               deq_shift;
  logic [DEQ_BITS-1:0]                   deq_pin;
  logic [3:0]                            deq_count;
  logic [3:0]                            deq_position;
  logic                                  deq_fresh;
  logic [3:0]                            deq_fresh_position;
  logic                                  deq_arrive;
  logic [3:0]                            pending;       // one-hot position removed at the last edge
  logic                                  pending_valid;
  logic [SPAN-1:0]                       below;         // a pending removal lies below the position
  logic [3:0]                            deq_owed;      // credits still to return to the TM
  logic [3:0]                            deq_held;      // credits the TM holds

  assign deq_pin = {tm_deq_desc[127:40], tm_deq_desc[34:0]};
  assign deq_arrive = tm_deq_valid && deq_held != 4'd0;
  assign pending_valid = pending != 4'd0;
  assign arrival_valid = deq_fresh;
  assign deq_position = deq_count - 4'(pending_valid);

  always_comb begin
    for (int k = 0; k < TM_DEQ_DEPTH; k++) begin
      deq_shift[k] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (j <= k) begin
          deq_shift[k] = deq_shift[k] || pending[j];
        end
      end
    end
    for (int k = 0; k < SPAN; k++) begin
      below[k] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (j < k) begin
          below[k] = below[k] || pending[j];
        end
      end
    end
  end

  // An entry's claim on its slot is decided by the router in the entry's
  // first cycle and kept from then on.
  for (genvar k = 0; k < TM_DEQ_DEPTH; k++) begin : g_entry
    logic                fresh;
    logic [DEQ_BITS-1:0] above_entry;
    logic                above_alloc;

    assign fresh = deq_fresh && deq_fresh_position == 4'(k);
    assign deq_stored[k] = !fresh && deq_flag[k];
    assign deq_arrival[k] = fresh;
    assign deq_alloc[k] = deq_stored[k] || (deq_arrival[k] && arrival_alloc);

    // The last entry shifts in nothing, since it is empty after any shift.
    if (k < TM_DEQ_DEPTH - 1) begin : g_above
      assign above_entry = deq_entry[k + 1];
      assign above_alloc = deq_alloc[k + 1];
    end else begin : g_top
      assign above_entry = deq_entry[k];
      assign above_alloc = deq_alloc[k];
    end

    always_ff @(posedge clk) begin
      if (deq_position == 4'(k)) begin
        deq_entry[k] <= deq_pin;
      end else if (deq_shift[k]) begin
        deq_entry[k] <= above_entry;
      end
      deq_flag[k] <= deq_shift[k] ? above_alloc : deq_alloc[k];
    end
  end

  // The arrival's owner and slot are decoded at the pins, so the router's
  // allocated-bit lookup is a plain AND-OR.
  always_ff @(posedge clk) begin
    arrival_owner <= 4'd1 << tm_deq_desc[DESC_OWNER +: 2];
    arrival_slot <= 64'd1 << tm_deq_desc[DESC_SLOT +: 6];
  end

  // A removal is held in the view of the cycle that made it, and moves down
  // one position if the shift at the same edge lies below it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_count <= '0;
      deq_fresh <= 1'b0;
      deq_fresh_position <= '0;
      pending <= '0;
    end else begin
      deq_count <= deq_position + 4'(deq_arrive);
      deq_fresh <= deq_arrive;
      deq_fresh_position <= deq_position;
      for (int k = 0; k < 4; k++) begin
        pending[k] <= (remove[k] && !below[k]) || (remove[k + 1] && below[k + 1]);
      end
    end
  end

  for (genvar j = 0; j < SPAN; j++) begin : g_window
    if (j < 4) begin : g_front
      assign window_valid[j] = deq_count > 4'(j) && !pending[j];
    end else begin : g_standin
      assign window_valid[j] = deq_count > 4'(j) && pending_valid;
    end
    assign window_alloc[j] = deq_stored[j];
    assign window_fresh[j] = deq_arrival[j];
    assign window_desc[j] = {deq_entry[j][DEQ_BITS-1:35], 5'd0, deq_entry[j][34:0]};
  end

  // DEQUEUE CREDITS
  // After reset the owed count starts at the queue depth, so the first
  // TM_DEQ_DEPTH pulses go out one a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_owed <= 4'(TM_DEQ_DEPTH);
      deq_held <= '0;
      tm_deq_credit <= 1'b0;
      evt_deq_credit <= 1'b0;
    end else begin
      deq_owed <= deq_owed - 4'(deq_owed != 4'd0) + 4'(pending_valid);
      deq_held <= deq_held + 4'(deq_owed != 4'd0) - 4'(deq_arrive);
      tm_deq_credit <= deq_owed != 4'd0;
      evt_deq_credit <= tm_deq_valid && deq_held == 4'd0;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(enq_valid && enq_fill == (ENQ_INDEX+1)'(ENQ_QUEUE_DEPTH) && !enq_leave))
        else $error("enqueue queue overflow");
      assert ((remove & (remove - 5'd1)) == 5'd0)
        else $error("two dequeue entries removed in one cycle");
      assert ((remove & ~window_valid) == 5'd0)
        else $error("hidden or empty dequeue entry removed");
      assert (deq_count + deq_owed + deq_held == 4'(TM_DEQ_DEPTH))
        else $error("dequeue credits lost or duplicated");
    end
  end

endmodule
