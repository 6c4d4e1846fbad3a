`timescale 1ns/1ps

// Bench of honolulu_tme with the core-side pins of every port instance watched under the core reset.
module port_pins_bench;
  import bench_pkg::*;

  tb_top bench ();

  localparam int PORT_PINS = 5;
  string pin_names [PORT_PINS] = '{"core_ready", "core_rd_valid", "core_req_credit", "core_wd_credit", "core_smp_valid"};

  for (genvar n = 0; n < 8; n++) begin : g_port
    logic [PORT_PINS-1:0] levels;
    int reset_edge = 0;

    assign levels = {bench.dut.u_port[n].core_smp_valid, bench.dut.u_port[n].core_wd_credit,
                     bench.dut.u_port[n].core_req_credit, bench.dut.u_port[n].core_rd_valid,
                     bench.dut.u_port[n].core_ready};

    always @(negedge bench.rst_core_n) begin
      reset_edge = 0;
      if (bench.reset_pins_watched) begin
        for (int i = 0; i < PORT_PINS; i++) begin
          bench.note_high($sformatf("u_port[%0d].%s", n, pin_names[i]), levels[i]);
        end
      end
    end

    always @(posedge bench.clk_core) begin
      if (bench.reset_pins_watched && !bench.rst_core_n) begin
        reset_edge++;
        for (int i = 0; i < PORT_PINS; i++) begin
          if (levels[i] !== 1'b0) begin
            bench.reset_pin_fault($sformatf("u_port[%0d].%s", n, pin_names[i]), "rst_core_n", bench.core_fall_ns,
                                  bench.core_edge_ns, reset_edge, "clk_core");
          end
        end
      end
    end
  end

endmodule
