// MITER OF THE APB SIDE OF THE REGISTER BLOCK
// The original and the mutated register_apb (unit_pair.tcl) with the same inputs. Asserted from the
// first pclk edge on, with the reset low at that edge: every output but access_write is equal, and
// access_write is equal while the window is closed. The window opens at each reset edge and closes at
// the next start outside a reset, as in register_window.sv, which proves that the core side takes an
// access only while it is closed. Nothing else is assumed of the inputs, and no register starts with a
// known value: each copy starts from its own. Proved by k-induction of depth 4.
module register_apb_miter (
  input  logic        pclk,
  input  logic        pclk_reset_n,
  input  logic        reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic        acknowledge_sync,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  // Outputs and registers of each copy, [0] the original and [1] the mutant.
  logic [31:0] apb_prdata [2];
  logic        apb_pready [2];
  logic        apb_pslverr [2];
  logic        request_toggle [2];
  logic        access_write [2];
  logic [11:0] access_address [2];
  logic [31:0] access_data [2];
  logic [3:0]  access_strobe [2];
  logic        waiting [2];
  logic        start [2];
  logic        pready_register [2];
  logic        pslverr_register [2];

`define APB_PORTS(copy) \
    .pclk (pclk), .pclk_reset_n (pclk_reset_n), .reset_n (reset_n), .apb_psel (apb_psel), \
    .apb_penable (apb_penable), \
    .apb_pwrite (apb_pwrite), .apb_paddr (apb_paddr), .apb_pwdata (apb_pwdata), .apb_pstrb (apb_pstrb), \
    .apb_prdata (apb_prdata[copy]), .apb_pready (apb_pready[copy]), .apb_pslverr (apb_pslverr[copy]), \
    .request_toggle (request_toggle[copy]), .access_write (access_write[copy]), \
    .access_address (access_address[copy]), .access_data (access_data[copy]), \
    .access_strobe (access_strobe[copy]), .acknowledge_sync (acknowledge_sync), \
    .response_data (response_data), .response_error (response_error), \
    .probe_waiting (waiting[copy]), .probe_start (start[copy]), \
    .probe_pready_register (pready_register[copy]), .probe_pslverr_register (pslverr_register[copy])

  register_apb_original u_original (`APB_PORTS(0));
  register_apb_mutant u_mutant (`APB_PORTS(1));

  // RESET
  // The reset is low at the first edge, and free after it.
  logic started = 1'b0;

  always_ff @(posedge pclk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  // WINDOW
  logic window = 1'b1;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      window <= 1'b1;
    end else if (start[0]) begin
      window <= 1'b0;
    end
  end

  // EQUAL OUTPUTS, AND ACCESS_WRITE WHILE THE WINDOW IS CLOSED
  logic equal;

  assign equal = apb_prdata[0] == apb_prdata[1]
              && apb_pready[0] == apb_pready[1]
              && apb_pslverr[0] == apb_pslverr[1]
              && request_toggle[0] == request_toggle[1]
              && access_address[0] == access_address[1]
              && access_data[0] == access_data[1]
              && access_strobe[0] == access_strobe[1]
              && waiting[0] == waiting[1]
              && pready_register[0] == pready_register[1]
              && pslverr_register[0] == pslverr_register[1]
              && (window || access_write[0] == access_write[1]);

  always_comb begin
    if (started) begin
      assert (equal);
    end
  end

endmodule
