// ============================================================================
// mutant_lockstep_tb.sv
// Mutated block in lockstep beside the testbench's block
// ============================================================================

`timescale 1ns / 1ps

module mutant_lockstep_tb;

  mcdi_tb tb ();

  // Outputs of the mutated copy
  logic         tile_ready;
  logic         line_prev_ready;
  logic         line_cur_ready;
  logic         line_next_ready;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_first;
  logic         out_valid;
  logic [39:0]  out_data;
  logic         out_first;
  logic         xbus_out_valid;
  logic [143:0] xbus_out_data;
  logic [7:0]   scan_out;

  // The copy takes the inputs that the testbench drives into its block
  mcdi_mutant mutant (
    .clk             (tb.dut.clk),
    .rst_n           (tb.dut.rst_n),
    .ring_clk        (tb.dut.ring_clk),
    .ring_rst_n      (tb.dut.ring_rst_n),
    .tile_valid      (tb.dut.tile_valid),
    .tile_ready      (tile_ready),
    .tile_data       (tb.dut.tile_data),
    .tile_first      (tb.dut.tile_first),
    .tile_field      (tb.dut.tile_field),
    .line_prev_valid (tb.dut.line_prev_valid),
    .line_prev_ready (line_prev_ready),
    .line_prev_data  (tb.dut.line_prev_data),
    .line_prev_first (tb.dut.line_prev_first),
    .line_prev_field (tb.dut.line_prev_field),
    .line_cur_valid  (tb.dut.line_cur_valid),
    .line_cur_ready  (line_cur_ready),
    .line_cur_data   (tb.dut.line_cur_data),
    .line_cur_first  (tb.dut.line_cur_first),
    .line_cur_field  (tb.dut.line_cur_field),
    .line_cur_bottom (tb.dut.line_cur_bottom),
    .line_next_valid (tb.dut.line_next_valid),
    .line_next_ready (line_next_ready),
    .line_next_data  (tb.dut.line_next_data),
    .line_next_first (tb.dut.line_next_first),
    .line_next_field (tb.dut.line_next_field),
    .ring_in_valid   (tb.dut.ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (tb.dut.ring_in_data),
    .ring_in_first   (tb.dut.ring_in_first),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (tb.dut.ring_out_ready),
    .ring_out_data   (ring_out_data),
    .ring_out_first  (ring_out_first),
    .out_valid       (out_valid),
    .out_ready       (tb.dut.out_ready),
    .out_data        (out_data),
    .out_first       (out_first),
    .xbus_in_valid   (tb.dut.xbus_in_valid),
    .xbus_in_data    (tb.dut.xbus_in_data),
    .xbus_out_valid  (xbus_out_valid),
    .xbus_out_data   (xbus_out_data),
    .scan_en         (tb.dut.scan_en),
    .test_mode       (tb.dut.test_mode),
    .scan_in         (tb.dut.scan_in),
    .scan_out        (scan_out)
  );

  // Output comparison
  logic [255:0] block_outputs;
  logic [255:0] mutant_outputs;
  longint       compared;
  longint       differed;

  assign block_outputs = {tb.dut.tile_ready, tb.dut.line_prev_ready, tb.dut.line_cur_ready,
                          tb.dut.line_next_ready, tb.dut.ring_in_ready, tb.dut.ring_out_valid,
                          tb.dut.ring_out_data, tb.dut.ring_out_first, tb.dut.out_valid,
                          tb.dut.out_data, tb.dut.out_first, tb.dut.xbus_out_valid,
                          tb.dut.xbus_out_data, tb.dut.scan_out};
  assign mutant_outputs = {tile_ready, line_prev_ready, line_cur_ready, line_next_ready,
                           ring_in_ready, ring_out_valid, ring_out_data, ring_out_first,
                           out_valid, out_data, out_first, xbus_out_valid, xbus_out_data,
                           scan_out};

  // Registers without a reset start from unlike random values in the two
  // copies, so the comparison starts once both resets have been applied
  logic core_reset_seen;
  logic ring_reset_seen;

  initial begin
    compared        = 0;
    differed        = 0;
    core_reset_seen = 1'b0;
    ring_reset_seen = 1'b0;
  end

  // LANES of both copies, which the script holds to the value it set
  initial $display("LOCKSTEP LANES block %0d, copy %0d", tb.dut.LANES, mutant.LANES);

  always @(posedge tb.dut.rst_n) core_reset_seen = 1'b1;
  always @(posedge tb.dut.ring_rst_n) ring_reset_seen = 1'b1;

  // Every output is compared in the middle of each clock's low phase, in
  // every cycle whether valid or not
  always @(negedge tb.dut.clk or negedge tb.dut.ring_clk) begin
    if (core_reset_seen && ring_reset_seen) begin
      compared++;
      if (block_outputs !== mutant_outputs) begin
        differed++;
        if (differed <= 5) begin
          $display("LOCKSTEP difference at %0t ns: block %h, mutant %h", $time, block_outputs, mutant_outputs);
        end
      end
    end
  end

  final begin
    $display("LOCKSTEP %0d samples compared, %0d differed", compared, differed);
    if (differed != 0) begin
      $display("LOCKSTEP FAIL");
    end
  end

endmodule
