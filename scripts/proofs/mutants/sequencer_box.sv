// Tracker sequencer as a black box
(* blackbox *)
module tracker_sequencer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [15:0] epoch_len,
  output logic        init_busy,
  output logic        sweep_active,
  output logic        epoch_start,
  output logic        maintenance_enable,
  output logic        maintenance_write,
  output logic        maintenance_clear,
  output logic [7:0]  maintenance_row
);
endmodule
