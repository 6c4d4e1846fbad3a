// Reset and request-latency bench of the top, for the four-state simulator.
`timescale 1ns / 1ps

module top_bench;

  localparam real CORE_PERIOD = 0.941;
  localparam real CHANNEL_PERIOD = 1.25;
  localparam real APB_PERIOD = 10.0;
  localparam int  LATENCY_LIMIT = 7;

  // CLOCKS AND RESETS
  logic       clk_core = 1'b0;
  logic       pclk = 1'b0;
  logic [7:0] clk_ch = '0;
  logic       rst_core_n = 1'b0;
  logic [7:0] rst_ch_n = '0;
  logic       apb_presetn = 1'b0;
  realtime    released_at;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  // The channel clocks start apart, as asynchronous clocks would.
  for (genvar n = 0; n < 8; n++) begin : g_channel_clock
    initial begin
      #(0.13 * n);
      forever #(CHANNEL_PERIOD / 2) clk_ch[n] = ~clk_ch[n];
    end
  end

  // Each reset is held for over four times its minimum length, and the releases are spread out.
  initial begin
    #50.0 rst_core_n = 1'b1;
  end

  for (genvar n = 0; n < 8; n++) begin : g_channel_reset
    initial begin
      #(51.0 + 1.3 * n) rst_ch_n[n] = 1'b1;
    end
  end

  initial begin
    #200.0 apb_presetn = 1'b1;
    released_at = $realtime;
  end

  // HOST AND APB
  logic         host_req_valid = 1'b0;
  logic         host_req_ready;
  logic [39:0]  host_req_addr = '0;
  logic [15:0]  host_req_tag = '0;
  logic [7:0]   host_req_op = '0;
  logic [31:0]  host_req_attr = '0;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [31:0]  scan_out;

  // CHANNELS
  // Each controller takes every request and write beat and returns no read data, which only migration
  // reads would need.
  logic [7:0]         ch_req_valid;
  logic [7:0][36:0]   ch_req_addr;
  logic [7:0][15:0]   ch_req_tag;
  logic [7:0][7:0]    ch_req_op;
  logic [7:0][31:0]   ch_req_attr;
  logic [7:0]         ch_req_mig;
  logic [7:0]         ch_wd_valid;
  logic [7:0][255:0]  ch_wd_data;
  logic [7:0]         ch_rd_ready;

  honolulu_tme dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .pclk           (pclk),
    .apb_presetn    (apb_presetn),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .clk_ch0        (clk_ch[0]),
    .clk_ch1        (clk_ch[1]),
    .clk_ch2        (clk_ch[2]),
    .clk_ch3        (clk_ch[3]),
    .clk_ch4        (clk_ch[4]),
    .clk_ch5        (clk_ch[5]),
    .clk_ch6        (clk_ch[6]),
    .clk_ch7        (clk_ch[7]),
    .rst_ch0_n      (rst_ch_n[0]),
    .rst_ch1_n      (rst_ch_n[1]),
    .rst_ch2_n      (rst_ch_n[2]),
    .rst_ch3_n      (rst_ch_n[3]),
    .rst_ch4_n      (rst_ch_n[4]),
    .rst_ch5_n      (rst_ch_n[5]),
    .rst_ch6_n      (rst_ch_n[6]),
    .rst_ch7_n      (rst_ch_n[7]),
    .scan_in        (32'h0000_0000),
    .scan_out       (scan_out),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_addr  (host_req_addr),
    .host_req_tag   (host_req_tag),
    .host_req_op    (host_req_op),
    .host_req_attr  (host_req_attr),
    .ch0_req_valid  (ch_req_valid[0]),
    .ch0_req_ready  (1'b1),
    .ch0_req_addr   (ch_req_addr[0]),
    .ch0_req_tag    (ch_req_tag[0]),
    .ch0_req_op     (ch_req_op[0]),
    .ch0_req_attr   (ch_req_attr[0]),
    .ch0_req_mig    (ch_req_mig[0]),
    .ch0_wd_valid   (ch_wd_valid[0]),
    .ch0_wd_ready   (1'b1),
    .ch0_wd_data    (ch_wd_data[0]),
    .ch0_rd_valid   (1'b0),
    .ch0_rd_ready   (ch_rd_ready[0]),
    .ch0_rd_data    (256'd0),
    .ch0_rd_tag     (8'd0),
    .ch1_req_valid  (ch_req_valid[1]),
    .ch1_req_ready  (1'b1),
    .ch1_req_addr   (ch_req_addr[1]),
    .ch1_req_tag    (ch_req_tag[1]),
    .ch1_req_op     (ch_req_op[1]),
    .ch1_req_attr   (ch_req_attr[1]),
    .ch1_req_mig    (ch_req_mig[1]),
    .ch1_wd_valid   (ch_wd_valid[1]),
    .ch1_wd_ready   (1'b1),
    .ch1_wd_data    (ch_wd_data[1]),
    .ch1_rd_valid   (1'b0),
    .ch1_rd_ready   (ch_rd_ready[1]),
    .ch1_rd_data    (256'd0),
    .ch1_rd_tag     (8'd0),
    .ch2_req_valid  (ch_req_valid[2]),
    .ch2_req_ready  (1'b1),
    .ch2_req_addr   (ch_req_addr[2]),
    .ch2_req_tag    (ch_req_tag[2]),
    .ch2_req_op     (ch_req_op[2]),
    .ch2_req_attr   (ch_req_attr[2]),
    .ch2_req_mig    (ch_req_mig[2]),
    .ch2_wd_valid   (ch_wd_valid[2]),
    .ch2_wd_ready   (1'b1),
    .ch2_wd_data    (ch_wd_data[2]),
    .ch2_rd_valid   (1'b0),
    .ch2_rd_ready   (ch_rd_ready[2]),
    .ch2_rd_data    (256'd0),
    .ch2_rd_tag     (8'd0),
    .ch3_req_valid  (ch_req_valid[3]),
    .ch3_req_ready  (1'b1),
    .ch3_req_addr   (ch_req_addr[3]),
    .ch3_req_tag    (ch_req_tag[3]),
    .ch3_req_op     (ch_req_op[3]),
    .ch3_req_attr   (ch_req_attr[3]),
    .ch3_req_mig    (ch_req_mig[3]),
    .ch3_wd_valid   (ch_wd_valid[3]),
    .ch3_wd_ready   (1'b1),
    .ch3_wd_data    (ch_wd_data[3]),
    .ch3_rd_valid   (1'b0),
    .ch3_rd_ready   (ch_rd_ready[3]),
    .ch3_rd_data    (256'd0),
    .ch3_rd_tag     (8'd0),
    .ch4_req_valid  (ch_req_valid[4]),
    .ch4_req_ready  (1'b1),
    .ch4_req_addr   (ch_req_addr[4]),
    .ch4_req_tag    (ch_req_tag[4]),
    .ch4_req_op     (ch_req_op[4]),
    .ch4_req_attr   (ch_req_attr[4]),
    .ch4_req_mig    (ch_req_mig[4]),
    .ch4_wd_valid   (ch_wd_valid[4]),
    .ch4_wd_ready   (1'b1),
    .ch4_wd_data    (ch_wd_data[4]),
    .ch4_rd_valid   (1'b0),
    .ch4_rd_ready   (ch_rd_ready[4]),
    .ch4_rd_data    (256'd0),
    .ch4_rd_tag     (8'd0),
    .ch5_req_valid  (ch_req_valid[5]),
    .ch5_req_ready  (1'b1),
    .ch5_req_addr   (ch_req_addr[5]),
    .ch5_req_tag    (ch_req_tag[5]),
    .ch5_req_op     (ch_req_op[5]),
    .ch5_req_attr   (ch_req_attr[5]),
    .ch5_req_mig    (ch_req_mig[5]),
    .ch5_wd_valid   (ch_wd_valid[5]),
    .ch5_wd_ready   (1'b1),
    .ch5_wd_data    (ch_wd_data[5]),
    .ch5_rd_valid   (1'b0),
    .ch5_rd_ready   (ch_rd_ready[5]),
    .ch5_rd_data    (256'd0),
    .ch5_rd_tag     (8'd0),
    .ch6_req_valid  (ch_req_valid[6]),
    .ch6_req_ready  (1'b1),
    .ch6_req_addr   (ch_req_addr[6]),
    .ch6_req_tag    (ch_req_tag[6]),
    .ch6_req_op     (ch_req_op[6]),
    .ch6_req_attr   (ch_req_attr[6]),
    .ch6_req_mig    (ch_req_mig[6]),
    .ch6_wd_valid   (ch_wd_valid[6]),
    .ch6_wd_ready   (1'b1),
    .ch6_wd_data    (ch_wd_data[6]),
    .ch6_rd_valid   (1'b0),
    .ch6_rd_ready   (ch_rd_ready[6]),
    .ch6_rd_data    (256'd0),
    .ch6_rd_tag     (8'd0),
    .ch7_req_valid  (ch_req_valid[7]),
    .ch7_req_ready  (1'b1),
    .ch7_req_addr   (ch_req_addr[7]),
    .ch7_req_tag    (ch_req_tag[7]),
    .ch7_req_op     (ch_req_op[7]),
    .ch7_req_attr   (ch_req_attr[7]),
    .ch7_req_mig    (ch_req_mig[7]),
    .ch7_wd_valid   (ch_wd_valid[7]),
    .ch7_wd_ready   (1'b1),
    .ch7_wd_data    (ch_wd_data[7]),
    .ch7_rd_valid   (1'b0),
    .ch7_rd_ready   (ch_rd_ready[7]),
    .ch7_rd_data    (256'd0),
    .ch7_rd_tag     (8'd0),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (3'b000),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // CONTROL OUTPUTS
  // The handshake and status outputs, which a receiver acts on without a qualifier. Payloads (addresses,
  // tags, data, apb_prdata) count only under their valid, and scan_out is tied low in functional mode.
  localparam int CONTROLS = 28;
  logic [CONTROLS-1:0] controls;
  string control_names [CONTROLS];

  assign controls = {ch_req_valid, ch_wd_valid, ch_rd_ready, host_req_ready, apb_pready, apb_pslverr, 1'b0};

  initial begin
    for (int n = 0; n < 8; n++) begin
      control_names[27 - n] = $sformatf("ch%0d_req_valid", 7 - n);
      control_names[19 - n] = $sformatf("ch%0d_wd_valid", 7 - n);
      control_names[11 - n] = $sformatf("ch%0d_rd_ready", 7 - n);
    end
    control_names[3] = "host_req_ready";
    control_names[2] = "apb_pready";
    control_names[1] = "apb_pslverr";
    control_names[0] = "none";
  end

  int unknown_samples = 0;
  int unknown_at_start = 0;
  int scan_unknown_at_start = 0;
  int core_cycle = 0;
  bit checking = 1'b0;

  // Each output is checked from the release of the reset of its own domain: the channel outputs of port N
  // from rst_chN_n, host_req_ready from rst_core_n and the APB outputs from apb_presetn.
  logic [CONTROLS-1:0] released;

  assign released = {rst_ch_n, rst_ch_n, rst_ch_n, rst_core_n, apb_presetn, apb_presetn, 1'b0};

  // Flops start unknown in four states, so outputs that registers drive alone are unknown before the
  // first edge; none would be if the run started from zeros. A control output is gated by its
  // synchronized reset, which can make it known at once, so the scan outputs count too: in the netlists
  // they come straight from the chains' last flops.
  initial begin
    #0.1;
    for (int i = 1; i < CONTROLS; i++) begin
      if ($isunknown(controls[i])) begin
        unknown_at_start++;
      end
    end
    for (int i = 0; i < 32; i++) begin
      if ($isunknown(scan_out[i])) begin
        scan_unknown_at_start++;
      end
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (checking) begin
      for (int i = 1; i < CONTROLS; i++) begin
        if (released[i] === 1'b1 && $isunknown(controls[i])) begin
          if (unknown_samples < 20) begin
            $display("MISS %s is unknown at %0.3f ns, after the release of its reset", control_names[i], $realtime);
          end
          unknown_samples++;
        end
      end
    end
  end

  // PORT FIFO WRITES
  // A port stores a request at the edge where its core_req_valid pin is high and its core side is not
  // flushed; the tag and the edge are noted for every port.
  int write_cycle [int];
  int write_port [int];
  int table_grants = 0;

  // A netlist keeps none of these inner names, so its runs leave the probes out and can only run the
  // control test.
`ifndef GATE_NETLIST
  for (genvar n = 0; n < 8; n++) begin : g_fifo_watch
    always @(posedge clk_core) begin
      if (dut.u_port[n].u_request_fifo.write_store === 1'b1 && dut.u_port[n].u_request_fifo.write_flushed === 1'b0) begin
        write_cycle[dut.u_port[n].core_req_tag] = core_cycle;
        write_port[dut.u_port[n].core_req_tag] = n;
      end
    end
  end

  // Table-port grants to the APB side, which hold the front of the pipeline for a cycle
  always @(posedge clk_core) begin
    if (dut.apb_tbl_grant === 1'b1) begin
      table_grants++;
    end
  end
`endif

  // REQUESTS
  // One request at a time: valid is raised after an edge and dropped after the accepting edge.
  int accept_cycle [int];

  task automatic request(input logic [39:0] address, input logic [15:0] tag, input logic write);
    @(negedge clk_core);
    host_req_valid = 1'b1;
    host_req_addr = address;
    host_req_tag = tag;
    host_req_op = {7'd0, write};
    host_req_attr = {16'h5a5a, tag};
    do begin
      @(posedge clk_core);
    end while (host_req_ready !== 1'b1);
    accept_cycle[tag] = core_cycle;
    @(negedge clk_core);
    host_req_valid = 1'b0;
  endtask

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= 4'hf;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(write, address, data, read_data, error);
  endtask

  // REGISTER RESET VALUES
  // Every register is read once after the first reset, before any traffic. A register whose flops, or
  // the flops feeding it, keep their unknown start through the reset reads as unknown here.
  localparam int REGISTERS = 23;
  logic [11:0] register_address [REGISTERS];
  logic [31:0] register_reset [REGISTERS];
  string       register_names [REGISTERS];
  int          register_misses = 0;

  initial begin
    register_names[0:14] = '{"ID", "CTRL", "STATUS", "EPOCH_LEN", "HOT_THRESH", "SWAP_MIN", "MIN_GAIN",
                             "SWAP_COUNT", "REFUSE_COUNT", "SMP_DROP", "SWAP_CYCLES", "SWAP_MAX", "TBL_ADDR",
                             "TBL_DATA", "TBL_CMD"};
    register_reset[0:14] = '{32'h544d4501, 32'd0, 32'd0, 32'd64, 32'd8, 32'd16, 32'd4, 32'd0, 32'd0, 32'd0,
                             32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
    for (int i = 0; i < 15; i++) begin
      register_address[i] = 12'(4 * i);
    end
    for (int n = 0; n < 8; n++) begin
      register_names[15 + n] = $sformatf("LOST_%0d", n);
      register_reset[15 + n] = 32'd0;
      register_address[15 + n] = 12'h040 + 12'(4 * n);
    end
  end

  task automatic read_reset_values();
    logic [31:0] value;
    logic        error;
    for (int i = 0; i < REGISTERS; i++) begin
      apb_transfer(1'b0, register_address[i], 32'd0, value, error);
      if (error !== 1'b0 || value !== register_reset[i]) begin
        $display("MISS %s (0x%03h) reads %h with apb_pslverr %b after reset, reset value %h", register_names[i],
                 register_address[i], value, error, register_reset[i]);
        register_misses++;
      end
    end
  endtask

  // The port of line j of a unit at home is {unit[23], j[1:0]}, so units and lines are chosen to visit
  // every port from both tiers.
  function automatic logic [39:0] address_of(input int port, input int index);
    logic [23:0] unit;
    logic [9:0]  line;
    unit = {port[2], 11'(index * 37 + 5), 12'(index * 411 + 3)};
    line = {8'(index * 13), port[1:0]};
    return {unit, line, 6'd0};
  endfunction

  // TESTS
  string test;
  int    worst;
  int    measured;
  int    lost;
  int    latencies [int];

  task automatic wait_ready();
    int waited = 0;
    while (host_req_ready !== 1'b1 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "control";
    end
    checking = (test == "control");
    wait (apb_presetn === 1'b1);
    wait_ready();
    if (host_req_ready !== 1'b1) begin
      $display("MISS host_req_ready never rose after reset");
      $finish;
    end

    if (test == "control") begin
      read_reset_values();
      fork
        begin
          for (int i = 0; i < 64; i++) begin
            request(address_of(i % 8, i), 16'(i + 1), i[0]);
            repeat (i % 5) @(posedge clk_core);
          end
        end
        begin
          apb_access(1'b0, 12'h000, 32'd0);
          apb_access(1'b0, 12'h008, 32'd0);
          apb_access(1'b0, 12'hffc, 32'd0);
          apb_access(1'b1, 12'h004, 32'd1);
          apb_access(1'b0, 12'h004, 32'd0);
        end
      join
      repeat (2500) @(posedge clk_core);
      $display("checked %0d control outputs at every core edge from the release of their resets, %0d cycles after the last",
               CONTROLS - 1, core_cycle - int'(released_at / CORE_PERIOD));
      for (int i = CONTROLS - 1; i > 0; i--) begin
        $display("  control output %s", control_names[i]);
      end
      $display("%s %0d of %0d control outputs and %0d of 32 scan outputs unknown before the first clock edge (four-state start)",
               unknown_at_start + scan_unknown_at_start > 0 ? "ok  " : "MISS", unknown_at_start, CONTROLS - 1,
               scan_unknown_at_start);
      $display("%s %0d of %0d registers read their reset values after the first reset", register_misses == 0 ? "ok  " : "MISS",
               REGISTERS - register_misses, REGISTERS);
      if (unknown_samples == 0) begin
        $display("ok   no control output unknown after reset");
      end else begin
        $display("MISS %0d unknown samples of control outputs after reset", unknown_samples);
      end
      if (unknown_samples == 0 && unknown_at_start + scan_unknown_at_start > 0 && register_misses == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
    end else begin
      worst = 0;
      measured = 0;
      lost = 0;

      // Idle pipeline, every port and both opcodes
      for (int i = 0; i < 32; i++) begin
        request(address_of(i % 8, i), 16'(100 + i), i[3]);
        repeat (20) @(posedge clk_core);
      end

      // The same beside table reads from the APB side, which take the table port
      fork
        begin
          for (int k = 0; k < 4; k++) begin
            apb_access(1'b1, 12'h030, 32'(k * 97));
            apb_access(1'b1, 12'h038, 32'd1);
          end
        end
        begin
          for (int i = 0; i < 120; i++) begin
            request(address_of(i % 8, i + 40), 16'(200 + i), 1'b0);
            repeat (3 + i % 7) @(posedge clk_core);
          end
        end
      join
      repeat (50) @(posedge clk_core);

      for (int tag = 100; tag < 320; tag++) begin
        if (!accept_cycle.exists(tag)) begin
          continue;
        end
        if (!write_cycle.exists(tag)) begin
          $display("MISS request %0d accepted at core cycle %0d never reached a port FIFO", tag, accept_cycle[tag]);
          lost++;
          continue;
        end
        measured++;
        if (latencies.exists(write_cycle[tag] - accept_cycle[tag])) begin
          latencies[write_cycle[tag] - accept_cycle[tag]]++;
        end else begin
          latencies[write_cycle[tag] - accept_cycle[tag]] = 1;
        end
        if (write_cycle[tag] - accept_cycle[tag] > worst) begin
          worst = write_cycle[tag] - accept_cycle[tag];
          $display("     request %0d to port %0d: %0d core cycles from accept to FIFO write",
                   tag, write_port[tag], worst);
        end
      end
      $display("     %0d table-port grants to the APB side during the requests", table_grants);
      foreach (latencies[cycles]) begin
        $display("     %0d requests took %0d core cycles", latencies[cycles], cycles);
      end
      if (measured > 0 && lost == 0 && worst <= LATENCY_LIMIT) begin
        $display("ok   host request to port FIFO: worst %0d core cycles over %0d single requests (at most %0d)",
                 worst, measured, LATENCY_LIMIT);
        $display("BENCH PASS");
      end else begin
        $display("MISS host request to port FIFO: worst %0d core cycles over %0d single requests, %0d lost (at most %0d)",
                 worst, measured, lost, LATENCY_LIMIT);
        $display("BENCH FAIL");
      end
    end
    $finish;
  end

endmodule
