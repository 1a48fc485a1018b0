// ============================================================================
// luma_store_model.sv
// One field's luma line store behind the assigner
// ============================================================================

`timescale 1ns/1ps

module luma_store_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic [8:0]  lines,
  input  logic [6:0]  line_words,
  input  logic [8:0]  lines_done,
  input  int          write_interval,
  input  int          write_wait,
  input  int          refuse_percent,
  input  int          seed,

  input  logic        request,
  input  logic [8:0]  address,
  output logic        grant,
  output logic [63:0] data,

  output logic [8:0]  lines_written,
  output longint      reads,
  output longint      writes,
  output longint      refused
);

  localparam int IMAGE_WORDS = 512 * 128;

  logic [63:0] image [IMAGE_WORDS];
  logic [63:0] memory [512];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Image words of line L lie at L * line_words onwards
  task automatic load(input string file, input int words);
    $readmemh(file, image, 0, words - 1);
  endtask

  // ==========================================================================
  // Stale contents
  // ==========================================================================

  logic [31:0] noise;

  initial begin
    logic [31:0] fill;
    fill = 32'h2545F491 ^ 32'(seed);
    for (int i = 0; i < 512; i++) begin
      fill = xorshift(fill);
      memory[i][31:0] = fill;
      fill = xorshift(fill);
      memory[i][63:32] = fill;
    end
  end

  // ==========================================================================
  // Line stream writes
  // ==========================================================================

  // Line L goes to block L mod 4, so it may be written once missing line
  // L - 3 is done. A word is ready every write_interval cycles while a line
  // is free, the beat rate of a stream that is never empty. A write that has
  // waited write_wait cycles takes the SRAM from the reads, so 0 refuses the
  // grant whenever a word is ready.
  int          line;
  int          word;
  int          interval;
  int          waited;
  logic        pending;
  logic        line_free;
  logic        force_write;
  logic        refuse;
  logic        read_now;
  logic        write_now;
  logic [63:0] macro_data;

  assign line_free   = line < int'(lines) && (line <= 3 || line <= int'(lines_done) + 2);
  assign force_write = pending && waited >= write_wait;
  assign refuse      = int'(noise % 100) < refuse_percent;
  assign grant       = !force_write && !refuse;
  assign read_now    = request && grant;
  assign write_now   = pending && !read_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line          <= 0;
      word          <= 0;
      interval      <= 0;
      waited        <= 0;
      pending       <= 1'b0;
      lines_written <= '0;
      noise         <= 32'h9E3779B9 ^ 32'(seed);
      reads         <= 0;
      writes        <= 0;
      refused       <= 0;
    end else if (clear) begin
      line          <= 0;
      word          <= 0;
      interval      <= 0;
      waited        <= 0;
      pending       <= 1'b0;
      lines_written <= '0;
      reads         <= 0;
      writes        <= 0;
      refused       <= 0;
      noise         <= xorshift(noise);
    end else begin
      noise <= xorshift(noise);

      if (!pending && line_free) begin
        if (interval >= write_interval - 1) begin
          pending  <= 1'b1;
          interval <= 0;
        end else begin
          interval <= interval + 1;
        end
      end

      if (write_now) begin
        pending <= 1'b0;
        waited  <= 0;
        writes  <= writes + 1;
        if (word == int'(line_words) - 1) begin
          word          <= 0;
          line          <= line + 1;
          lines_written <= lines_written + 9'd1;
        end else begin
          word <= word + 1;
        end
      end else if (pending) begin
        waited <= waited + 1;
      end

      if (read_now) begin
        reads <= reads + 1;
      end
      if (request && !grant) begin
        refused <= refused + 1;
      end
    end
  end

  // ==========================================================================
  // SRAM
  // ==========================================================================

  // The macro holds its output from one read to the next, and the read
  // register loads on every edge, so a word read in cycle c is on data from
  // cycle c + 2 until two cycles after the next read.
  always @(posedge clk) begin
    if (read_now) begin
      macro_data <= memory[address];
    end
    if (rst_n && !clear && write_now) begin
      memory[{line[1:0], 7'(word)}] <= image[line * int'(line_words) + word];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= '0;
    end else begin
      data <= macro_data;
    end
  end

endmodule
