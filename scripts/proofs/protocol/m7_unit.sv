// Copy sequencer and dirty map of the swap engine, joined as in swap_engine, for the M7 proof.
module m7_unit (
  input  logic           clk,
  input  logic           reset_n,
  input  logic           start,
  input  logic [23:0]    x_frame,
  input  logic [23:0]    y_frame,
  input  logic [7:0]     port_ready,
  output logic           offer_valid,
  output logic [1:0]     offer_kind,
  output logic [9:0]     offer_line,
  input  logic           offer_accept,
  input  logic           mark_valid,
  input  logic [9:0]     mark_line,
  input  logic           held_valid,
  input  logic [9:0]     held_line,
  output logic           final_pass,
  input  logic [7:0]     read_done,
  input  logic [2:0]     queue_count,
  input  logic [1:0]     queue_buffers,
  input  logic [7:0][2:0] wd_credit,
  output logic [1023:0]  dirty_map
);

  logic        clear_valid;
  logic [9:0]  clear_line;
  logic [5:0]  group_index;
  logic [15:0] group_bits;
  logic [63:0] group_any;
  logic        any_dirty;

  swap_copy u_copy (
    .clk (clk), .reset_n (reset_n), .check_reset_n (1'b0), .start (start),
    .x_frame (x_frame), .y_frame (y_frame), .port_ready (port_ready),
    .offer_valid (offer_valid), .offer_kind (offer_kind), .offer_line (offer_line),
    .offer_port_x (), .offer_port_y (), .offer_addr_x (), .offer_addr_y (), .offer_tag_x (), .offer_tag_y (),
    .offer_accept (offer_accept), .mark_valid (mark_valid), .mark_line (mark_line),
    .held_valid (held_valid), .held_line (held_line), .read_ptr (), .drain_ptr (),
    .final_pass (final_pass), .done (),
    .fill_enable_next (), .fill_buffer_next (), .fill_valid (1'b0), .fill_target (1'b0),
    .read_done (read_done), .push_valid (), .push_buffer (), .push_base (),
    .queue_count (queue_count), .queue_buffers (queue_buffers), .wd_credit (wd_credit),
    .drain_hold (), .drain_hold_buffer (),
    .clear_valid (clear_valid), .clear_line (clear_line), .group_index (group_index),
    .group_bits (group_bits), .group_any (group_any), .any_dirty (any_dirty)
  );

  swap_dirty u_dirty (
    .clk (clk), .reset_n (reset_n), .check_reset_n (1'b0), .clear_all (start), .final_pass (final_pass),
    .mark_valid (mark_valid), .mark_line (mark_line), .clear_valid (clear_valid), .clear_line (clear_line),
    .group_index (group_index), .group_bits (group_bits), .group_any (group_any), .any_dirty (any_dirty),
    .dirty_map (dirty_map)
  );

endmodule
