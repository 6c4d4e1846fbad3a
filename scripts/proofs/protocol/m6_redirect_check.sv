// Record and offer model around remap_stage, checking the frame of every demand for one line of a swap.
module m6_redirect_check (
  input  logic          clk,
  input  logic          reset_request,   // a core reset after the first cycle
  input  logic          head_valid,
  input  logic          head_late,
  input  logic [95:0]   head_request,
  input  logic [11:0]   head_set,
  input  logic          tbl_req,
  input  logic          tbl_write,
  input  logic [11:0]   tbl_set,
  input  logic [127:0]  tbl_wdata,
  input  logic          apb_tbl_req,
  input  logic          apb_tbl_write,
  input  logic [11:0]   apb_tbl_set,
  input  logic [127:0]  apb_tbl_wdata,
  input  logic          start_request,   // the engine loads a record
  input  logic          retire_request,  // the engine retires the record
  input  logic          chunks_done,     // the last chunk has drained
  input  logic [23:0]   x_unit,
  input  logic [23:0]   y_unit,
  input  logic [23:0]   x_frame,
  input  logic [23:0]   y_frame,
  input  logic          offer_valid,
  input  logic [1:0]    offer_kind,
  input  logic [9:0]    offer_line,
  input  logic [36:0]   offer_addr_x,
  input  logic [36:0]   offer_addr_y,
  input  logic [7:0]    offer_tag_x,
  input  logic [7:0]    offer_tag_y,
  input  logic [7:0]    port_ready,
  input  logic [7:0]    credit_ok_demand,
  input  logic [7:0]    credit_ok_mig,
  input  logic [7:0]    port_aged,
  input  logic          estimate_waiting
);

  localparam logic [1:0] OFFER_READ = 2'd0;
  localparam logic [1:0] OFFER_DRAIN = 2'd1;
  localparam logic [1:0] OFFER_FINAL_READ = 2'd2;
  localparam logic [1:0] OFFER_FINAL_DRAIN = 2'd3;

  // RESET
  // Low in the first cycle, and at any later cycle, which also resets the engine.
  logic started = 1'b0;
  logic reset_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_n = started && !reset_request;

  // WATCHED LINE
  (* anyconst *) logic [9:0] watched;

  // SWAP RECORD
  // The engine loads the record one cycle before it is active and keeps it stable while it is active.
  // X and Y are different units on different tiers.
  logic        rec_active;
  logic        rec_start;
  logic        rec_final;
  logic [10:0] read_ptr;
  logic [10:0] drain_ptr;
  logic        watched_dirty;
  logic [23:0] last_x_unit;
  logic [23:0] last_y_unit;
  logic [23:0] last_x_frame;
  logic [23:0] last_y_frame;
  logic        offer_accept;
  logic        mark_valid;
  logic [9:0]  mark_line;

  assign rec_start = start_request && !rec_active && reset_n;

  always_ff @(posedge clk) begin
    last_x_unit <= x_unit;
    last_y_unit <= y_unit;
    last_x_frame <= x_frame;
    last_y_frame <= y_frame;
  end

  always_comb begin
    if (rec_active) begin
      assume ({x_unit, y_unit, x_frame, y_frame} == {last_x_unit, last_y_unit, last_x_frame, last_y_frame});
    end
    if (rec_active || rec_start) begin
      assume (x_unit != y_unit);
      assume (x_frame[23] != y_frame[23]);
    end
  end

  // POINTERS AND DIRTY MAP
  // As the copy sequencer and the dirty map move them: each accepted read or drain pair sets its
  // pointer past its line, the drain pointer goes to the end when the last chunk has drained, marks are
  // taken before the final pass and final drain pairs clear their line in it. Only the watched line's
  // dirty bit is kept, and the other lines stay clean. A dirty line elsewhere changes only when the
  // requests ahead of the watched one are held, and the free credits can hold them at any time.
  logic jump;
  logic drain_event;
  logic read_event;
  logic clear_event;

  assign jump = chunks_done && rec_active && !rec_final;
  assign drain_event = offer_accept && offer_kind == OFFER_DRAIN;
  assign read_event = offer_accept && offer_kind == OFFER_READ;
  assign clear_event = offer_accept && offer_kind == OFFER_FINAL_DRAIN;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rec_active <= 1'b0;
      rec_final <= 1'b0;
      read_ptr <= '0;
      drain_ptr <= '0;
      watched_dirty <= 1'b0;
    end else if (rec_start) begin
      rec_active <= 1'b1;
      rec_final <= 1'b0;
      read_ptr <= '0;
      drain_ptr <= '0;
      watched_dirty <= 1'b0;
    end else begin
      if (retire_request) begin
        rec_active <= 1'b0;
      end
      if (read_event) begin
        read_ptr <= {1'b0, offer_line} + 11'd1;
      end
      if (drain_event) begin
        drain_ptr <= {1'b0, offer_line} + 11'd1;
      end
      if (jump) begin
        rec_final <= 1'b1;
        drain_ptr <= 11'd1024;
      end
      if (!rec_final && mark_valid && mark_line == watched) begin
        watched_dirty <= 1'b1;
      end
      if (rec_final && clear_event && offer_line == watched) begin
        watched_dirty <= 1'b0;
      end
    end
  end

  logic [1023:0] dirty_map;

  always_comb begin
    dirty_map = '0;
    dirty_map[watched] = watched_dirty;
  end

  // OFFERS
  // Offers come only while the record is active. Both ports of a pair serve the line's lane, one on
  // each tier. Reads go in line order and may skip lines, which lets a short trace reach any line.
  // Drains follow the reads and skip only dirty lines, and the final pass offers only dirty lines. The
  // last chunk drains with no offer shown.
  logic [2:0] offer_port_x;
  logic [2:0] offer_port_y;

  assign offer_port_x = {x_frame[23], offer_line[1:0]};
  assign offer_port_y = {y_frame[23], offer_line[1:0]};

  always_comb begin
    if (offer_valid) begin
      assume (rec_active && !rec_start);
      if (offer_kind == OFFER_READ) begin
        assume (!rec_final && {1'b0, offer_line} >= read_ptr);
      end
      if (offer_kind == OFFER_DRAIN) begin
        assume (!rec_final && {1'b0, offer_line} >= drain_ptr && {1'b0, offer_line} < read_ptr);
        if (offer_line == watched) begin
          assume (!watched_dirty);
        end else if ({1'b0, watched} >= drain_ptr && watched < offer_line) begin
          assume (watched_dirty);
        end
      end
      if (offer_kind[1]) begin
        assume (rec_final);
        if (offer_line == watched) begin
          assume (watched_dirty);
        end
      end
    end
    if (jump) begin
      assume (!offer_valid);
      if ({1'b0, watched} >= drain_ptr) begin
        assume (watched_dirty);
      end
    end
  end

  // UNIT
  // The stage 3 queue and the stage 2 dirty bit are brought out for the invariants below.
  logic [126:0] head;
  logic [126:0] spare;
  logic         stage2_valid;
  logic         stage2_dirty;
  logic [9:0]   stage2_line;
  logic         stage1_commit;
  logic         stage2_commit;
  logic         demand_valid;
  logic [2:0]   demand_port;
  logic [118:0] demand_request;

  remap_stage u_stage (
    .clk              (clk),
    .reset_n          (reset_n),
    .check_reset_n    (reset_n),
    .scan_en          (1'b0),
    .init_busy        (),
    .head_valid       (head_valid),
    .head_late        (head_late),
    .head_request     (head_request),
    .head_set         (head_set),
    .head_advance     (),
    .demand_blocked   (),
    .tbl_req          (tbl_req),
    .tbl_write        (tbl_write),
    .tbl_set          (tbl_set),
    .tbl_wdata        (tbl_wdata),
    .tbl_grant        (),
    .tbl_rvalid       (),
    .tbl_rdata        (),
    .apb_tbl_req      (apb_tbl_req),
    .apb_tbl_write    (apb_tbl_write),
    .apb_tbl_set      (apb_tbl_set),
    .apb_tbl_wdata    (apb_tbl_wdata),
    .apb_tbl_grant    (),
    .apb_tbl_rvalid   (),
    .apb_tbl_rdata    (),
    .rec_active       (rec_active),
    .rec_start        (rec_start),
    .rec_x_unit       (x_unit),
    .rec_y_unit       (y_unit),
    .rec_x_frame      (x_frame),
    .rec_y_frame      (y_frame),
    .rec_drain_ptr    (drain_ptr),
    .rec_read_ptr     (read_ptr),
    .rec_final        (rec_final),
    .dirty_map        (dirty_map),
    .mark_valid       (mark_valid),
    .mark_line        (mark_line),
    .held_valid       (),
    .held_line        (),
    .commit_drained   (),
    .offer_valid      (offer_valid),
    .offer_kind       (offer_kind),
    .offer_line       (offer_line),
    .offer_port_x     (offer_port_x),
    .offer_port_y     (offer_port_y),
    .offer_addr_x     (offer_addr_x),
    .offer_addr_y     (offer_addr_y),
    .offer_tag_x      (offer_tag_x),
    .offer_tag_y      (offer_tag_y),
    .offer_accept     (offer_accept),
    .port_ready       (port_ready),
    .credit_ok_demand (credit_ok_demand),
    .credit_ok_mig    (credit_ok_mig),
    .port_aged        (port_aged),
    .issue            (),
    .demand_drop      (),
    .demand_drop_port (),
    .estimate_waiting (estimate_waiting),
    .demand_valid     (demand_valid),
    .demand_port      (demand_port),
    .demand_request   (demand_request),
    .pair_valid       (),
    .pair_port_x      (),
    .pair_port_y      (),
    .pair_addr_x      (),
    .pair_addr_y      (),
    .pair_tag_x       (),
    .pair_tag_y       (),
    .pair_write       (),
    .probe_head       (head),
    .probe_spare      (spare),
    .probe_stage2_valid (stage2_valid),
    .probe_stage2_dirty (stage2_dirty),
    .probe_stage2_line  (stage2_line),
    .probe_stage1_commit (stage1_commit),
    .probe_stage2_commit (stage2_commit)
  );

  // EXPECTED FRAME
  // The line is moved once the drain pointer has passed it and it is not dirty. The record and the
  // moved state of the cycle in which a demand leaves stage 4 are kept for the register after it.
  logic        issue_active = 1'b0;
  logic        issue_moved;
  logic [23:0] issue_x_unit;
  logic [23:0] issue_y_unit;
  logic [23:0] issue_x_frame;
  logic [23:0] issue_y_frame;

  always_ff @(posedge clk) begin
    issue_active <= reset_n && rec_active;
    issue_moved <= {1'b0, watched} < drain_ptr && !watched_dirty;
    issue_x_unit <= x_unit;
    issue_y_unit <= y_unit;
    issue_x_frame <= x_frame;
    issue_y_frame <= y_frame;
  end

  // CHECK
  // A demand for X or Y on the watched line goes to the old frame until the line has moved and to the
  // other unit's frame after.
  logic [36:0] demand_addr;
  logic [23:0] demand_unit;
  logic [23:0] demand_frame;
  logic [9:0]  demand_line;
  logic [23:0] old_frame;
  logic [23:0] new_frame;

  assign demand_addr = demand_request[118:82];
  assign demand_unit = demand_request[23:0];
  assign demand_frame = {demand_port[2], demand_addr[36:14]};
  assign demand_line = {demand_addr[13:6], demand_port[1:0]};
  assign old_frame = (demand_unit == issue_x_unit) ? issue_x_frame : issue_y_frame;
  assign new_frame = (demand_unit == issue_x_unit) ? issue_y_frame : issue_x_frame;

  always_comb begin
    if (started && demand_valid && issue_active && demand_line == watched
        && (demand_unit == issue_x_unit || demand_unit == issue_y_unit)) begin
      assert (demand_frame == (issue_moved ? new_frame : old_frame));
    end
  end

  // INVARIANTS
  // No commit marker is in the pipeline, and the pointers keep their order. The flags of a waiting
  // request of the watched line agree with the record. The drain pointer may pass a dirty line without
  // an event of its own, so the drain flag is exact only for a clean line.
  function automatic logic flags_agree(input logic [126:0] entry);
    logic [23:0] unit;
    logic [9:0]  line;
    unit = entry[124:101];
    line = entry[100:91];
    flags_agree = !entry[126] || !rec_active || line != watched
                  || (entry[0] == watched_dirty
                      && (watched_dirty || entry[2] == ({1'b0, watched} < drain_ptr))
                      && entry[4] == (unit == x_unit) && entry[3] == (unit == y_unit));
  endfunction

`ifndef M6_NO_INVARIANTS
  always_comb begin
    if (started) begin
      assert (!stage1_commit && !stage2_commit && !head[125] && !spare[125]);
      assert (!rec_final || drain_ptr == 11'd1024);
      assert (rec_final || drain_ptr <= read_ptr);
    end
    if (started && reset_n) begin
      assert (flags_agree(head));
      assert (flags_agree(spare));
      assert (!stage2_valid || !rec_active || stage2_line != watched || stage2_dirty == watched_dirty);
    end
  end
`endif

endmodule
