// ============================================================================
// four_state_tb.sv
// Known control outputs after reset from an all-X start
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real CORE_PERIOD = 7.692;
  localparam real RING_PERIOD = 20.0;

  // Minimum length of either reset pin
  localparam real RESET_LENGTH = 160.0;

  // One 128 by 32 field, so that output beats come out
  localparam int WIDTH       = 128;
  localparam int LINES       = 32;
  localparam int FIELD_BEATS = WIDTH / 2 * LINES;
  localparam int FIELD_LIMIT = 80000;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;

  // The ring clock starts out of phase, as the two clocks are asynchronous
  initial begin
    #3.1;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  // Streams 0 to 3: tile, previous, current and next lines
  logic [3:0]  stream_valid = '0;
  logic [3:0]  stream_ready;
  logic [39:0] stream_data  [4];
  logic [3:0]  stream_first;
  logic [1:0]  stream_field [4];
  logic        line_cur_bottom;

  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [15:0] ring_in_data;
  logic        ring_in_first;
  logic        ring_out_valid;
  logic        ring_out_ready = 1'b1;
  logic [15:0] ring_out_data;
  logic        ring_out_first;

  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [39:0] out_data;
  logic        out_first;

  logic         xbus_in_valid = 1'b0;
  logic [143:0] xbus_in_data;
  logic         xbus_out_valid;
  logic [143:0] xbus_out_data;

  logic [7:0] scan_out;

  // Data and sideband inputs are X whenever their valid is low
  initial begin
    for (int s = 0; s < 4; s++) begin
      stream_data[s]  = 'x;
      stream_field[s] = 'x;
    end
    stream_first    = 'x;
    line_cur_bottom = 1'bx;
    ring_in_data    = 'x;
    ring_in_first   = 1'bx;
    xbus_in_data    = 'x;
  end

  mcdi dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .tile_valid      (stream_valid[0]),
    .tile_ready      (stream_ready[0]),
    .tile_data       (stream_data[0]),
    .tile_first      (stream_first[0]),
    .tile_field      (stream_field[0]),
    .line_prev_valid (stream_valid[1]),
    .line_prev_ready (stream_ready[1]),
    .line_prev_data  (stream_data[1]),
    .line_prev_first (stream_first[1]),
    .line_prev_field (stream_field[1]),
    .line_cur_valid  (stream_valid[2]),
    .line_cur_ready  (stream_ready[2]),
    .line_cur_data   (stream_data[2]),
    .line_cur_first  (stream_first[2]),
    .line_cur_field  (stream_field[2]),
    .line_cur_bottom (line_cur_bottom),
    .line_next_valid (stream_valid[3]),
    .line_next_ready (stream_ready[3]),
    .line_next_data  (stream_data[3]),
    .line_next_first (stream_first[3]),
    .line_next_field (stream_field[3]),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_in_first   (ring_in_first),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .ring_out_first  (ring_out_first),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_first       (out_first),
    .xbus_in_valid   (xbus_in_valid),
    .xbus_in_data    (xbus_in_data),
    .xbus_out_valid  (xbus_out_valid),
    .xbus_out_data   (xbus_out_data),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  int core_cycle = 0;
  int ring_cycle = 0;
  bit traffic    = 1'b0;
  int accepted [4];
  int out_taken  = 0;
  int field_end  = 0;

  always @(posedge clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      out_taken <= out_taken + 1;
    end
  end

  initial begin
    #RESET_LENGTH;
    ring_rst_n = 1'b1;
    #40.0;
    rst_n = 1'b1;

    // CONTROL.ENABLE resets to 0 from release 1.2.1 on, so the field is
    // started by the write of the start-up sequence, which earlier releases
    // take as a write of the value they already hold
    repeat (20) @(posedge clk);
    ring_write(8'h03, WIDTH);
    ring_write(8'h04, LINES);
    ring_write(8'h02, 16'h0001);
    send_messages();

    repeat (400) @(posedge clk);
    traffic = 1'b1;
    wait (out_taken >= FIELD_BEATS || core_cycle >= FIELD_LIMIT);
    field_end = core_cycle;

    // Each reset alone and both together, in mid-traffic
    repeat (100) @(posedge clk);
    rst_n = 1'b0;
    #RESET_LENGTH;
    rst_n = 1'b1;
    repeat (100) @(posedge clk);
    send_messages();

    repeat (300) @(posedge clk);
    ring_rst_n = 1'b0;
    #RESET_LENGTH;
    ring_rst_n = 1'b1;
    repeat (100) @(posedge clk);
    send_messages();

    repeat (300) @(posedge clk);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #RESET_LENGTH;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (100) @(posedge clk);
    send_messages();

    repeat (300) @(posedge clk);
    traffic = 1'b0;
    repeat (200) @(posedge clk);
    finish_run();
  end

  // ==========================================================================
  // Stream senders
  // ==========================================================================

  // Valid and data hold until the beat is taken. Each stream opens field 0
  // with a first beat, again after every core reset.
  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (stream_valid[s] && stream_ready[s]) begin
        accepted[s] <= accepted[s] + 1;
      end
      if (!rst_n) begin
        accepted[s] <= 0;
      end
      if (!stream_valid[s] || stream_ready[s]) begin
        if (traffic && $urandom_range(3) != 0) begin
          stream_valid[s] <= 1'b1;
          stream_data[s]  <= {$urandom, $urandom};
          stream_first[s] <= (accepted[s] == 0 && !(stream_valid[s] && stream_ready[s]));
          stream_field[s] <= 2'd0;
        end else begin
          stream_valid[s] <= 1'b0;
          stream_data[s]  <= 'x;
          stream_first[s] <= 1'bx;
          stream_field[s] <= 'x;
        end
      end
    end
    if (!stream_valid[2] || stream_ready[2]) begin
      line_cur_bottom <= (traffic) ? 1'b0 : 1'bx;
    end
    out_ready <= ($urandom_range(3) != 0);
  end

  // ==========================================================================
  // Through-bus sender
  // ==========================================================================

  // Valid stays low from the start, which flushes both stages
  always @(posedge clk) begin
    xbus_in_valid <= traffic && $urandom_range(1);
    xbus_in_data  <= 'x;
    if (traffic) begin
      xbus_in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  // ==========================================================================
  // Ring sender
  // ==========================================================================

  // Header: RESP, WRITE, ERR, HOP[4:0], ADDR[7:0]. The data beat of a read
  // request is left unknown.
  logic [16:0] ring_beats [$];

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    ring_beats.push_back({1'b1, 8'h40, address});
    ring_beats.push_back({1'b0, value});
  endtask

  task automatic ring_read(input logic [7:0] address);
    ring_beats.push_back({1'b1, 8'h00, address});
    ring_beats.push_back({1'b0, 16'hxxxx});
  endtask

  // ID, then SCRATCH written and read back
  task automatic send_messages();
    ring_read(8'h00);
    ring_write(8'h10, 16'ha5c3);
    ring_read(8'h10);
  endtask

  always @(posedge ring_clk) begin
    if (!ring_in_valid || ring_in_ready) begin
      if (ring_beats.size() > 0) begin
        ring_in_valid <= 1'b1;
        {ring_in_first, ring_in_data} <= ring_beats.pop_front();
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_first <= 1'bx;
        ring_in_data  <= 'x;
      end
    end
    ring_out_ready <= ($urandom_range(3) != 0);
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Every ready, out_valid, out_first, ring_out_valid, ring_out_first,
  // xbus_out_valid and scan_out must be known at every falling edge of its
  // clock from the one after the second rising edge, when the synchronized
  // reset has cleared the domain. out_data, ring_out_data and xbus_out_data
  // must be known while their valid is high.
  // In a stitched netlist scan_out is the last register of each chain,
  // which holds data in functional mode and is left out (+stitched)
  bit stitched = $test$plusargs("stitched");

  int errors         = 0;
  int core_checks    = 0;
  int ring_checks    = 0;
  int out_beats      = 0;
  int ring_beats_out = 0;
  int xbus_beats     = 0;

  task automatic expect_known(input string name, input logic [143:0] value, input int width, input string clock);
    logic [143:0] mask;
    mask = (144'd1 << width) - 144'd1;
    if ($isunknown(value & mask)) begin
      errors++;
      if (errors <= 20) begin
        $display("four-state: %s unknown (%0h) at %0t ps, %s cycle %0d", name, value & mask, $time,
                 clock, (clock == "clk") ? core_cycle : ring_cycle);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_cycle >= 2) begin
      core_checks++;
      expect_known("tile_ready",      stream_ready[0], 1, "clk");
      expect_known("line_prev_ready", stream_ready[1], 1, "clk");
      expect_known("line_cur_ready",  stream_ready[2], 1, "clk");
      expect_known("line_next_ready", stream_ready[3], 1, "clk");
      expect_known("out_valid",       out_valid,       1, "clk");
      expect_known("out_first",       out_first,       1, "clk");
      expect_known("xbus_out_valid",  xbus_out_valid,  1, "clk");
      if (!stitched) begin
        expect_known("scan_out",      scan_out,        8, "clk");
      end
      if (out_valid === 1'b1) begin
        out_beats++;
        expect_known("out_data", out_data, 40, "clk");
      end
      if (xbus_out_valid === 1'b1) begin
        xbus_beats++;
        expect_known("xbus_out_data", xbus_out_data, 144, "clk");
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle >= 2) begin
      ring_checks++;
      expect_known("ring_in_ready",  ring_in_ready,  1, "ring_clk");
      expect_known("ring_out_valid", ring_out_valid, 1, "ring_clk");
      expect_known("ring_out_first", ring_out_first, 1, "ring_clk");
      if (ring_out_valid === 1'b1) begin
        ring_beats_out++;
        expect_known("ring_out_data", ring_out_data, 16, "ring_clk");
      end
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  // The closing line names the failure, then the run ends as failed
  task automatic report_failure(input string text);
    $display("four-state: FAIL, %s", text);
    $error("four-state failed");
  endtask

  // Watchdog
  initial begin
    wait (core_cycle >= 2 * FIELD_LIMIT);
    report_failure($sformatf("the run did not end by cycle %0d", core_cycle));
    $finish;
  end

  task automatic finish_run();
    $display("four-state: %0d clk and %0d ring_clk samples", core_checks, ring_checks);
    $display("four-state: valid high at %0d samples of out_valid, %0d of ring_out_valid, %0d of xbus_out_valid",
             out_beats, ring_beats_out, xbus_beats);
    if (out_taken >= FIELD_BEATS) begin
      $display("four-state: the %0dx%0d field's %0d output beats were out by cycle %0d", WIDTH, LINES, FIELD_BEATS, field_end);
    end else begin
      $display("four-state: only %0d of the field's %0d output beats by cycle %0d", out_taken, FIELD_BEATS, field_end);
    end
    if (out_beats == 0 || ring_beats_out == 0 || xbus_beats == 0) begin
      report_failure("no output beat, ring response or through-bus beat came out to check");
    end else if (errors != 0) begin
      report_failure($sformatf("%0d unknown samples", errors));
    end else begin
      $display("four-state: PASS");
    end
    $finish;
  endtask

endmodule
