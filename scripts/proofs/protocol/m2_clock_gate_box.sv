// Clock gate cell of the kit, passed through for the M2 proof.
// Only the write path's data registers are clocked by it, and the proof reads none of their data.
module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
