// MITER OF THE TRACKER SEQUENCER
// The original and the mutated tracker_sequencer (unit_pair.tcl) with the same inputs. Asserted from
// the first clock edge on, with the reset low at that edge: every output but the maintenance row is
// equal, and the row is equal whenever the maintenance enable is high. That is what the step proof of
// the tracker around the sequencer (step_miter.tcl with tracker_rows_equal.conf and
// tracker_enable_low.conf) takes of its two sequencers. Nothing else is assumed of the inputs, and no
// register starts with a known value: each copy starts from its own.
//
// The invariants under INDUCTION make the property provable by k-induction of depth 1; each is
// asserted, so proved, with the rest.
module sequencer_miter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [15:0] epoch_len
);

  // Outputs and registers of each copy, [0] the original and [1] the mutant.
  logic        init_busy [2];
  logic        sweep_active [2];
  logic        epoch_start [2];
  logic        maintenance_enable [2];
  logic        maintenance_write [2];
  logic        maintenance_clear [2];
  logic [7:0]  maintenance_row [2];
  logic [9:0]  prescale [2];
  logic [15:0] elapsed [2];
  logic [1:0]  drain [2];
  logic        last_block [2];

`define SEQUENCER_PORTS(copy) \
    .clk (clk), .reset_n (reset_n), .epoch_len (epoch_len), .init_busy (init_busy[copy]), \
    .sweep_active (sweep_active[copy]), .epoch_start (epoch_start[copy]), \
    .maintenance_enable (maintenance_enable[copy]), .maintenance_write (maintenance_write[copy]), \
    .maintenance_clear (maintenance_clear[copy]), .maintenance_row (maintenance_row[copy]), \
    .probe_prescale (prescale[copy]), .probe_elapsed (elapsed[copy]), .probe_drain (drain[copy]), \
    .probe_last_block (last_block[copy])

  tracker_sequencer_original u_original (`SEQUENCER_PORTS(0));
  tracker_sequencer_mutant u_mutant (`SEQUENCER_PORTS(1));

  // RESET
  // The reset is low at the first edge, and free after it.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  // EQUAL OUTPUTS, AND THE ROW WHILE IT IS USED
  logic equal;

  assign equal = init_busy[0] == init_busy[1]
              && sweep_active[0] == sweep_active[1]
              && epoch_start[0] == epoch_start[1]
              && maintenance_enable[0] == maintenance_enable[1]
              && maintenance_write[0] == maintenance_write[1]
              && maintenance_clear[0] == maintenance_clear[1]
              && (!maintenance_enable[0] || maintenance_row[0] == maintenance_row[1]);

  // INDUCTION
  // Both copies have the same registers, but for the rows in the three drain cycles after an epoch
  // start; last_block, which no reset sets, once the clear has begun. In each copy the SRAMs are enabled
  // exactly in the clear and in the sweep after its drain, and the prescaler counts the cycles since the
  // epoch start (or fewer, after a write of EPOCH_LEN to 0), so it cannot reach the end of its count and
  // start a new epoch before the sweep has ended: the drain takes 3 cycles and the sweep 2 a row.
  logic       same;
  logic [1:0] sequencer;

  assign same = drain[0] == drain[1]
             && elapsed[0] == elapsed[1]
             && prescale[0] == prescale[1]
             && (init_busy[0] || last_block[0] == last_block[1])
             && (maintenance_row[0] == maintenance_row[1] || (sweep_active[0] && drain[0] != 2'd0));

  for (genvar copy = 0; copy < 2; copy++) begin : g_sequencer
    assign sequencer[copy] =
        (!init_busy[copy] || (!sweep_active[copy] && drain[copy] == 2'd0 && prescale[copy] == 10'd0
                              && maintenance_enable[copy] && maintenance_write[copy] && maintenance_clear[copy]))
        && (init_busy[copy] || !maintenance_clear[copy])
        && (init_busy[copy] || sweep_active[copy] || (!maintenance_enable[copy] && !maintenance_write[copy]))
        && (!sweep_active[copy] || drain[copy] == 2'd0
            || (!maintenance_enable[copy] && 10'(prescale[copy]) + 10'(drain[copy]) <= 10'd3))
        && (!sweep_active[copy] || drain[copy] != 2'd0
            || (maintenance_enable[copy]
                && prescale[copy] <= 10'd3 + {1'b0, maintenance_row[copy], 1'b0} + 10'(maintenance_write[copy])));
  end

  always_comb begin
    if (started) begin
      assert (equal && same && sequencer[0] && sequencer[1]);
    end
  end

endmodule
