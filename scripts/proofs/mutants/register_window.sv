// THE APB REQUEST WINDOW OF THE REGISTER BLOCK
// The original register_block (unit_pair.tcl) alone, in Yosys's multiclock mode: each step of the proof
// is a tick of the global clock, at which any input may change. Asserted: at every edge of clk_core after
// the power-up reset at which the core side takes a new access (access_valid rises), the APB side has
// started an access since its last reset. The access words that the core side holds for an access are
// then those that the APB side loaded at that start, and access_write among them is the same in the
// mutant (register_apb_miter.sv).
//
// Assumed of the two clocks and the resets, and of nothing else:
// * clk_core toggles at every tick, so that a core period is two ticks;
// * pclk holds each level for at least PCLK_HALF ticks, and may hold it for longer, at any phase to
//   clk_core (the two clocks are asynchronous);
// * both resets are low from the first tick until pclk has risen twice and clk_core three times after
//   that, as at power-up; after that apb_presetn and core_reset_n are free, at any tick;
// * the clocked copy of the core reset is core_reset_n through one flop on clk_core, as the top's
//   reset synchronizer gives it;
// No register starts with a known value, and the window starts open.
module register_window #(
  parameter int PCLK_HALF = 2
) (
  (* gclk *) input logic   tick,
  input  logic             pclk,
  input  logic             apb_presetn,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  input  logic [3:0]       apb_pstrb,
  input  logic             clk_core,
  input  logic             core_reset_n,
  input  logic             init_busy,
  input  logic             swap_active,
  input  logic             engine_idle,
  input  logic             sweep_active,
  input  logic [31:0]      swap_count,
  input  logic [31:0]      refuse_count,
  input  logic [31:0]      smp_drop,
  input  logic [15:0]      swap_cycles,
  input  logic [127:0]     lost_count,
  input  logic             apb_tbl_grant,
  input  logic             apb_tbl_rvalid,
  input  logic [127:0]     apb_tbl_rdata
);

  logic apb_reset_n;       // register_apb's reset (the synchronized apb_presetn)
  logic start;             // register_apb takes an access at the next pclk edge
  logic access_valid;      // the core side holds an access
  logic acknowledge;       // the core side's acknowledge toggle
  logic request_sync;
  logic apb_reset_n_sync;
  logic core_reset_n_clocked;  // the clocked copy of the core reset, from the top's synchronizer

  register_block_original u_original (
    .pclk (pclk), .apb_presetn (apb_presetn), .apb_psel (apb_psel), .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite), .apb_paddr (apb_paddr), .apb_pwdata (apb_pwdata), .apb_pstrb (apb_pstrb),
    .apb_prdata (), .apb_pready (), .apb_pslverr (),
    .clk_core (clk_core), .core_reset_n (core_reset_n), .core_reset_n_clocked (core_reset_n_clocked),
    .ctrl_pause (), .ctrl_sampling_disable (),
    .epoch_len (), .hot_thresh (), .swap_min (), .min_gain (),
    .init_busy (init_busy), .swap_active (swap_active), .engine_idle (engine_idle),
    .sweep_active (sweep_active), .swap_count (swap_count), .refuse_count (refuse_count),
    .smp_drop (smp_drop), .swap_cycles (swap_cycles), .lost_count (lost_count),
    .apb_tbl_req (), .apb_tbl_write (), .apb_tbl_set (), .apb_tbl_wdata (),
    .apb_tbl_grant (apb_tbl_grant), .apb_tbl_rvalid (apb_tbl_rvalid), .apb_tbl_rdata (apb_tbl_rdata),
    .probe_u_apb_reset_n (apb_reset_n), .probe_u_apb_start (start),
    .probe_u_core_access_valid (access_valid), .probe_u_core_acknowledge_toggle (acknowledge),
    .probe_request_sync (request_sync), .probe_apb_reset_n_sync (apb_reset_n_sync)
  );

  // CLOCKS AND RESET
  logic       first = 1'b1;
  logic       clk_core_last;
  logic       pclk_last;
  logic [7:0] pclk_held;  // ticks for which pclk has held its level, saturating

  always_ff @(posedge tick) begin
    first <= 1'b0;
    clk_core_last <= clk_core;
    pclk_last <= pclk;
    pclk_held <= (pclk != pclk_last) ? 8'd1 : (pclk_held == 8'hFF ? pclk_held : pclk_held + 8'd1);
  end

  always_comb begin
    if (!first) begin
      assume (clk_core != clk_core_last);
      if (pclk != pclk_last) begin
        assume (pclk_held >= 8'(PCLK_HALF));
      end
    end
  end

  // POWER-UP RESET
  logic [1:0] pclk_rises;
  logic [1:0] core_rises;
  logic       powered;

  always_ff @(posedge tick) begin
    if (first) begin
      pclk_rises <= '0;
      core_rises <= '0;
    end else begin
      if (pclk && !pclk_last && pclk_rises != 2'd3) begin
        pclk_rises <= pclk_rises + 2'd1;
      end
      if (clk_core && !clk_core_last && pclk_rises >= 2'd2 && core_rises != 2'd3) begin
        core_rises <= core_rises + 2'd1;
      end
    end
  end

  assign powered = !first && core_rises == 2'd3;

  always_comb begin
    if (!powered) begin
      assume (!apb_presetn);
      assume (!core_reset_n);
    end
  end

  always_ff @(posedge clk_core) begin
    core_reset_n_clocked <= core_reset_n;
  end

  // WINDOW
  // Open from register_apb's reset to its next start, as access_write is in the mutant: the original
  // clears it in the reset and both load it at a start outside the reset.
  logic window = 1'b1;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      window <= 1'b1;
    end else if (start) begin
      window <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (powered && !access_valid && request_sync != acknowledge && apb_reset_n_sync && core_reset_n_clocked) begin
      assert (!window);
    end
  end

endmodule
