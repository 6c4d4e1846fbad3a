// REGISTER BLOCK UNDER A CORE RESET THAT ARRIVES UNEVENLY
// register_block_step is the register block with its flops cut out (evert_flops.py), on the global clock
// of Yosys's multiclock mode: each tick any input may change, clk_core toggles and pclk holds each level
// for at least PCLK_HALF ticks. The state is held here. At the first clk_core edge after the
// synchronized core reset falls, every state bit whose next value reads that reset directly takes, by a
// free choice of its own, either the value computed with the reset already low or the one computed with
// it still high. At every other edge both are the same.
//
// Asserted, at every pclk edge that completes an access without apb_pslverr:
// * a read of ID returns the identifier;
// * a write of HOT_THRESH with strobe 0 set has left its value in the register at some tick of the
//   access, unless the core reset was asserted during the access.
// A register that the core reset clears at the edge at which it takes a write shows nothing at the
// pins, so a write that meets the reset is left to the read check, which sees the same handshake.
//
// Assumed: both resets low from the first tick until pclk has risen twice and clk_core three times,
// apb_presetn high after that, rst_core_n free after that (any length, at any tick), and the APB
// requester below, which follows the APB protocol.
`include "arrival.svh"

module reset_arrival #(
  parameter int PCLK_HALF = 3
) (
  (* gclk *) input logic   tick,
  input  logic             pclk,
  input  logic             clk_core,
  input  logic             apb_presetn,
  input  logic             rst_core_n,
  input  logic             begin_access,
  input  logic             next_write,
  input  logic [11:0]      next_address,
  input  logic [31:0]      next_data,
  input  logic [3:0]       next_strobe,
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
  input  logic [127:0]     apb_tbl_rdata,
  input  logic [`STATE_BITS-1:0] late
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_HOT_THRESH = 12'h010;
  localparam logic [31:0] IDENTIFIER = 32'h544D_4501;

  // CLOCKS
  logic       first = 1'b1;
  logic       clk_core_last;
  logic       pclk_last;
  logic [7:0] pclk_held;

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

  // POWER-UP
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
      assume (!rst_core_n);
    end else begin
      assume (apb_presetn);
    end
  end

  // CORE RESET
  logic core_reset_n;
  logic core_reset_at_edge;  // the synchronized reset as the last clk_core edge took it

  reset_sync u_core_reset (
    .clk          (clk_core),
    .reset_n      (rst_core_n),
    .reset_n_sync (core_reset_n)
  );

  always_ff @(posedge clk_core) begin
    core_reset_at_edge <= core_reset_n;
  end

  // APB REQUESTER
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  always_ff @(posedge pclk) begin
    if (!apb_presetn) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end else if (!apb_psel) begin
      if (begin_access) begin
        apb_psel <= 1'b1;
        apb_pwrite <= next_write;
        apb_paddr <= next_address;
        apb_pwdata <= next_data;
        apb_pstrb <= next_write ? next_strobe : 4'd0;
      end
    end else if (!apb_penable) begin
      apb_penable <= 1'b1;
    end else if (apb_pready) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
  end

  // REGISTER BLOCK
  logic [`STATE_BITS-1:0] state;
  logic [`STATE_BITS-1:0] next_reset_seen;
  logic [`STATE_BITS-1:0] next_reset_unseen;
  logic [3:0]            hot_thresh;

  register_block_step u_seen (
    .pclk (pclk), .apb_presetn (apb_presetn), .apb_psel (apb_psel), .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite), .apb_paddr (apb_paddr), .apb_pwdata (apb_pwdata), .apb_pstrb (apb_pstrb),
    .apb_prdata (apb_prdata), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),
    .clk_core (clk_core), .core_reset_n (core_reset_n), .ctrl_pause (), .ctrl_sampling_disable (),
    .epoch_len (), .hot_thresh (hot_thresh), .swap_min (), .min_gain (),
    .init_busy (init_busy), .swap_active (swap_active), .engine_idle (engine_idle),
    .sweep_active (sweep_active), .swap_count (swap_count), .refuse_count (refuse_count),
    .smp_drop (smp_drop), .swap_cycles (swap_cycles), .lost_count (lost_count),
    .apb_tbl_req (), .apb_tbl_write (), .apb_tbl_set (), .apb_tbl_wdata (),
    .apb_tbl_grant (apb_tbl_grant), .apb_tbl_rvalid (apb_tbl_rvalid), .apb_tbl_rdata (apb_tbl_rdata),
    .state_q (state), .state_d (next_reset_seen)
  );

  // The same logic with the reset as the last edge took it, where it has fallen since.
  register_block_step u_unseen (
    .pclk (pclk), .apb_presetn (apb_presetn), .apb_psel (apb_psel), .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite), .apb_paddr (apb_paddr), .apb_pwdata (apb_pwdata), .apb_pstrb (apb_pstrb),
    .apb_prdata (), .apb_pready (), .apb_pslverr (),
    .clk_core (clk_core), .core_reset_n (core_reset_n || core_reset_at_edge), .ctrl_pause (),
    .ctrl_sampling_disable (), .epoch_len (), .hot_thresh (), .swap_min (), .min_gain (),
    .init_busy (init_busy), .swap_active (swap_active), .engine_idle (engine_idle),
    .sweep_active (sweep_active), .swap_count (swap_count), .refuse_count (refuse_count),
    .smp_drop (smp_drop), .swap_cycles (swap_cycles), .lost_count (lost_count),
    .apb_tbl_req (), .apb_tbl_write (), .apb_tbl_set (), .apb_tbl_wdata (),
    .apb_tbl_grant (apb_tbl_grant), .apb_tbl_rvalid (apb_tbl_rvalid), .apb_tbl_rdata (apb_tbl_rdata),
    .state_q (state), .state_d (next_reset_unseen)
  );

  always_ff @(posedge tick) begin
    state <= (next_reset_seen & ~(late & `ARRIVAL_MASK)) | (next_reset_unseen & late & `ARRIVAL_MASK);
  end

  // ACCESS RECORD
  logic written;        // HOT_THRESH has held the write's value during the access
  logic reset_met;      // the core reset was asserted during the access

  always_ff @(posedge tick) begin
    if (!apb_psel) begin
      written <= 1'b0;
      reset_met <= 1'b0;
    end else begin
      if (hot_thresh == apb_pwdata[3:0]) begin
        written <= 1'b1;
      end
      if (!rst_core_n) begin
        reset_met <= 1'b1;
      end
    end
  end

  // PROPERTY
  always_ff @(posedge pclk) begin
    if (powered && apb_psel && apb_penable && apb_pready && !apb_pslverr) begin
      if (!apb_pwrite && apb_paddr == ADDRESS_ID) begin
        assert (apb_prdata == IDENTIFIER);
      end
      if (apb_pwrite && apb_paddr == ADDRESS_HOT_THRESH && apb_pstrb[0] && !reset_met) begin
        assert (written || hot_thresh == apb_pwdata[3:0]);
      end
    end
  end

endmodule
