`timescale 1ns/1ps

// Shifts a marked pattern through every scan chain and checks each scan_out after its chain's length.
module scan_shift #(
  parameter int CHAINS = 4
) (
  output logic              scan_clk,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int PATTERN_BITS = 64;
  localparam int MARKER_START = 20;
  localparam logic [7:0] MARKER = 8'b1110_1000;
  localparam real HALF_PERIOD_NS = 5.0;

  int lengths [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int longest;
  int failed_chains;

  // PATTERN
  // 0011 repeated, with a marker that no shift of the stream and no inversion reproduces
  function automatic logic pattern_bit(int index);
    if (index >= MARKER_START && index < MARKER_START + 8) begin
      return MARKER[7 - (index - MARKER_START)];
    end
    return (index % 4) >= 2;
  endfunction

  // CHAIN LENGTHS
  // One line a chain, in scan flops, as the layout's chain order gives them
  initial begin
    string path;
    int file;
    if (!$value$plusargs("chain_lengths=%s", path)) begin
      $fatal(1, "no +chain_lengths=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if ($fscanf(file, "%d", lengths[k]) != 1 || lengths[k] < 1) begin
        $fatal(1, "%s gives no length for chain %0d", path, k);
      end
      longest = (lengths[k] > longest) ? lengths[k] : longest;
    end
    $fclose(file);
  end

  // SHIFT
  // Both the sample and the next input bit are taken while scan_clk is low. A bit driven before edge n
  // reaches scan_out after edge n + length - 1, inverted once by every flop of the chain.
  initial begin
    scan_clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    #(HALF_PERIOD_NS);
    for (int k = 0; k < CHAINS; k++) begin
      mismatches[k] = 0;
      first_mismatch[k] = -1;
    end

    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= lengths[k] && cycle < lengths[k] + PATTERN_BITS) begin
          logic expected;
          expected = pattern_bit(cycle - lengths[k]) ^ lengths[k][0];
          if (scan_out[k] !== expected) begin
            if (mismatches[k] == 0) begin
              first_mismatch[k] = cycle;
              $display("chain %0d: cycle %0d gave %b, expected %b", k, cycle, scan_out[k], expected);
            end
            mismatches[k]++;
          end
        end
        scan_in[k] = (cycle < PATTERN_BITS) ? pattern_bit(cycle) : 1'b0;
      end
      #(HALF_PERIOD_NS) scan_clk = 1'b1;
      #(HALF_PERIOD_NS) scan_clk = 1'b0;
    end

    // RESULT
    failed_chains = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0) begin
        $display("chain %0d: %0d flops, %0d bits shifted through: pass", k, lengths[k], PATTERN_BITS);
      end else begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong from cycle %0d: FAIL", k, lengths[k], mismatches[k],
                 PATTERN_BITS, first_mismatch[k]);
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
