// ============================================================================
// vector_table_model.sv
// Candidate answers and row accounting of a chosen table
// ============================================================================

`timescale 1ns/1ps

module vector_table_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        field_start,
  input  logic [3:0]  cols,
  input  logic [3:0]  rows,
  input  int          store_gap,
  input  int          seed,

  input  logic        query_valid,
  output logic        query_ready,
  input  logic [3:0]  query_row,
  input  logic [3:0]  query_col,
  input  logic [2:0]  query_index,
  output logic        answer_valid,
  output logic        answer_scored,
  output logic [4:0]  answer_dx,
  output logic [1:0]  answer_h,

  output logic [3:0]  rows_stored,
  input  logic [3:0]  rows_finished,
  output logic        corr_done
);

  // Entry of candidate i of tile (r, c) at (r * cols + c) * 8 + i:
  // [7] scored, [6:5] h, [4:0] dx
  logic [7:0] entries [16 * 16 * 8];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic load(input string file, input int count);
    for (int i = 0; i < $size(entries); i++) begin
      entries[i] = '0;
    end
    $readmemh(file, entries, 0, count - 1);
  endtask

  // ==========================================================================
  // Row storage
  // ==========================================================================

  // Row k is stored over row k - 4 (best peaks) and row k - 3 (the others),
  // so it waits until row k - 3 is finished. Each store follows the one
  // before after 0 to store_gap cycles.
  logic [31:0] noise;
  int          gap;
  logic        store;

  assign store = rows_stored < rows && (rows_stored < 4'd3 || {1'b0, rows_finished} + 5'd2 >= {1'b0, rows_stored})
                 && gap == 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_stored <= '0;
      corr_done   <= 1'b0;
      gap         <= 0;
      noise       <= 32'h6A09E667 ^ 32'(seed);
    end else if (field_start) begin
      rows_stored <= '0;
      corr_done   <= 1'b0;
      gap         <= (store_gap > 0) ? int'(noise % (store_gap + 1)) : 0;
      noise       <= xorshift(noise);
    end else begin
      noise <= xorshift(noise);
      if (store) begin
        rows_stored <= rows_stored + 4'd1;
        gap         <= (store_gap > 0) ? int'(noise % (store_gap + 1)) : 0;
      end else if (gap > 0) begin
        gap <= gap - 1;
      end
      corr_done <= rows_stored == rows;
    end
  end

  // ==========================================================================
  // Lookup
  // ==========================================================================

  // An answer that the storage no longer or not yet holds is a scored
  // vector (-16, -1) that no case uses, so that a read of it shows up as a
  // wrong winner.
  localparam logic [7:0] STALE = {1'b1, 2'b11, 5'b10000};

  function automatic logic held(input int source, input int depth);
    return source < int'(rows_stored) && int'(rows_stored) <= source + depth;
  endfunction

  logic [7:0] look;
  int         source;
  int         depth;

  always_comb begin
    source = int'(query_row);
    depth  = 4;
    case (query_index)
      3'd1, 3'd2: depth  = 3;
      3'd5:       source = int'(query_row) - 1;
      3'd6:       source = int'(query_row) + 1;
      default: begin
      end
    endcase
    look = entries[(int'(query_row) * int'(cols) + int'(query_col)) * 8 + int'(query_index)];
    if (query_index != 3'd7 && source >= 0 && source < int'(rows) && !held(source, depth)) begin
      look = STALE;
    end
  end

  // Queries are taken when the table is ready, which it is in three
  // cycles of four at random, and answered two cycles later in order, as a
  // table behind a shared SRAM port answers.
  logic [7:0] flight_entry [2];
  logic [1:0] flight_valid;

  assign query_ready = noise[1:0] != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else if (field_start) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[0], query_valid && query_ready};
    end
  end

  always_ff @(posedge clk) begin
    flight_entry[0] <= look;
    flight_entry[1] <= flight_entry[0];
  end

  assign answer_valid  = flight_valid[1];
  assign answer_scored = flight_entry[1][7];
  assign answer_h      = flight_entry[1][6:5];
  assign answer_dx     = flight_entry[1][4:0];

endmodule
