// ============================================================================
// vector_assigner_tb.sv
// Vector assigner against the reference model, with its pixel rate
// ============================================================================

`timescale 1ns/1ps

module vector_assigner_tb #(
  parameter int LANES = 4
);

  localparam real PERIOD     = 7.692;
  localparam int  PAIR_LIMIT = 1 << 17;
  localparam int  SEGMENTS   = 512 * 16;
  localparam int  QUIET      = 50000;

  logic   clk   = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  always #(PERIOD / 2.0) clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string case_name;
  string prev_file;
  string next_file;
  string table_file;
  string expected_file;
  int    width;
  int    lines;
  int    cols;
  int    rows;
  int    line_words;
  int    half_width;
  int    pairs;
  int    stall_percent  = 0;
  int    refuse_percent = 0;
  int    store_gap      = 0;
  int    write_interval = 3;
  int    write_wait     = 0;
  int    seed           = 1;
  int    shown_limit    = 8;

  logic [63:0] expected [PAIR_LIMIT];
  logic [7:0]  table_entries [16 * 16 * 8];

  function automatic void need(input string name, input bit found);
    if (!found) begin
      $fatal(1, "assigner-load: FAIL, no +%s", name);
    end
  endfunction

  initial begin
    need("case", $value$plusargs("case=%s", case_name));
    need("prev", $value$plusargs("prev=%s", prev_file));
    need("next", $value$plusargs("next=%s", next_file));
    need("table", $value$plusargs("table=%s", table_file));
    need("expected", $value$plusargs("expected=%s", expected_file));
    need("width", $value$plusargs("width=%d", width));
    need("lines", $value$plusargs("lines=%d", lines));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("refuse=%d", refuse_percent));
    void'($value$plusargs("store_gap=%d", store_gap));
    void'($value$plusargs("write_interval=%d", write_interval));
    void'($value$plusargs("write_wait=%d", write_wait));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("shown=%d", shown_limit));

    if (width < 2 || width > 720 || width % 2 != 0 || lines < 1 || lines > 511) begin
      $fatal(1, "assigner-load: FAIL, field of %0d by %0d", width, lines);
    end
    cols       = (width + 63) / 64;
    rows       = (lines + 31) / 32;
    line_words = (width + 5) / 6;
    half_width = width / 2;
    pairs      = lines * half_width;
    if (rows > 15 || cols > 12) begin
      $fatal(1, "assigner-load: FAIL, %0d by %0d tiles", rows, cols);
    end

    $readmemh(expected_file, expected, 0, pairs - 1);
    $readmemh(table_file, table_entries, 0, rows * cols * 8 - 1);
    u_prev_store.load(prev_file, lines * line_words);
    u_next_store.load(next_file, lines * line_words);
    u_table.load(table_file, rows * cols * 8);
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        field_start = 1'b0;
  logic        corr_done;
  logic        query_valid;
  logic        query_ready;
  logic [3:0]  query_row;
  logic [3:0]  query_col;
  logic [2:0]  query_index;
  logic        answer_valid;
  logic        answer_scored;
  logic [4:0]  answer_dx;
  logic [1:0]  answer_h;
  logic [3:0]  rows_stored;
  logic [3:0]  rows_finished;
  logic [8:0]  lines_ready;
  logic        prev_y_request;
  logic [8:0]  prev_y_address;
  logic        prev_y_grant;
  logic [63:0] prev_y_data;
  logic        next_y_request;
  logic [8:0]  next_y_address;
  logic        next_y_grant;
  logic [63:0] next_y_data;
  logic        pair_valid;
  logic        pair_ready;
  logic [46:0] pair_data;

  vector_assigner #(
    .LANES (LANES)
  ) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .field_start    (field_start),
    .abort          (1'b0),
    .width          (10'(width)),
    .lines          (9'(lines)),
    .cols           (4'(cols)),
    .rows           (4'(rows)),
    .corr_done      (corr_done),
    .query_valid    (query_valid),
    .query_ready    (query_ready),
    .query_row      (query_row),
    .query_col      (query_col),
    .query_index    (query_index),
    .answer_valid   (answer_valid),
    .answer_scored  (answer_scored),
    .answer_dx      (answer_dx),
    .answer_h       (answer_h),
    .rows_stored    (rows_stored),
    .rows_finished  (rows_finished),
    .lines_ready    (lines_ready),
    .prev_y_request (prev_y_request),
    .prev_y_address (prev_y_address),
    .prev_y_grant   (prev_y_grant),
    .prev_y_data    (prev_y_data),
    .next_y_request (next_y_request),
    .next_y_address (next_y_address),
    .next_y_grant   (next_y_grant),
    .next_y_data    (next_y_data),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .pair_data      (pair_data)
  );

  // ==========================================================================
  // Line store and vector table
  // ==========================================================================

  logic [8:0] lines_done;
  logic [8:0] prev_written;
  logic [8:0] next_written;
  longint     prev_reads;
  longint     next_reads;
  longint     prev_writes;
  longint     next_writes;
  longint     prev_refused;
  longint     next_refused;

  luma_store_model u_prev_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (field_start),
    .lines          (9'(lines)),
    .line_words     (7'(line_words)),
    .lines_done     (lines_done),
    .write_interval (write_interval),
    .write_wait     (write_wait),
    .refuse_percent (refuse_percent),
    .seed           (seed * 3 + 1),
    .request        (prev_y_request),
    .address        (prev_y_address),
    .grant          (prev_y_grant),
    .data           (prev_y_data),
    .lines_written  (prev_written),
    .reads          (prev_reads),
    .writes         (prev_writes),
    .refused        (prev_refused)
  );

  luma_store_model u_next_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (field_start),
    .lines          (9'(lines)),
    .line_words     (7'(line_words)),
    .lines_done     (lines_done),
    .write_interval (write_interval),
    .write_wait     (write_wait),
    .refuse_percent (refuse_percent),
    .seed           (seed * 3 + 2),
    .request        (next_y_request),
    .address        (next_y_address),
    .grant          (next_y_grant),
    .data           (next_y_data),
    .lines_written  (next_written),
    .reads          (next_reads),
    .writes         (next_writes),
    .refused        (next_refused)
  );

  // The line buffer reports the lines that every field holds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_ready <= '0;
    end else if (field_start) begin
      lines_ready <= '0;
    end else begin
      lines_ready <= (prev_written < next_written) ? prev_written : next_written;
    end
  end

  vector_table_model u_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .field_start   (field_start),
    .cols          (4'(cols)),
    .rows          (4'(rows)),
    .store_gap     (store_gap),
    .seed          (seed * 3),
    .query_valid   (query_valid),
    .query_ready   (query_ready),
    .query_row     (query_row),
    .query_col     (query_col),
    .query_index   (query_index),
    .answer_valid  (answer_valid),
    .answer_scored (answer_scored),
    .answer_dx     (answer_dx),
    .answer_h      (answer_h),
    .rows_stored   (rows_stored),
    .rows_finished (rows_finished),
    .corr_done     (corr_done)
  );

  // ==========================================================================
  // Output stalls
  // ==========================================================================

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  logic [31:0] stall_noise;

  assign pair_ready = int'(stall_noise % 100) >= stall_percent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_noise <= 32'hBB67AE85 ^ 32'(seed);
    end else begin
      stall_noise <= xorshift(stall_noise);
    end
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================

  int     received   = 0;
  int     mismatches = 0;
  int     extra      = 0;
  longint first_pop  = -1;
  longint last_pop   = -1;
  longint segment_start [SEGMENTS];
  longint segment_end [SEGMENTS];

  function automatic int signed_h(input logic [1:0] code);
    return (code == 2'b11) ? -1 : (code == 2'b10) ? -2 : int'(code);
  endfunction

  function automatic int signed_dx(input logic [4:0] dx);
    return int'($signed(dx));
  endfunction

  // Indices of the tile's scored candidates with the received vector
  function automatic string candidates_of(input int line, input int x, input logic [4:0] dx, input logic [1:0] h);
    string found;
    int    base;
    found = "";
    base  = ((line >> 5) * cols + (x >> 6)) * 8;
    for (int i = 0; i < 8; i++) begin
      if (table_entries[base + i][7] && table_entries[base + i][4:0] == dx && table_entries[base + i][6:5] == h) begin
        found = {found, (found == "") ? "" : " ", $sformatf("%0d", i)};
      end
    end
    return (found == "") ? "no candidate of the tile" : {"candidate ", found};
  endfunction

  task automatic compare(input int index, input logic [46:0] got);
    logic [63:0] want;
    int          line;
    int          x;
    want = expected[index];
    line = index / half_width;
    x    = 2 * (index % half_width);
    if (got !== want[46:0]) begin
      mismatches++;
      if (mismatches <= shown_limit) begin
        if (got[46:20] !== want[46:20]) begin
          $display("assigner-load: FAIL, line %0d pixel %0d: winner %0d (%0d,%0d) prev %0d next %0d expected, received (%0d,%0d) prev %0d next %0d, %s",
                   line, x, want[63:61], signed_dx(want[46:42]), signed_h(want[41:40]), want[39:30], want[29:20],
                   signed_dx(got[46:42]), signed_h(got[41:40]), got[39:30], got[29:20],
                   candidates_of(line, x, got[46:42], got[41:40]));
        end
        if (got[19:0] !== want[19:0]) begin
          $display("assigner-load: FAIL, line %0d pixel %0d: winner %0d (%0d,%0d) prev %0d next %0d expected, received prev %0d next %0d",
                   line, x + 1, want[60:58], signed_dx(want[57:53]), signed_h(want[52:51]), want[19:10], want[9:0],
                   got[19:10], got[9:0]);
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && pair_valid && pair_ready) begin
      if (received >= pairs) begin
        extra++;
      end else begin
        compare(received, pair_data);
        if ((2 * (received % half_width)) % 64 == 0) begin
          segment_start[(received / half_width) * cols + (2 * (received % half_width)) / 64] <= cycle;
        end
        segment_end[(received / half_width) * cols + (2 * (received % half_width)) / 64] <= cycle;
      end
      if (first_pop < 0) begin
        first_pop <= cycle;
      end
      last_pop <= cycle;
      received <= received + 1;
    end
  end

  // Missing lines whose pairs have all left, which frees their line slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_done <= '0;
    end else if (field_start) begin
      lines_done <= '0;
    end else begin
      lines_done <= 9'(received / half_width);
    end
  end

  // ==========================================================================
  // Rate
  // ==========================================================================

  function automatic string ratio(input longint spent, input longint pixels);
    longint milli;
    milli = (spent * 1000 + pixels / 2) / pixels;
    return $sformatf("%0d.%03d", milli / 1000, milli % 1000);
  endfunction

  task automatic report_rate();
    longint spent;
    longint tile_cycles [16][12];
    longint tile_pixels [16][12];
    longint worst_cycles;
    longint worst_pixels;
    int     worst_row;
    int     worst_col;
    int     segment;
    int     tile_width;
    string  text;
    longint gap_sum [2];
    longint gap_most [2];
    longint gap_count [2];
    int     kind;

    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < cols; c++) begin
        tile_cycles[r][c] = 0;
        tile_pixels[r][c] = 0;
      end
    end
    for (int line = 0; line < lines; line++) begin
      for (int c = 0; c < cols; c++) begin
        segment    = line * cols + c;
        tile_width = (c == cols - 1) ? width - 64 * c : 64;
        spent      = (segment == lines * cols - 1) ? last_pop + 1 - segment_start[segment]
                                                   : segment_start[segment + 1] - segment_start[segment];
        tile_cycles[line >> 5][c] += spent;
        tile_pixels[line >> 5][c] += tile_width;
      end
    end

    worst_cycles = 0;
    worst_pixels = 1;
    worst_row    = 0;
    worst_col    = 0;
    for (int r = 0; r < rows; r++) begin
      text = "";
      for (int c = 0; c < cols; c++) begin
        text = {text, " ", ratio(tile_cycles[r][c], tile_pixels[r][c])};
        if (tile_cycles[r][c] * worst_pixels > worst_cycles * tile_pixels[r][c]) begin
          worst_cycles = tile_cycles[r][c];
          worst_pixels = tile_pixels[r][c];
          worst_row    = r;
          worst_col    = c;
        end
      end
      $display("assigner-load: tile row %0d, cycles a pixel by tile up to the next tile's first pair:%s", r, text);
    end

    // Gap from a tile's last pair to the next tile's first, inside a line
    // and across a line end
    gap_sum   = '{0, 0};
    gap_most  = '{0, 0};
    gap_count = '{0, 0};
    for (int s = 0; s + 1 < lines * cols; s++) begin
      kind  = ((s + 1) % cols == 0) ? 1 : 0;
      spent = segment_start[s + 1] - segment_end[s];
      gap_sum[kind] += spent;
      gap_count[kind]++;
      if (spent > gap_most[kind]) begin
        gap_most[kind] = spent;
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (gap_count[k] > 0) begin
        $display("assigner-load: %s: %0d, cycles from the last pair of a tile to the first of the next: mean %s, most %0d",
                 (k == 0) ? "tile boundaries in a line" : "line ends", gap_count[k],
                 ratio(gap_sum[k], gap_count[k]), gap_most[k]);
      end
    end

    spent = last_pop - first_pop + 1;
    $display("assigner-load: %s at LANES %0d: %0d cycles from the first to the last pair for %0d pixels",
             case_name, LANES, spent, pairs * 2);
    $display("assigner-load: luma reads %0d previous, %0d next, %s and %s a pixel; writes %0d and %0d; refused requests %0d and %0d",
             prev_reads, next_reads, ratio(prev_reads, pairs * 2), ratio(next_reads, pairs * 2),
             prev_writes, next_writes, prev_refused, next_refused);
    $display("FIGURE cycles_per_pixel %s", ratio(spent, pairs * 2));
    $display("FIGURE tile_cycles_per_pixel_max %s tile %0d,%0d", ratio(worst_cycles, worst_pixels),
             worst_row, worst_col);
    $display("FIGURE boundary_gap_max %0d", gap_most[0]);
    $display("FIGURE line_end_gap_max %0d", gap_most[1]);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    field_start <= 1'b1;
    @(posedge clk);
    field_start <= 1'b0;

    while (received < pairs) begin
      @(posedge clk);
      if (cycle - ((last_pop < 0) ? 0 : last_pop) > QUIET) begin
        $display("assigner-load: FAIL, no pair for %0d cycles after %0d of %0d pairs, lines_ready %0d, rows_stored %0d, rows_finished %0d",
                 QUIET, received, pairs, lines_ready, rows_stored, rows_finished);
        $error("assigner stalled");
        $finish;
      end
    end

    // No pair may follow the field's last one
    repeat (200) @(posedge clk);
    if (extra != 0) begin
      $display("assigner-load: FAIL, %0d pairs after the field's %0d", extra, pairs);
    end

    report_rate();
    if (mismatches != 0 || extra != 0) begin
      $display("assigner-load: FAIL, %s at LANES %0d: %0d of %0d pairs differ from the model", case_name, LANES,
               mismatches, pairs);
      $error("assigner differs from the model");
    end else begin
      $display("assigner-load: PASS, %s at LANES %0d: %0d pairs equal to the model", case_name, LANES, pairs);
    end
    $finish;
  end

endmodule
