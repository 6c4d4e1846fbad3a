`timescale 1ns/1ps

// Scan shift bench of the channel_port netlist.
module port_bench;

  logic       scan_clk;
  logic       scan_en;
  logic       test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift #(.CHAINS(4)) u_shift (.*);

  // The functional clocks stand still and the resets are held, since every flop takes scan_clk and SI.
  channel_port u_port (
    .clk_core   (1'b0),
    .rst_core_n (1'b0),
    .clk_ch     (1'b0),
    .rst_ch_n   (1'b0),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
