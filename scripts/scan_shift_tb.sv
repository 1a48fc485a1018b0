// ============================================================================
// scan_shift_tb.sv
// Pattern through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Shift setup
  // ==========================================================================

  // Both clocks at the shift period, in phase
  localparam real SHIFT_PERIOD = 40.0;

  localparam int CHAINS     = 8;
  localparam int MAX_LENGTH = 4096;

  // Bits checked at the output of the longest chain
  localparam int EXTRA = 128;

  logic              clk     = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Resets are held inactive. With test_mode high they reach the clears
  // directly, so no flip-flop is cleared while the chains fill from X.
  mcdi dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .ring_clk        (clk),
    .ring_rst_n      (1'b1),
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
    .xbus_in_valid   (1'b0),
    .xbus_in_data    (144'd0),
    .xbus_out_valid  (),
    .xbus_out_data   (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int length [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])) begin
        $fatal(1, "scan-shift: no length given for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] + EXTRA > MAX_LENGTH) begin
        $fatal(1, "scan-shift: chain %0d length %0d out of range", chain, length[chain]);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Chain c's bit k enters at rising edge k + 1 and must leave at scan_out
  // from rising edge k + length on. The output is read just before each
  // rising edge, with the next input.
  logic [MAX_LENGTH-1:0] pattern [CHAINS];

  int errors = 0;
  int checked [CHAINS];
  int early [CHAINS];

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int k = 0; k < MAX_LENGTH; k += 32) begin
        pattern[chain][k +: 32] = $urandom;
      end
      checked[chain] = 0;
      early[chain]   = 0;
    end

    for (int edge_count = 0; edge_count < longest + EXTRA; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_output(chain, edge_count - length[chain]);
        scan_in[chain] = pattern[chain][edge_count];
      end
      #(SHIFT_PERIOD / 2) clk = 1'b1;
      #(SHIFT_PERIOD / 2) clk = 1'b0;
    end

    finish_run();
  end

  // A chain that is short by one shows its first bit a cycle early, where
  // the output must still be X from the start.
  task automatic check_output(input int chain, input int bit_index);
    if (bit_index == -1 && scan_out[chain] !== 1'bx) begin
      early[chain]++;
      errors++;
      $display("scan-shift: chain %0d shows %b one edge before its length, X expected", chain, scan_out[chain]);
    end
    if (bit_index >= 0) begin
      checked[chain]++;
      if (scan_out[chain] !== pattern[chain][bit_index]) begin
        errors++;
        if (errors <= 20) begin
          $display("scan-shift: chain %0d after %0d edges: scan_out %b, bit %0d was %b",
                   chain, bit_index + length[chain], scan_out[chain], bit_index, pattern[chain][bit_index]);
        end
      end
    end
  endtask

  // The closing line names the failure, then the run ends as failed
  task automatic report_failure(input string text);
    $display("scan-shift: FAIL, %s", text);
    $error("scan-shift failed");
  endtask

  task automatic finish_run();
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-shift: chain %0d length %5d, %5d bits compared", chain, length[chain], checked[chain]);
    end
    if (errors != 0) begin
      report_failure($sformatf("%0d bits wrong or unknown", errors));
    end else begin
      $display("scan-shift: PASS, every chain delivers its pattern after exactly its length, with no X");
    end
    $finish;
  endtask

endmodule
