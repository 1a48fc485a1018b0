// ============================================================================
// normalizer_tb.sv
// Normalizer against the reference model, bin by bin
// ============================================================================

`timescale 1ns/1ps

module normalizer_tb;

  localparam real PERIOD   = 7.692;
  localparam int  CAPACITY = 1 << 16;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2.0) clk = !clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  // One line a bin: a, b and the expected result, 32 bits each
  logic [95:0] vectors [CAPACITY];

  string vector_file;
  int    count;
  int    latency;
  int    seed;
  int    idle_percent;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "normalizer-bench: FAIL, no +vectors file");
    end
    if (!$value$plusargs("count=%d", count) || count < 1 || count > CAPACITY) begin
      $fatal(1, "normalizer-bench: FAIL, +count missing or outside 1..%0d", CAPACITY);
    end
    if (!$value$plusargs("latency=%d", latency)) begin
      $fatal(1, "normalizer-bench: FAIL, no +latency");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("idle=%d", idle_percent)) begin
      idle_percent = 25;
    end
    $readmemh(vector_file, vectors, 0, count - 1);
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        nz_valid = 1'b0;
  logic [31:0] nz_a     = '0;
  logic [31:0] nz_b     = '0;
  logic        nr_valid;
  logic [31:0] nr_c;

  normalizer u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .nz_valid (nz_valid),
    .nz_a     (nz_a),
    .nz_b     (nz_b),
    .nr_valid (nr_valid),
    .nr_c     (nr_c)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Bins are issued in order with idle cycles in random runs, as a stalled
  // feed would leave them.
  longint cycle = 0;
  longint issue_cycle [$];
  int     issued = 0;
  bit     feeding = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    int idle_left;
    idle_left = 0;
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    feeding = 1'b1;
    while (issued < count) begin
      if (idle_left == 0 && $urandom_range(99) < idle_percent) begin
        idle_left = $urandom_range(4, 1);
      end
      if (idle_left > 0) begin
        idle_left--;
        nz_valid <= 1'b0;
        nz_a     <= $urandom;
        nz_b     <= $urandom;
      end else begin
        nz_valid <= 1'b1;
        nz_a     <= vectors[issued][95:64];
        nz_b     <= vectors[issued][63:32];
        issue_cycle.push_back(cycle + 1);
        issued++;
      end
      @(posedge clk);
    end
    nz_valid <= 1'b0;
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================

  int     received   = 0;
  int     mismatches = 0;
  int     late       = 0;
  longint issued_at;

  always @(posedge clk) begin
    if (rst_n && nr_valid) begin
      if (received >= count) begin
        $display("normalizer-bench: FAIL, result beyond the %0d bins issued", count);
        mismatches++;
      end else begin
        issued_at = issue_cycle.pop_front();
        if (cycle - issued_at != longint'(latency)) begin
          if (late < 5) begin
            $display("normalizer-bench: FAIL, bin %0d came %0d cycles after its issue, %0d expected",
                     received, cycle - issued_at, latency);
          end
          late++;
        end
        if (nr_c !== vectors[received][31:0]) begin
          if (mismatches < 10) begin
            $display("normalizer-bench: FAIL, bin %0d a %08h b %08h: c %08h, expected %08h",
                     received, vectors[received][95:64], vectors[received][63:32], nr_c,
                     vectors[received][31:0]);
          end
          mismatches++;
        end
      end
      received++;
    end
  end

  initial begin
    wait (feeding);
    wait (issued == count);
    repeat (latency + 8) @(posedge clk);
    if (received != count) begin
      $display("normalizer-bench: FAIL, %0d results for %0d bins", received, count);
      mismatches++;
    end
    if (mismatches != 0 || late != 0) begin
      $display("normalizer-bench: FAIL, %0d of %0d bins differ from the model, %0d off the latency of %0d",
               mismatches, count, late, latency);
      $error("normalizer differs from the model");
    end else begin
      $display("normalizer-bench: PASS, %0d bins equal to the model, each %0d cycles after its issue",
               count, latency);
    end
    $finish;
  end

endmodule
