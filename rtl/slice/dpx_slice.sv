// One Polder-DPX slice: header split on ingress, deparse and merge on egress.
module dpx_slice
  import dpx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,      // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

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

  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [255:0] egr_data,
  output logic         egr_sop,
  output logic         egr_eop,
  output logic [5:0]   egr_bytes,

  output logic         enq_valid,
  output logic [5:0]   enq_slot,
  output logic [7:0]   enq_pair,
  output logic         enq_bank,
  output logic [13:0]  enq_length,
  output logic [6:0]   enq_strip,
  output logic         enq_error,
  input  logic         enq_credit,

  input  logic         buf_alloc_valid,
  input  logic [7:0]   buf_alloc_pair,
  output logic         buf_alloc_credit,

  output logic         buf_link_valid,
  output logic [7:0]   buf_link_pair,
  output logic [7:0]   buf_link_next,
  output logic         buf_link_bank,

  output logic         buf_rel_valid,
  output logic [7:0]   buf_rel_pair,

  input  logic         buf_ptr_valid,
  input  logic [7:0]   buf_ptr_pair,
  input  logic         buf_ptr_bank,
  output logic         buf_ptr_credit,

  input  logic         cmd_valid,
  input  logic [1:0]   cmd_kind,
  input  logic [1:0]   cmd_dest,
  input  logic         cmd_lane,
  input  logic [4:0]   cmd_tag,
  input  logic [4:0]   cmd_beats,
  input  logic [5:0]   cmd_slot,
  input  logic [7:0]   cmd_pair,
  input  logic         cmd_bank,
  input  logic [13:0]  cmd_length,
  input  logic [2:0]   cmd_template,
  input  logic [87:0]  cmd_rewrite,
  input  logic [8:0]   cmd_total,
  input  logic [5:0]   cmd_last_bytes,
  input  logic [5:0]   cmd_tpl_count,
  input  logic [159:0] cmd_tpl_list,

  output logic         ret_valid,
  output logic [1:0]   ret_dest,
  output logic         ret_lane,
  output logic [4:0]   ret_tag,
  output logic [255:0] ret_data,
  output logic         ret_sop,
  output logic         ret_eop,
  output logic [5:0]   ret_bytes,

  input  logic         rin0_valid,
  input  logic [4:0]   rin0_tag,
  input  logic [255:0] rin0_data,
  input  logic         rin0_sop,
  input  logic         rin0_eop,
  input  logic [5:0]   rin0_bytes,

  input  logic         rin1_valid,
  input  logic [4:0]   rin1_tag,
  input  logic [255:0] rin1_data,
  input  logic         rin1_sop,
  input  logic         rin1_eop,
  input  logic [5:0]   rin1_bytes,

  output logic         crd_valid,

  output logic         evt_egress,
  output logic         evt_drop
);

  assign scan_out = '0;

  // PIN REGISTERS
  // The ingress interfaces are registered in the ingress stage. egr_ready goes
  // to the egress stage unregistered, because a sender whose ready is only seen
  // a cycle late cannot hold its beat exactly until it is taken.
  logic         core_rst_n;
  logic         enq_credit_q;
  logic         buf_alloc_valid_q;
  logic [7:0]   buf_alloc_pair_q;
  logic         buf_ptr_valid_q;
  logic [7:0]   buf_ptr_pair_q;
  logic         buf_ptr_bank_q;
  logic         cmd_valid_q;
  logic [1:0]   cmd_kind_q;
  logic [1:0]   cmd_dest_q;
  logic         cmd_lane_q;
  logic [4:0]   cmd_tag_q;
  logic [4:0]   cmd_beats_q;
  logic [5:0]   cmd_slot_q;
  logic [7:0]   cmd_pair_q;
  logic         cmd_bank_q;
  logic [13:0]  cmd_length_q;
  logic [2:0]   cmd_template_q;
  logic [87:0]  cmd_rewrite_q;
  logic [8:0]   cmd_total_q;
  logic [5:0]   cmd_last_bytes_q;
  logic [5:0]   cmd_tpl_count_q;
  logic [159:0] cmd_tpl_list_q;
  logic         rin0_valid_q;
  logic [4:0]   rin0_tag_q;
  logic [255:0] rin0_data_q;
  logic         rin0_sop_q;
  logic         rin0_eop_q;
  logic [5:0]   rin0_bytes_q;
  logic         rin1_valid_q;
  logic [4:0]   rin1_tag_q;
  logic [255:0] rin1_data_q;
  logic         rin1_sop_q;
  logic         rin1_eop_q;
  logic [5:0]   rin1_bytes_q;

  // The reset is registered like every other input and gives the slice's
  // reset tree a whole cycle. Inputs are delayed by the same register, so the
  // first transfer after reset still meets logic that is out of reset.
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      enq_credit_q <= 1'b0;
      buf_alloc_valid_q <= 1'b0;
      buf_ptr_valid_q <= 1'b0;
      cmd_valid_q <= 1'b0;
      rin0_valid_q <= 1'b0;
      rin1_valid_q <= 1'b0;
    end else begin
      enq_credit_q <= enq_credit;
      buf_alloc_valid_q <= buf_alloc_valid;
      buf_ptr_valid_q <= buf_ptr_valid;
      cmd_valid_q <= cmd_valid;
      rin0_valid_q <= rin0_valid;
      rin1_valid_q <= rin1_valid;
    end
  end

  always_ff @(posedge clk) begin
    buf_alloc_pair_q <= buf_alloc_pair;
    buf_ptr_pair_q <= buf_ptr_pair;
    buf_ptr_bank_q <= buf_ptr_bank;
    cmd_kind_q <= cmd_kind;
    cmd_dest_q <= cmd_dest;
    cmd_lane_q <= cmd_lane;
    cmd_tag_q <= cmd_tag;
    cmd_beats_q <= cmd_beats;
    cmd_slot_q <= cmd_slot;
    cmd_pair_q <= cmd_pair;
    cmd_bank_q <= cmd_bank;
    cmd_length_q <= cmd_length;
    cmd_template_q <= cmd_template;
    cmd_rewrite_q <= cmd_rewrite;
    cmd_total_q <= cmd_total;
    cmd_last_bytes_q <= cmd_last_bytes;
    cmd_tpl_count_q <= cmd_tpl_count;
    cmd_tpl_list_q <= cmd_tpl_list;
    rin0_tag_q <= rin0_tag;
    rin0_data_q <= rin0_data;
    rin0_sop_q <= rin0_sop;
    rin0_eop_q <= rin0_eop;
    rin0_bytes_q <= rin0_bytes;
    rin1_tag_q <= rin1_tag;
    rin1_data_q <= rin1_data;
    rin1_sop_q <= rin1_sop;
    rin1_eop_q <= rin1_eop;
    rin1_bytes_q <= rin1_bytes;
  end

  // INGRESS
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic         beat_sop;
  logic         beat_eop;
  logic [5:0]   beat_bytes;
  logic         vector_valid;
  logic         vector_ready;
  logic [511:0] vector_data;
  logic [6:0]   vector_strip;
  logic         slot_alloc_valid;
  logic [5:0]   slot_alloc_slot;
  logic         slot_alloc_take;
  logic         header_wr_valid;
  logic [5:0]   header_wr_slot;
  logic [511:0] header_wr_data;
  logic         header_wr_ready;
  logic         payload_wr_valid;
  logic         payload_wr_bank;
  logic [7:0]   payload_wr_pair;
  logic [255:0] payload_wr_data;

  dpx_ingress_stage u_ingress_stage (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .ing_valid    (ing_valid),
    .ing_ready    (ing_ready),
    .ing_data     (ing_data),
    .ing_sop      (ing_sop),
    .ing_eop      (ing_eop),
    .ing_bytes    (ing_bytes),
    .ing_hv_valid (ing_hv_valid),
    .ing_hv_ready (ing_hv_ready),
    .ing_hv_data  (ing_hv_data),
    .ing_hv_strip (ing_hv_strip),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_sop     (beat_sop),
    .beat_eop     (beat_eop),
    .beat_bytes   (beat_bytes),
    .vector_valid (vector_valid),
    .vector_ready (vector_ready),
    .vector_data  (vector_data),
    .vector_strip (vector_strip)
  );

  // Egress store reads, declared here because the splitter steers by them.
  logic         header_rd_valid;
  logic [5:0]   header_rd_slot;
  logic [511:0] header_rd_data;
  logic         payload_rd_valid;
  logic         payload_rd_bank;
  logic [7:0]   payload_rd_pair;
  logic [255:0] payload_rd_data;

  dpx_splitter u_splitter (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_sop         (beat_sop),
    .beat_eop         (beat_eop),
    .beat_bytes       (beat_bytes),
    .vector_valid     (vector_valid),
    .vector_ready     (vector_ready),
    .vector_data      (vector_data),
    .vector_strip     (vector_strip),
    .slot_alloc_valid (slot_alloc_valid),
    .slot_alloc_slot  (slot_alloc_slot),
    .slot_alloc_take  (slot_alloc_take),
    .header_wr_valid  (header_wr_valid),
    .header_wr_slot   (header_wr_slot),
    .header_wr_data   (header_wr_data),
    .header_wr_ready  (header_wr_ready),
    .read_valid       (payload_rd_valid),
    .read_bank        (payload_rd_bank),
    .payload_wr_valid (payload_wr_valid),
    .payload_wr_bank  (payload_wr_bank),
    .payload_wr_pair  (payload_wr_pair),
    .payload_wr_data  (payload_wr_data),
    .buf_alloc_valid  (buf_alloc_valid_q),
    .buf_alloc_pair   (buf_alloc_pair_q),
    .buf_alloc_credit (buf_alloc_credit),
    .buf_link_valid   (buf_link_valid),
    .buf_link_pair    (buf_link_pair),
    .buf_link_next    (buf_link_next),
    .buf_link_bank    (buf_link_bank),
    .enq_valid        (enq_valid),
    .enq_slot         (enq_slot),
    .enq_pair         (enq_pair),
    .enq_bank         (enq_bank),
    .enq_length       (enq_length),
    .enq_strip        (enq_strip),
    .enq_error        (enq_error),
    .enq_credit       (enq_credit_q),
    .evt_drop         (evt_drop)
  );

  // STORES
  logic         slot_release_valid;
  logic [5:0]   slot_release_slot;
  logic         discard_release_valid;
  logic [5:0]   discard_release_slot;

  dpx_slot_pool u_slot_pool (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .alloc_valid     (slot_alloc_valid),
    .alloc_slot      (slot_alloc_slot),
    .alloc_take      (slot_alloc_take),
    .release_a_valid (slot_release_valid),
    .release_a_slot  (slot_release_slot),
    .release_b_valid (discard_release_valid),
    .release_b_slot  (discard_release_slot)
  );

  dpx_header_store u_header_store (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .wr_valid (header_wr_valid),
    .wr_slot  (header_wr_slot),
    .wr_data  (header_wr_data),
    .wr_ready (header_wr_ready),
    .rd_valid (header_rd_valid),
    .rd_slot  (header_rd_slot),
    .rd_data  (header_rd_data)
  );

  dpx_payload_store u_payload_store (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .rd_valid (payload_rd_valid),
    .rd_bank  (payload_rd_bank),
    .rd_pair  (payload_rd_pair),
    .rd_data  (payload_rd_data),
    .wr_valid (payload_wr_valid),
    .wr_bank  (payload_wr_bank),
    .wr_pair  (payload_wr_pair),
    .wr_data  (payload_wr_data)
  );

  // TEMPLATES
  logic         template_write;
  logic [2:0]   count_template;
  logic [5:0]   template_count;
  logic [2:0]   list_template;
  logic [159:0] template_list;

  assign template_write = cmd_valid_q && cmd_kind_q == CMD_TEMPLATE;

  dpx_template_table u_template_table (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .write_valid    (template_write),
    .write_template (cmd_template_q),
    .write_count    (cmd_tpl_count_q),
    .write_list     (cmd_tpl_list_q),
    .count_template (count_template),
    .count          (template_count),
    .list_template  (list_template),
    .list           (template_list)
  );

  // EGRESS DEPARSER
  dpx_deparser u_deparser (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .cmd_valid             (cmd_valid_q),
    .cmd_kind              (cmd_kind_q),
    .cmd_dest              (cmd_dest_q),
    .cmd_lane              (cmd_lane_q),
    .cmd_tag               (cmd_tag_q),
    .cmd_beats             (cmd_beats_q),
    .cmd_slot              (cmd_slot_q),
    .cmd_pair              (cmd_pair_q),
    .cmd_bank              (cmd_bank_q),
    .cmd_length            (cmd_length_q),
    .cmd_template          (cmd_template_q),
    .cmd_rewrite           (cmd_rewrite_q),
    .cmd_total             (cmd_total_q),
    .cmd_last_bytes        (cmd_last_bytes_q),
    .ptr_valid             (buf_ptr_valid_q),
    .ptr_pair              (buf_ptr_pair_q),
    .ptr_bank              (buf_ptr_bank_q),
    .ptr_credit            (buf_ptr_credit),
    .count_template        (count_template),
    .template_count        (template_count),
    .list_template         (list_template),
    .template_list         (template_list),
    .header_rd_valid       (header_rd_valid),
    .header_rd_slot        (header_rd_slot),
    .header_rd_data        (header_rd_data),
    .payload_rd_valid      (payload_rd_valid),
    .payload_rd_bank       (payload_rd_bank),
    .payload_rd_pair       (payload_rd_pair),
    .payload_rd_data       (payload_rd_data),
    .slot_release_valid    (slot_release_valid),
    .slot_release_slot     (slot_release_slot),
    .discard_release_valid (discard_release_valid),
    .discard_release_slot  (discard_release_slot),
    .pair_release_valid    (buf_rel_valid),
    .pair_release_pair     (buf_rel_pair),
    .ret_valid             (ret_valid),
    .ret_dest              (ret_dest),
    .ret_lane              (ret_lane),
    .ret_tag               (ret_tag),
    .ret_data              (ret_data),
    .ret_sop               (ret_sop),
    .ret_eop               (ret_eop),
    .ret_bytes             (ret_bytes)
  );

  // READ TRACKER AND EGRESS
  logic         drain_valid;
  logic [255:0] drain_data;
  logic         drain_sop;
  logic         drain_eop;
  logic [5:0]   drain_bytes;
  logic         drain_ready;

  dpx_read_tracker u_read_tracker (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .lane0_valid (rin0_valid_q),
    .lane0_tag   (rin0_tag_q),
    .lane0_data  (rin0_data_q),
    .lane0_sop   (rin0_sop_q),
    .lane0_eop   (rin0_eop_q),
    .lane0_bytes (rin0_bytes_q),
    .lane1_valid (rin1_valid_q),
    .lane1_tag   (rin1_tag_q),
    .lane1_data  (rin1_data_q),
    .lane1_sop   (rin1_sop_q),
    .lane1_eop   (rin1_eop_q),
    .lane1_bytes (rin1_bytes_q),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .drain_sop   (drain_sop),
    .drain_eop   (drain_eop),
    .drain_bytes (drain_bytes),
    .drain_ready (drain_ready),
    .crd_valid   (crd_valid)
  );

  dpx_egress_stage u_egress_stage (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .beat_valid (drain_valid),
    .beat_data  (drain_data),
    .beat_sop   (drain_sop),
    .beat_eop   (drain_eop),
    .beat_bytes (drain_bytes),
    .beat_ready (drain_ready),
    .egr_valid  (egr_valid),
    .egr_data   (egr_data),
    .egr_sop    (egr_sop),
    .egr_eop    (egr_eop),
    .egr_bytes  (egr_bytes),
    .egr_ready  (egr_ready),
    .evt_egress (evt_egress)
  );

endmodule
