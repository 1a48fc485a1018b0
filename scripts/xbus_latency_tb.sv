// ============================================================================
// xbus_latency_tb.sv
// Through-bus latency of the netlist, across resets
// ============================================================================

`timescale 1ns/1ps

module xbus_latency_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real CORE_PERIOD  = 7.692;
  localparam real RING_PERIOD  = 20.0;
  localparam real RESET_LENGTH = 160.0;

  localparam int LATENCY = 2;
  localparam int FLUSH   = 2;
  localparam int CYCLES  = 1200;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Block
  // ==========================================================================

  logic         xbus_in_valid = 1'b0;
  logic [143:0] xbus_in_data  = '0;
  wire          xbus_out_valid;
  wire  [143:0] xbus_out_data;

  // Streams and the ring stay idle. Scan is off.
  mcdi dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .tile_valid      (1'b0),
    .tile_ready      (),
    .tile_data       (40'd0),
    .tile_first      (1'b0),
    .tile_field      (2'd0),
    .line_prev_valid (1'b0),
    .line_prev_ready (),
    .line_prev_data  (40'd0),
    .line_prev_first (1'b0),
    .line_prev_field (2'd0),
    .line_cur_valid  (1'b0),
    .line_cur_ready  (),
    .line_cur_data   (40'd0),
    .line_cur_first  (1'b0),
    .line_cur_field  (2'd0),
    .line_cur_bottom (1'b0),
    .line_next_valid (1'b0),
    .line_next_ready (),
    .line_next_data  (40'd0),
    .line_next_first (1'b0),
    .line_next_field (2'd0),
    .ring_in_valid   (1'b0),
    .ring_in_ready   (),
    .ring_in_data    (16'd0),
    .ring_in_first   (1'b0),
    .ring_out_valid  (),
    .ring_out_ready  (1'b1),
    .ring_out_data   (),
    .ring_out_first  (),
    .out_valid       (),
    .out_ready       (1'b1),
    .out_data        (),
    .out_first       (),
    .xbus_in_valid   (xbus_in_valid),
    .xbus_in_data    (xbus_in_data),
    .xbus_out_valid  (xbus_out_valid),
    .xbus_out_data   (xbus_out_data),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        ()
  );

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Cycle n ends at rising edge n. Its input is set at the falling edge
  // before, and the output that belongs to cycle n is read there as well.
  int           cycle = 0;
  logic         sent_valid [CYCLES];
  logic [143:0] sent_data  [CYCLES];

  int errors       = 0;
  int checked      = 0;
  int beats        = 0;
  int reset_cycles = 0;

  initial begin
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        check_output();
      end
      xbus_in_valid = (cycle >= FLUSH) ? 1'($urandom_range(1)) : 1'b0;
      xbus_in_data  = {$urandom, $urandom, $urandom, $urandom, $urandom};
      sent_valid[cycle] = xbus_in_valid;
      sent_data[cycle]  = xbus_in_data;
    end
    finish_run();
  end

  // Resets in mid-traffic: core, ring, then both, each at minimum length
  initial begin
    #RESET_LENGTH;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    wait (cycle == 300);
    rst_n = 1'b0;
    #RESET_LENGTH;
    rst_n = 1'b1;
    wait (cycle == 600);
    ring_rst_n = 1'b0;
    #RESET_LENGTH;
    ring_rst_n = 1'b1;
    wait (cycle == 900);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #RESET_LENGTH;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Valid and data both, from the end of the flush on
  task automatic check_output();
    logic         expected_valid;
    logic [143:0] expected_data;
    expected_valid = sent_valid[cycle - LATENCY];
    expected_data  = sent_data[cycle - LATENCY];
    checked++;
    if (rst_n === 1'b0 || ring_rst_n === 1'b0) begin
      reset_cycles++;
    end
    if (expected_valid === 1'b1) begin
      beats++;
    end
    if (xbus_out_valid !== expected_valid || xbus_out_data !== expected_data) begin
      errors++;
      if (errors <= 10) begin
        $display("xbus-latency: cycle %0d: out valid %b data %h, sent in cycle %0d valid %b data %h",
                 cycle, xbus_out_valid, xbus_out_data, cycle - LATENCY, expected_valid, expected_data);
      end
    end
  endtask

  // The closing line names the failure, then the run ends as failed
  task automatic report_failure(input string text);
    $display("xbus-latency: FAIL, %s", text);
    $error("xbus-latency failed");
  endtask

  task automatic finish_run();
    $display("xbus-latency: %0d cycles checked, %0d beats, %0d cycles with a reset pin low", checked, beats, reset_cycles);
    if (errors != 0) begin
      report_failure($sformatf("%0d cycles differ from the input %0d cycles before", errors, LATENCY));
    end else if (beats == 0 || reset_cycles == 0) begin
      report_failure("no beat or no reset was seen");
    end else begin
      $display("xbus-latency: PASS, every beat out exactly %0d clk cycles after it went in", LATENCY);
    end
    $finish;
  endtask

endmodule
