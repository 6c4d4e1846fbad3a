// Eight port models around swap_landing, checking that no beat crosses a channel reset.
module m3_landing_check (
  (* gclk *) input logic tick,
  input  logic        clk,
  input  logic [7:0]  flush_request,   // the port's two sides start or stay in a flush
  input  logic [7:0]  read_waiting,    // the port has read data to send
  input  logic [47:0] read_tag,
  input  logic        fill_enable,
  input  logic        fill_buffer
);

  // CLOCK
  // Every tick is half a clk period. The environment changes only at rising edges of clk, through
  // the registers below, as the port and the engine drive these pins from registers.
  logic first = 1'b1;
  logic clk_last;

  always_ff @(posedge tick) begin
    first <= 1'b0;
    clk_last <= clk;
  end

  always_comb begin
    if (!first) begin
      assume (clk != clk_last);
    end
  end

  // RESET
  // Low at the first rising edge only. The ports start flushed.
  logic [1:0] edges = 2'd0;
  logic       reset_n;
  logic       checking;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  assign reset_n = edges != 2'd0;
  assign checking = edges >= 2'd2;

  // PORT MODELS
  // The landing credit of each port as the interface gives it: one credit after core_ready rises, one
  // beat a credit, and a credit pulse counts only when core_ready was high in the cycle before it. The
  // port reloads its credit while flushed and may send in the cycle core_ready rises. Each beat carries
  // its port, its number since core_ready rose and the number of that ready period. A flush lasts at
  // least two cycles: with one cycle the port itself would count a credit pulse from before the flush,
  // and the port's handshake over two-flop synchronizers holds it far longer.
  logic [7:0]       flushed = 8'hFF;
  logic [7:0]       flushed_last = 8'hFF;
  logic [7:0]       core_ready = 8'h00;
  logic [7:0]       ready_last = 8'h00;
  logic [7:0]       pulse = 8'h00;
  logic [7:0][1:0]  credits = {8{2'd1}};
  logic [7:0]       send;
  logic [7:0]       rd_valid = 8'h00;
  logic [7:0][6:0]  rd_beat;
  logic [7:0][5:0]  rd_tag;
  logic [7:0][1:0]  sent = '0;        // beats sent since core_ready rose
  logic [7:0][1:0]  send_period = '0; // ready periods begun
  logic [7:0]       rd_credit;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (flushed[p] && !flushed_last[p]) begin
        assume (flush_request[p]);
      end
      send[p] = !flushed[p] && credits[p] != 2'd0 && read_waiting[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      flushed[p] <= flush_request[p] || !reset_n;
      flushed_last[p] <= flushed[p];
      core_ready[p] <= !flushed[p];
      ready_last[p] <= core_ready[p];
      pulse[p] <= rd_credit[p];
      if (flushed[p]) begin
        credits[p] <= 2'd1;
        sent[p] <= 2'd0;
      end else begin
        credits[p] <= credits[p] - {1'b0, send[p]} + {1'b0, pulse[p] && ready_last[p]};
        sent[p] <= sent[p] + {1'b0, send[p]};
      end
      if (!flushed[p] && !core_ready[p]) begin
        send_period[p] <= send_period[p] + 2'd1;
      end
      rd_valid[p] <= send[p];
      if (send[p]) begin
        rd_beat[p] <= {core_ready[p] ? send_period[p] : send_period[p] + 2'd1, sent[p], 3'(p)};
        rd_tag[p] <= read_tag[6 * p +: 6];
      end
    end
  end

  // TOP SIDE
  // port_ready follows core_ready by one cycle, as the transport stage registers it.
  logic [7:0] port_ready;
  logic       fill_enable_next;
  logic       fill_buffer_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_ready <= '0;
    end else begin
      port_ready <= core_ready;
    end
    fill_enable_next <= fill_enable;
    fill_buffer_next <= fill_buffer;
  end

  logic [2047:0] rd_data;
  logic [63:0]   rd_tag_pins;

  always_comb begin
    rd_data = '0;
    for (int p = 0; p < 8; p++) begin
      rd_data[256 * p +: 7] = rd_beat[p];
      rd_tag_pins[8 * p +: 8] = {2'b00, rd_tag[p]};
    end
  end

  logic         fill_valid;
  logic         fill_target;
  logic [7:0]   fill_row;
  logic [255:0] fill_data;
  logic [7:0]   read_done;

  swap_landing u_landing (
    .clk              (clk),
    .reset_n          (reset_n),
    .check_reset_n    (reset_n),
    .scan_en          (1'b0),
    .port_ready       (port_ready),
    .core_ready       (core_ready),
    .core_rd_valid    (rd_valid),
    .core_rd_data     (rd_data),
    .core_rd_tag      (rd_tag_pins),
    .core_rd_credit   (rd_credit),
    .fill_enable_next (fill_enable_next),
    .fill_buffer_next (fill_buffer_next),
    .fill_valid       (fill_valid),
    .fill_target      (fill_target),
    .fill_row         (fill_row),
    .fill_data        (fill_data),
    .read_done        (read_done)
  );

  // STAGING SIDE
  // The same counts on the staging side: ready periods begun at port_ready, beats written to staging
  // since port_ready rose.
  logic [7:0][1:0] fill_period = '0;
  logic [7:0][1:0] filled = '0;
  logic [2:0]      fill_port;
  logic [1:0]      fill_number;
  logic [1:0]      fill_ready_period;

  assign fill_port = fill_data[2:0];
  assign fill_number = fill_data[4:3];
  assign fill_ready_period = fill_data[6:5];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!port_ready[p] && core_ready[p] && reset_n) begin
        fill_period[p] <= fill_period[p] + 2'd1;
      end
      if (!port_ready[p]) begin
        filled[p] <= 2'd0;
      end else if (fill_valid && fill_port == 3'(p)) begin
        filled[p] <= filled[p] + 2'd1;
      end
    end
  end

  // CHECKS
  // A beat reaches staging only from a ready port, in the ready period in which it was sent, in the
  // order sent and with none lost, under its own beat number; and a port never holds more than its one
  // landing credit.
  always_comb begin
    if (checking) begin
      if (fill_valid) begin
        assert (fill_row[2:1] == fill_port[1:0]);
        assert (port_ready[fill_port]);
        assert (fill_ready_period == fill_period[fill_port]);
        assert (fill_number == filled[fill_port]);
`ifndef M3_NO_BEAT_NUMBER
        assert (fill_row[0] == fill_number[0]);
`endif
      end
      for (int p = 0; p < 8; p++) begin
        assert (credits[p] <= 2'd1);
      end
    end
  end

endmodule
