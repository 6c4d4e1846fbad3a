// Drain decisions of the copy against the dirty map, for m7_offer_clean.conf.
module m7_offer_clean (
  input  wire          clk,
  input  wire          start,
  input  wire  [23:0]  x_frame,
  input  wire  [23:0]  y_frame,
  input  wire  [7:0]   port_ready,
  input  wire          offer_accept,
  input  wire          mark_valid,
  input  wire  [9:0]   mark_line,
  input  wire          held_valid,
  input  wire  [9:0]   held_line,
  input  wire  [7:0]   read_done,
  input  wire  [2:0]   queue_count,
  input  wire  [1:0]   queue_buffers,
  input  wire  [23:0]  wd_credit
);

  localparam OFFER_DRAIN = 2'd1;

  reg            reset_n = 1'b0;
  wire           offer_valid;
  wire [1:0]     offer_kind;
  wire [9:0]     offer_line;
  wire           final_pass;
  wire [1023:0]  dirty_map;
  wire           probe_valid;
  wire           probe_dirty;
  wire [9:0]     probe_line;
  wire           slot_valid;
  wire           slot_final;
  wire [9:0]     slot_line;

  always @(posedge clk) begin
    reset_n <= 1'b1;
  end

  m7_unit u_unit (
    .clk (clk), .reset_n (reset_n), .start (start), .x_frame (x_frame), .y_frame (y_frame),
    .port_ready (port_ready), .offer_valid (offer_valid), .offer_kind (offer_kind), .offer_line (offer_line),
    .offer_accept (offer_accept), .mark_valid (mark_valid), .mark_line (mark_line),
    .held_valid (held_valid), .held_line (held_line), .final_pass (final_pass), .read_done (read_done),
    .queue_count (queue_count), .queue_buffers (queue_buffers), .wd_credit (wd_credit),
    .dirty_map (dirty_map),
    .probe_valid (probe_valid), .probe_dirty (probe_dirty), .probe_line (probe_line),
    .drain_slot_valid (slot_valid), .drain_slot_final (slot_final), .drain_slot_line (slot_line)
  );

  // REDIRECT STAGE
  // A demand write and the drain pair of its line use the same port, so the redirect stage never passes
  // both in one cycle, and it marks no line once the final pass has begun.
  always @* begin
    if (reset_n) begin
      assume (!offer_accept || offer_valid);
      assume (!(offer_accept && offer_kind == OFFER_DRAIN && mark_valid && mark_line == offer_line));
      assume (!mark_valid || !final_pass);
    end
  end

  // DRAIN DECISIONS
  // The probe's flag covers the marks of its load cycle, and the drain slot and offer hold clean lines.
  always @* begin
    if (reset_n) begin
`ifndef OFFER_ONLY
      a_probe_clean: assert (!probe_valid || probe_dirty || !dirty_map[probe_line]);
      a_slot_clean: assert (!slot_valid || slot_final || !dirty_map[slot_line]);
`endif
      a_offer_clean: assert (!(offer_valid && offer_kind == OFFER_DRAIN) || !dirty_map[offer_line]);
    end
  end

endmodule
