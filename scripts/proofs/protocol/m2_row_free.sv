// Final-pass fill and commit of the copy against the write queue, for m2_row_free.conf and m2_row_lead.conf.
module m2_row_free (
  input  wire          clk,
  input  wire          start_free,
  input  wire  [23:0]  x_frame_free,
  input  wire  [23:0]  y_frame_free,
  input  wire  [7:0]   port_ready_free,
  input  wire          accept_free,
  input  wire          mark_valid_free,
  input  wire  [9:0]   mark_line_free,
  input  wire          held_valid_free,
  input  wire  [9:0]   held_line_free,
  input  wire  [7:0]   read_done_free,
  input  wire          read_valid_free,
  input  wire  [2:0]   read_port_free,
  input  wire  [7:0]   credit_free
);

  localparam OFFER_DRAIN = 2'd1;
`ifdef LEAD_CYCLES
  localparam LEAD = `LEAD_CYCLES;
`else
  localparam LEAD = 0;
`endif

  reg            reset_n = 1'b0;
  reg  [12:0]    cycle = 13'd0;
  wire           drive = cycle < LEAD;
  wire           offer_valid;
  wire [1:0]     offer_kind;
  wire [9:0]     offer_line;
  wire           final_pass;
  wire           done;
  wire           fill_enable_next;
  wire           fill_buffer_next;
  wire [2:0]     queue_count;
  wire [1:0]     queue_buffers;
  wire           drain_valid;
  wire [2:0]     drain_port;
  wire [7:0]     core_wd_valid;
  wire [1023:0]  dirty_map;
  wire           chunks_done;
  wire           slot_valid;
  wire           slot_final;
  wire           probe_valid;
  wire [9:0]     probe_line;
  wire [9:0]     slot_line;
  wire [4:0]     drained;
  wire [10:0]    drain_next;
  wire [1:0]     pass;
  wire [7:0]     offer_tag_x;
  wire [3:0]     entry_valid;
  wire [3:0]     entry_buffer;
  wire [1:0]     head;
  wire [1:0]     tail;

  always @(posedge clk) begin
    reset_n <= 1'b1;
    if (cycle != 13'h1FFF) begin
      cycle <= cycle + 13'd1;
    end
  end

  // LEAD-IN TRAFFIC
  // For the first LEAD edges a fixed environment drives every input of the unit and runs one swap from
  // the reset, with lines 3 and 66 marked dirty. Each offer is taken at once. A read returns, one a cycle
  // and port, once the fill is open for its buffer, as the landing registers hold it back until then.
  // Each drain beat leaves staging three cycles after its read and returns its credit two cycles after
  // that. From the final pass on no offer is taken, so the sequencer waits there.
  reg  [63:0]     pending = 64'd0;   // reads waiting to return, four bits for each port and buffer
  reg             fill_open = 1'b0;
  reg             fill_side = 1'b0;
  reg  [7:0]      lead_done;
  reg  [2:0]      beat_delay = 3'd0;
  reg  [8:0]      port_delay = 9'd0;
  reg  [15:0]     credit_delay = 16'd0;
  wire            lead_accept = offer_valid && !final_pass;
  wire            lead_buffer = !offer_kind[1] && offer_line[6];
  integer         p;

  always @* begin
    for (p = 0; p < 8; p = p + 1) begin
      lead_done[p] = fill_open && pending[8 * p + 4 * fill_side +: 4] != 4'd0;
    end
  end

  always @(posedge clk) begin
    fill_open <= fill_enable_next;
    fill_side <= fill_buffer_next;
    for (p = 0; p < 8; p = p + 1) begin
      pending[8 * p + 4 * fill_side +: 4] <= pending[8 * p + 4 * fill_side +: 4] - {3'd0, lead_done[p]};
      if (drive && offer_accept && !offer_kind[0] && offer_line[1:0] == p % 4) begin
        pending[8 * p + 4 * lead_buffer +: 4] <= pending[8 * p + 4 * lead_buffer +: 4] + 4'd1
                                                 - {3'd0, lead_done[p] && lead_buffer == fill_side};
      end
    end
    beat_delay <= {beat_delay[1:0], drain_valid};
    port_delay <= {port_delay[5:0], drain_port};
    credit_delay <= {credit_delay[7:0], core_wd_valid};
  end

  wire           start = drive ? cycle == 13'd1 : start_free;
  wire [23:0]    x_frame = drive ? 24'h000000 : x_frame_free;
  wire [23:0]    y_frame = drive ? 24'h800000 : y_frame_free;
  wire [7:0]     port_ready = drive ? 8'hFF : port_ready_free;
  wire           offer_accept = drive ? lead_accept : accept_free;
  wire           mark_valid = drive ? cycle == 13'd4 || cycle == 13'd5 : mark_valid_free;
  wire [9:0]     mark_line = drive ? (cycle == 13'd4 ? 10'd3 : 10'd66) : mark_line_free;
  wire           held_valid = drive ? 1'b0 : held_valid_free;
  wire [9:0]     held_line = drive ? 10'd0 : held_line_free;
  wire [7:0]     read_done = drive ? lead_done : read_done_free;
  wire           read_valid = drive ? beat_delay[2] : read_valid_free;
  wire [2:0]     read_port = drive ? port_delay[8:6] : read_port_free;
  wire [7:0]     core_wd_credit = drive ? credit_delay[15:8] : credit_free;

  m2_unit u_unit (
    .clk (clk), .reset_n (reset_n), .start (start), .x_frame (x_frame), .y_frame (y_frame),
    .port_ready (port_ready), .offer_valid (offer_valid), .offer_kind (offer_kind), .offer_line (offer_line),
    .offer_accept (offer_accept), .mark_valid (mark_valid), .mark_line (mark_line),
    .held_valid (held_valid), .held_line (held_line), .final_pass (final_pass), .done (done),
    .fill_enable_next (fill_enable_next), .fill_buffer_next (fill_buffer_next), .read_done (read_done),
    .queue_count (queue_count), .queue_buffers (queue_buffers), .drain_valid (drain_valid),
    .drain_port (drain_port), .read_valid (read_valid), .read_port (read_port),
    .core_wd_valid (core_wd_valid), .core_wd_credit (core_wd_credit), .dirty_map (dirty_map),
    .chunks_done (chunks_done), .probe_valid (probe_valid), .probe_line (probe_line),
    .drain_slot_valid (slot_valid), .drain_slot_final (slot_final), .drain_slot_line (slot_line),
    .drained (drained), .drain_next (drain_next),
    .pass (pass), .offer_tag_x (offer_tag_x), .entry_valid (entry_valid), .entry_buffer (entry_buffer),
    .head (head), .tail (tail)
  );

  // REDIRECT STAGE
  // As in m7_offer_clean.sv, and a write is held in the final pass only for a dirty line.
  always @* begin
    if (reset_n && !drive) begin
      assume (!offer_accept || offer_valid);
      assume (!(offer_accept && offer_kind == OFFER_DRAIN && mark_valid && mark_line == offer_line));
      assume (!mark_valid || !final_pass);
      assume (!held_valid || final_pass && dirty_map[held_line]);
`ifdef PORTS_READY
      assume (port_ready == 8'hFF);
`endif
    end
  end

  // LAST DRAIN BEAT
  // In the final pass the fill of buffer 0 opens, and the copy ends, only with no drain pair of the
  // buffer left in the write queue. The pass starts with the queue empty and no chunk drain pair in
  // the probe, the slot or the offer.
  wire chunk_end = !chunks_done || queue_count == 3'd0 && !probe_valid && !(slot_valid && !slot_final)
                   && !(offer_valid && offer_kind == OFFER_DRAIN);
  wire row_free = !(final_pass && fill_enable_next && !fill_buffer_next && queue_buffers[0])
                  && !(done && queue_count != 3'd0);

`ifdef LEAD_CYCLES
  // The lead-in must have reached the final pass, or the search would start elsewhere.
  reg lead_final = 1'b0;

  always @(posedge clk) begin
    if (drive && final_pass) begin
      lead_final <= 1'b1;
    end
  end

  always @* begin
    a_lead_final: assert (drive || lead_final);
  end
`endif

  // INDUCTION HELPERS
  // The write queue is a ring of valid entries from its head, which the drain slot and offer never
  // overfill. The final pass holds no chunk drain pair, queues only pairs of buffer 0, and holds no
  // drain pair at all while a batch fills or once the copy is done.
  localparam PASS_CHUNKS = 2'd0;
  localparam PASS_DRAIN = 2'd2;
  localparam OFFER_FINAL_DRAIN = 2'd3;
  wire [2:0] queue_used = queue_count + {2'd0, slot_valid} + {2'd0, offer_valid && offer_kind[0]};
  reg        queue_held;
  reg        final_held;
  integer    entry;

  always @* begin
    queue_held = queue_count <= 3'd4 && queue_used <= 3'd4 && queue_used >= queue_count
                 && tail == head + queue_count[1:0];
    for (entry = 0; entry < 4; entry = entry + 1) begin
      queue_held = queue_held
                   && entry_valid[entry] == ((entry[1:0] - head) < queue_count[1:0] || queue_count[2]);
    end
    final_held = final_pass == (pass != PASS_CHUNKS)
                 && !(offer_valid && offer_kind[1] && offer_tag_x[5]);
    if (pass == PASS_CHUNKS) begin
      final_held = final_held && !(slot_valid && slot_final) && !(offer_valid && offer_kind == OFFER_FINAL_DRAIN);
    end else begin
      final_held = final_held && !(slot_valid && !slot_final) && !(offer_valid && offer_kind == OFFER_DRAIN)
                   && (entry_valid & entry_buffer) == 4'd0;
      if (pass != PASS_DRAIN) begin
        final_held = final_held && queue_count == 3'd0 && !slot_valid && !(offer_valid && offer_kind[0]);
      end
    end
  end

  // CHUNK PASS
  // Every drain pair in flight belongs to a chunk that has not been counted drained, and the drain
  // has looked up every line before drain_next, so nothing is left when the sixteenth chunk is counted.
  reg        chunk_held;
  integer    index;

  always @* begin
    chunk_held = drained <= 5'd16 && {drained, 6'd0} <= drain_next
                 && (!probe_valid || probe_line + 10'd1 == drain_next[9:0] && {1'b0, probe_line[9:6]} >= drained)
                 && (!slot_valid || slot_final || {1'b0, slot_line[9:6]} >= drained)
                 && (!(offer_valid && offer_kind == OFFER_DRAIN)
                     || {1'b0, offer_line[9:6]} >= drained && offer_tag_x[5] == offer_line[6]);
    for (index = 0; index < 4; index = index + 1) begin
      chunk_held = chunk_held
                   && (!entry_valid[index] || drained < 5'd15 || drained == 5'd15 && entry_buffer[index]);
    end
    chunk_held = chunk_held || pass != PASS_CHUNKS;
  end

  always @* begin
    if (reset_n) begin
      a_row_free: assert (row_free);
      a_chunk_end: assert (chunk_end);
      a_queue_ring: assert (queue_held);
      a_final_pass: assert (final_held);
      a_chunk_pass: assert (chunk_held);
    end
  end

endmodule
