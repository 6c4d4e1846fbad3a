// MITER OF THE CORE SIDE OF THE REGISTER BLOCK
// Two copies of register_core (unit_pair.tcl; the mutant leaves it as it is) with the same inputs but
// access_write, which each copy takes from its own APB side. Assumed: both resets are low at the first
// edge, and at every edge at which the core side takes a new access (access_valid rises), access_write
// is the same in both; that is what register_window.sv and register_apb_miter.sv prove of the block.
// Asserted from the first edge on: every output is equal. Nothing else is assumed of the inputs, and no
// register starts with a known value: each copy starts from its own.
//
// The invariants under INDUCTION make the property provable by k-induction of depth 4; each is
// asserted, so proved, with the rest.
module register_core_miter (
  input  logic             clk,
  input  logic             core_reset_n,
  input  logic             core_reset_n_clocked,
  input  logic             apb_reset_n,
  input  logic             request_sync,
  input  logic [1:0]       access_write,  // [0] the original's, [1] the mutant's
  input  logic [11:0]      access_address,
  input  logic [31:0]      access_data,
  input  logic [3:0]       access_strobe,
  input  logic             init_busy,
  input  logic             swap_active,
  input  logic             engine_idle,
  input  logic             sweep_active,
  input  logic [31:0]      swap_count,
  input  logic [31:0]      refuse_count,
  input  logic [31:0]      smp_drop,
  input  logic [15:0]      swap_cycles,
  input  logic [127:0]     lost_count,
  input  logic             table_busy,
  input  logic             table_read_done,
  input  logic [31:0]      table_read_entry
);

  // Outputs and registers of each copy, [0] the original and [1] the mutant.
  logic        acknowledge_toggle [2];
  logic [31:0] response_data [2];
  logic        response_error [2];
  logic        ctrl_pause [2];
  logic        ctrl_sampling_disable [2];
  logic [15:0] epoch_len [2];
  logic [3:0]  hot_thresh [2];
  logic [6:0]  swap_min [2];
  logic [6:0]  min_gain [2];
  logic        table_start_read [2];
  logic        table_start_write [2];
  logic [11:0] table_set [2];
  logic [1:0]  table_way [2];
  logic [31:0] table_entry [2];
  logic        online [2];
  logic        access_valid [2];
  logic        answered [2];
  logic        held_write [2];
  logic [11:0] held_address [2];
  logic [31:0] held_data [2];
  logic [3:0]  held_strobe [2];
  logic [13:0] tbl_addr [2];
  logic [31:0] tbl_data [2];
  logic        tbl_refused [2];
  logic [15:0] swap_max [2];
  logic        commit_parity [2];

`define CORE_PORTS(copy) \
    .clk (clk), .core_reset_n (core_reset_n), .core_reset_n_clocked (core_reset_n_clocked), \
    .apb_reset_n (apb_reset_n), .request_sync (request_sync), \
    .access_write (access_write[copy]), .access_address (access_address), .access_data (access_data), \
    .access_strobe (access_strobe), .acknowledge_toggle (acknowledge_toggle[copy]), \
    .response_data (response_data[copy]), .response_error (response_error[copy]), \
    .ctrl_pause (ctrl_pause[copy]), .ctrl_sampling_disable (ctrl_sampling_disable[copy]), \
    .epoch_len (epoch_len[copy]), .hot_thresh (hot_thresh[copy]), .swap_min (swap_min[copy]), \
    .min_gain (min_gain[copy]), .init_busy (init_busy), .swap_active (swap_active), \
    .engine_idle (engine_idle), .sweep_active (sweep_active), .swap_count (swap_count), \
    .refuse_count (refuse_count), .smp_drop (smp_drop), .swap_cycles (swap_cycles), \
    .lost_count (lost_count), .table_start_read (table_start_read[copy]), \
    .table_start_write (table_start_write[copy]), .table_set (table_set[copy]), \
    .table_way (table_way[copy]), .table_entry (table_entry[copy]), .table_busy (table_busy), \
    .table_read_done (table_read_done), .table_read_entry (table_read_entry), \
    .probe_online (online[copy]), .probe_access_valid (access_valid[copy]), \
    .probe_answered (answered[copy]), \
    .probe_held_write (held_write[copy]), .probe_held_address (held_address[copy]), \
    .probe_held_data (held_data[copy]), .probe_held_strobe (held_strobe[copy]), \
    .probe_tbl_addr (tbl_addr[copy]), .probe_tbl_data (tbl_data[copy]), .probe_tbl_refused (tbl_refused[copy]), \
    .probe_swap_max (swap_max[copy]), .probe_commit_parity (commit_parity[copy])

  register_core_original u_original (`CORE_PORTS(0));
  register_core_mutant u_mutant (`CORE_PORTS(1));

  // RESET AND THE ACCESS WORDS
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!core_reset_n);
      assume (!apb_reset_n);
    end
    if (!access_valid[0] && request_sync != acknowledge_toggle[0] && apb_reset_n
        && core_reset_n_clocked) begin
      assume (access_write[0] == access_write[1]);
    end
  end

  // EQUAL OUTPUTS
  logic equal;

  assign equal = acknowledge_toggle[0] == acknowledge_toggle[1]
              && response_data[0] == response_data[1]
              && response_error[0] == response_error[1]
              && ctrl_pause[0] == ctrl_pause[1]
              && ctrl_sampling_disable[0] == ctrl_sampling_disable[1]
              && epoch_len[0] == epoch_len[1]
              && hot_thresh[0] == hot_thresh[1]
              && swap_min[0] == swap_min[1]
              && min_gain[0] == min_gain[1]
              && table_start_read[0] == table_start_read[1]
              && table_start_write[0] == table_start_write[1]
              && table_set[0] == table_set[1]
              && table_way[0] == table_way[1]
              && table_entry[0] == table_entry[1];

  // INDUCTION
  // The registers are equal, but for the access words, which no reset sets and which the core side
  // takes whenever a request is new: those are equal while an access is held.
  logic same;

  assign same = online[0] == online[1]
             && access_valid[0] == access_valid[1]
             && answered[0] == answered[1]
             && tbl_addr[0] == tbl_addr[1]
             && tbl_data[0] == tbl_data[1]
             && tbl_refused[0] == tbl_refused[1]
             && (!access_valid[0] || (held_write[0] == held_write[1] && held_address[0] == held_address[1]
                                      && held_data[0] == held_data[1] && held_strobe[0] == held_strobe[1]))
             && swap_max[0] == swap_max[1] && commit_parity[0] == commit_parity[1];

  always_comb begin
    if (started) begin
      assert (equal && same);
    end
  end

endmodule
