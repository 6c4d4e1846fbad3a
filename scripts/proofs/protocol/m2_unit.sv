// Copy sequencer, dirty map and write path of the swap engine, joined as in swap_engine, for the M2 proof.
module m2_unit (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            start,
  input  logic [23:0]     x_frame,
  input  logic [23:0]     y_frame,
  input  logic [7:0]      port_ready,
  output logic            offer_valid,
  output logic [1:0]      offer_kind,
  output logic [9:0]      offer_line,
  input  logic            offer_accept,
  input  logic            mark_valid,
  input  logic [9:0]      mark_line,
  input  logic            held_valid,
  input  logic [9:0]      held_line,
  output logic            final_pass,
  output logic            done,
  output logic            fill_enable_next,
  output logic            fill_buffer_next,
  input  logic [7:0]      read_done,
  output logic [2:0]      queue_count,
  output logic [1:0]      queue_buffers,
  output logic            drain_valid,
  output logic [2:0]      drain_port,
  input  logic            read_valid,
  input  logic [2:0]      read_port,
  output logic [7:0]      core_wd_valid,
  input  logic [7:0]      core_wd_credit,
  output logic [1023:0]   dirty_map
);

  logic            push_valid;
  logic            push_buffer;
  logic [5:0]      push_base;
  logic [2:0]      offer_port_x;
  logic [2:0]      offer_port_y;
  logic [7:0][2:0] wd_credit;
  logic            drain_hold;
  logic            drain_hold_buffer;
  logic            clear_valid;
  logic [9:0]      clear_line;
  logic [5:0]      group_index;
  logic [15:0]     group_bits;
  logic [63:0]     group_any;
  logic            any_dirty;

  swap_copy u_copy (
    .clk (clk), .reset_n (reset_n), .check_reset_n (1'b0), .start (start),
    .x_frame (x_frame), .y_frame (y_frame), .port_ready (port_ready),
    .offer_valid (offer_valid), .offer_kind (offer_kind), .offer_line (offer_line),
    .offer_port_x (offer_port_x), .offer_port_y (offer_port_y), .offer_addr_x (), .offer_addr_y (),
    .offer_tag_x (), .offer_tag_y (),
    .offer_accept (offer_accept), .mark_valid (mark_valid), .mark_line (mark_line),
    .held_valid (held_valid), .held_line (held_line), .read_ptr (), .drain_ptr (),
    .final_pass (final_pass), .done (done),
    .fill_enable_next (fill_enable_next), .fill_buffer_next (fill_buffer_next),
    .fill_valid (1'b0), .fill_target (1'b0), .read_done (read_done),
    .push_valid (push_valid), .push_buffer (push_buffer), .push_base (push_base),
    .queue_count (queue_count), .queue_buffers (queue_buffers), .wd_credit (wd_credit),
    .drain_hold (drain_hold), .drain_hold_buffer (drain_hold_buffer),
    .clear_valid (clear_valid), .clear_line (clear_line), .group_index (group_index),
    .group_bits (group_bits), .group_any (group_any), .any_dirty (any_dirty)
  );

  swap_dirty u_dirty (
    .clk (clk), .reset_n (reset_n), .check_reset_n (1'b0), .clear_all (start), .final_pass (final_pass),
    .mark_valid (mark_valid), .mark_line (mark_line), .clear_valid (clear_valid), .clear_line (clear_line),
    .group_index (group_index), .group_bits (group_bits), .group_any (group_any), .any_dirty (any_dirty),
    .dirty_map (dirty_map)
  );

  // The staging write pins only feed the write path's assertions, which are not read here.
  swap_write u_write (
    .clk (clk), .reset_n (reset_n), .check_reset_n (1'b0), .scan_en (1'b0), .port_ready (port_ready),
    .push_valid (push_valid), .push_buffer (push_buffer), .push_base (push_base),
    .push_port_x (offer_port_x), .push_port_y (offer_port_y),
    .queue_count (queue_count), .queue_buffers (queue_buffers), .wd_credit (wd_credit),
    .drain_hold (drain_hold), .drain_hold_buffer (drain_hold_buffer), .beats_gone (),
    .fill_valid (1'b0), .fill_buffer (1'b0), .fill_row (8'd0),
    .drain_valid (drain_valid), .drain_buffer (), .drain_row (), .drain_port (drain_port),
    .read_valid (read_valid), .read_port (read_port), .read_data (256'd0),
    .core_wd_valid (core_wd_valid), .core_wd_data (), .core_wd_credit (core_wd_credit)
  );

endmodule
