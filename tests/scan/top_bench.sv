`timescale 1ns/1ps

// Scan shift bench of the honolulu_tme netlist with a channel_port netlist in every port.
module top_bench;

  logic        scan_clk;
  logic        scan_en;
  logic        test_mode;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  scan_shift #(.CHAINS(32)) u_shift (.*);

  // The functional clocks stand still and the resets are held, since every flop takes scan_clk and SI.
  honolulu_tme u_top (
    .clk_core    (1'b0),
    .rst_core_n  (1'b0),
    .pclk        (1'b0),
    .apb_presetn (1'b0),
    .clk_ch0     (1'b0),
    .clk_ch1     (1'b0),
    .clk_ch2     (1'b0),
    .clk_ch3     (1'b0),
    .clk_ch4     (1'b0),
    .clk_ch5     (1'b0),
    .clk_ch6     (1'b0),
    .clk_ch7     (1'b0),
    .rst_ch0_n   (1'b0),
    .rst_ch1_n   (1'b0),
    .rst_ch2_n   (1'b0),
    .rst_ch3_n   (1'b0),
    .rst_ch4_n   (1'b0),
    .rst_ch5_n   (1'b0),
    .rst_ch6_n   (1'b0),
    .rst_ch7_n   (1'b0),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
