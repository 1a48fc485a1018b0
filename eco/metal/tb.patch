--- a/tb/mcdi_tb.sv
+++ b/tb/mcdi_tb.sv
@@ -308,11 +308,12 @@
   // Cases
   // ==========================================================================
 
-  localparam int CASES = 10;
+  localparam int CASES = 11;
 
   string       case_names[CASES] = '{"workload", "small_top", "small_bottom",
                                      "motion_even", "motion_odd", "tall",
-                                     "edges", "contrast", "strip", "strip_tall"};
+                                     "edges", "contrast", "strip", "strip_tall",
+                                     "lines_288"};
   case_t       case_table[CASES];
   logic [31:0] peak_table[CASES][0:511];
   logic [31:0] crc_table[CASES][0:287];
@@ -629,6 +630,20 @@
       @(posedge clk);
   endtask
 
+  // Output beats, and the tile port's ready after a held start
+  longint out_beats_seen   = 0;
+  bit     tile_ready_watch = 0;
+  longint tile_ready_edge  = -1;
+
+  always @(posedge clk) begin
+    if (out_valid === 1'b1 && out_ready === 1'b1)
+      out_beats_seen++;
+    if (tile_ready_watch && tile_ready === 1'b1) begin
+      tile_ready_edge = core_edge;
+      tile_ready_watch = 0;
+    end
+  end
+
   // A hung block is caught long before the run's watchdog: 100,000 cycles
   // without a stream transfer fail the run. Ring messages count only while
   // no output field is awaited, because the peak reads go on regardless.
@@ -1173,6 +1188,8 @@
     logic [15:0] code;
     logic [15:0] value[3];
     logic [15:0] position[3];
+    logic [15:0] position_again;
+    logic [15:0] value_again;
     bit          found;
     int          tiles;
     longint      seen_edge;
@@ -1214,7 +1231,12 @@
         for (int j = 1; j < 3; j++)
           reg_read(REG_PEAK0_POS + 8'(j), position[j]);
         reg_read(REG_PEAK_TILE, tile_after);
-        if (tile_after !== tile_before) begin
+
+        // Tile 0 has the code of the reset value and of a field of one
+        // tile, so an update inside the reads shows only in the peaks
+        reg_read(REG_PEAK0_POS, position_again);
+        reg_read(REG_PEAK0_VALUE, value_again);
+        if (tile_after !== tile_before || position_again !== position[0] || value_again !== value[0]) begin
           peak_torn_reads++;
           $display("%s torn read of tile %0d peaks (PEAK_TILE %04h then %04h), retrying", now_text(),
                    k, tile_before, tile_after);
@@ -1291,10 +1313,13 @@
       peak_fields.push_back(ci);
   endtask
 
+  logic [31:0] last_field_cycles = '0;
+
   // FIELD_COUNT and FIELD_CYCLES of the field just completed. The field
   // starts in the cycle after its last first beat reaches the framing logic,
-  // or after the field before has sent its last beat, and FIELD_CYCLES counts
-  // from the launch to the field's last output beat.
+  // or after the field before has sent its last beat. The first field after
+  // a core reset starts when ENABLE is written. FIELD_CYCLES counts from the
+  // launch to the field's last output beat.
   task automatic check_field_registers(int count, int index);
     logic [15:0] low;
     logic [15:0] high;
@@ -1308,7 +1333,10 @@
     start = last_first_reach(index) + 1;
     if (index > 0 && out_last_edges.size() >= index && out_last_edges[index - 1] + 1 > start)
       start = out_last_edges[index - 1] + 1;
+    if (index == 0 && enable_start >= 0)
+      start = enable_start;
     bench_cycles = out_last_edges[index] - (start + LAUNCH_AFTER_START) + 1;
+    last_field_cycles = cycles;
     $display("field %0d: FIELD_CYCLES %0d, bench count from the launch %0d", index, cycles, bench_cycles);
     if (bench_cycles != longint'(cycles))
       fail($sformatf("FIELD_CYCLES %0d against %0d counted by the bench from the launch", cycles,
@@ -1370,6 +1398,7 @@
           @(posedge clk);
         flush_sources();
         out_flush();
+        enable_start = -1;
         out_first_edges.delete();
         out_last_edges.delete();
         u_tile_source.first_edges.delete();
@@ -1456,7 +1485,7 @@
     if (value !== 16'h0000)
       fail($sformatf("SCRATCH reads %04h after the core reset", value));
     checks = '{'{CHECK_READ, REG_ID,              16'h0000, ID_VALUE},
-               '{CHECK_READ, REG_CONTROL,         16'h0000, 16'h0001},
+               '{CHECK_READ, REG_CONTROL,         16'h0000, CONTROL_RESET},
                '{CHECK_READ, REG_WIDTH,           16'h0000, 16'd720},
                '{CHECK_READ, REG_LINES,           16'h0000, 16'd240},
                '{CHECK_READ, REG_STATUS,          16'h0000, 16'h0000},
@@ -1464,10 +1493,128 @@
                '{CHECK_READ, REG_FIELD_CYCLES_LO, 16'h0000, 16'h0000},
                '{CHECK_READ, REG_FIELD_CYCLES_HI, 16'h0000, 16'h0000},
                '{CHECK_READ, REG_PEAK_TILE,       16'h0000, 16'h0000},
-               '{CHECK_READ, REG_PEAK0_POS,       16'h0000, 16'h0000}};
+               '{CHECK_READ, REG_PEAK0_POS,       16'h0000, 16'h0000},
+               '{CHECK_READ, REG_REVISION,        16'h0000, REVISION_VALUE}};
+    run_register_checks(checks);
+  endtask
+
+  // ==========================================================================
+  // Start-up after a core reset
+  // ==========================================================================
+
+  // Cycles that the streams wait with ENABLE at 0 after the last beat that
+  // their ports take, far past the field start two edges after it
+  localparam int HOLD_CYCLES = 300;
+
+  // Field start of the first field after a core reset, from its tile port
+  longint enable_start = -1;
+
+  task automatic check_control_reset();
+    logic [15:0] value;
+    reg_read_after_reset(REG_CONTROL, value);
+    if (value !== CONTROL_RESET)
+      fail($sformatf("CONTROL reads %04h after the core reset, %04h expected", value, CONTROL_RESET));
+  endtask
+
+  task automatic start_up(logic [15:0] width, logic [15:0] lines);
+    reg_write(REG_WIDTH, width);
+    reg_write(REG_LINES, lines);
+    reg_write(REG_CONTROL, 16'h0001);
+  endtask
+
+  task automatic restart_after_core_reset(logic [15:0] width, logic [15:0] lines);
+    wait_running();
+    check_control_reset();
+    reg_expect(REG_WIDTH, 16'd720);
+    reg_expect(REG_LINES, 16'd240);
+    start_up(width, lines);
+  endtask
+
+  // A ring reset alone keeps ENABLE and the geometry
+  task automatic check_ring_reset_kept(logic [15:0] width, logic [15:0] lines);
+    register_check_t checks[$];
+    checks = '{'{CHECK_READ, REG_CONTROL,  16'h0000, 16'h0001},
+               '{CHECK_READ, REG_WIDTH,    16'h0000, width},
+               '{CHECK_READ, REG_LINES,    16'h0000, lines},
+               '{CHECK_READ, REG_REVISION, 16'h0000, REVISION_VALUE}};
     run_register_checks(checks);
   endtask
 
+  // Each port holds its first beat with one more behind it, so the port is
+  // full and its ready low; no output beat and no STATUS bit
+  task automatic check_held(longint base[4], longint out_before);
+    logic ready_now[4];
+    ready_now = '{tile_ready, line_prev_ready, line_cur_ready, line_next_ready};
+    for (int s = 0; s < 4; s++) begin
+      if (source_field_beats(s) != base[s] + 2)
+        fail($sformatf("stream %0d took %0d beats with ENABLE at 0, 2 expected", s,
+                       source_field_beats(s) - base[s]));
+      else if (ready_now[s] !== 1'b0)
+        fail($sformatf("stream %0d has ready %b with ENABLE at 0 and its port full", s, ready_now[s]));
+    end
+    if (out_beats_seen != out_before)
+      fail($sformatf("%0d output beats with ENABLE at 0", out_beats_seen - out_before));
+    reg_expect(REG_STATUS, 16'h0000);
+  endtask
+
+  // Start-up with the fields already queued on every stream, just before
+  // the call. The first beats wait well past their field start, then the
+  // case's geometry and ENABLE are written. With ALIGNED set the field must
+  // start within the CONTROL write, which the tile port shows by its ready
+  // rising four cycles after the start.
+  task automatic start_held(int ci, bit aligned);
+    longint base[4];
+    longint out_before;
+    longint limit;
+    longint last_edge;
+    longint issue_edge;
+    longint answer_edge;
+    longint start;
+
+    for (int s = 0; s < 4; s++)
+      base[s] = source_field_beats(s);
+    out_before = out_beats_seen;
+    check_control_reset();
+
+    limit = core_edge + 20000;
+    for (int s = 0; s < 4; s++)
+      while (source_field_beats(s) < base[s] + 2 && core_edge < limit)
+        @(posedge clk);
+    last_edge = 0;
+    for (int s = 0; s < 4; s++)
+      if (source_last_edge(s) > last_edge)
+        last_edge = source_last_edge(s);
+    while (core_edge < last_edge + HOLD_CYCLES)
+      @(posedge clk);
+    check_held(base, out_before);
+
+    program_geometry(ci);
+    check_held(base, out_before);
+
+    tile_ready_edge = -1;
+    tile_ready_watch = aligned;
+    issue_edge = core_edge;
+    reg_write(REG_CONTROL, 16'h0001);
+    answer_edge = core_edge;
+    if (!aligned)
+      return;
+    limit = core_edge + 100;
+    while (tile_ready_edge < 0 && core_edge < limit)
+      @(posedge clk);
+    tile_ready_watch = 0;
+    if (tile_ready_edge < 0) begin
+      fail("no field started after ENABLE was written");
+      return;
+    end
+    start = tile_ready_edge - THIRD_AFTER_START;
+    if (start <= issue_edge || start > answer_edge)
+      fail($sformatf("field start on edge %0d, outside the CONTROL write from edge %0d to %0d", start,
+                     issue_edge, answer_edge));
+    enable_start = start;
+    $display("%s start-up: first beats held %0d cycles with ENABLE at 0, field start %0d cycles after the CONTROL write was issued",
+             now_text(), start - last_edge, start - issue_edge);
+  endtask
+
   // ==========================================================================
   // Runs
   // ==========================================================================
@@ -1484,8 +1631,8 @@
     power_on();
     step = "workload field";
     check_identity(lanes);
-    program_geometry(ci);
     queue_field(ci, case_table[ci].field, 1'b1, 1'b0);
+    start_held(ci, 1'b1);
     wait_output_fields(1);
     wait_peaks_done();
 
@@ -1500,7 +1647,9 @@
                k / case_cols(case_table[ci]), k % case_cols(case_table[ci]), cycles,
                peak_edge[k] - u_tile_source.tile_edge[k]);
     end
-    field_cycles = out_last_edges[0] - u_tile_source.first_edges[0] + 1;
+    // The first beats wait for ENABLE, so the count starts two edges before
+    // the field start, where the last of them transfers when nothing holds it
+    field_cycles = out_last_edges[0] - (enable_start - START_AFTER_LAST_FIRST) + 1;
     $display("longest tile %0d cycles at LANES %0d, measured by polling every %0.0f ns", longest, lanes,
              peak_poll_ns);
     $display("FIGURE field_cycles %0d", field_cycles);
@@ -1529,8 +1678,8 @@
     power_on();
     step = "small_top with stalls";
     check_identity(lanes);
-    program_geometry(ci);
     queue_field(ci, case_table[ci].field, 1'b1, 1'b0);
+    start_held(ci, 1'b1);
     wait_output_fields(1);
     wait_peaks_done();
     check_field_registers(1, 0);
@@ -1787,9 +1936,9 @@
     bottom = case_index("small_bottom");
     power_on();
     step = "top field then bottom field";
-    program_geometry(top);
     queue_field(top, 0, 1'b1, 1'b0);
     queue_field(bottom, 1, 1'b1, 1'b0);
+    start_held(top, 1'b1);
     wait_output_fields(1);
     check_field_registers(1, 0);
     wait_output_fields(2);
@@ -1797,6 +1946,7 @@
     check_field_registers(2, 1);
     reg_expect(REG_STATUS, 16'h0000);
     run_geometry_writes(2);
+    check_register_values();
   endtask
 
   task automatic run_motion();
@@ -1811,9 +1961,9 @@
     power_on();
     step = "even then odd vertical motion";
     check_identity(lanes);
-    program_geometry(even);
     queue_field(even, 2, 1'b1, 1'b0);
     queue_field(odd, 3, 1'b1, 1'b0);
+    start_held(even, 1'b1);
     for (int f = 0; f < 2; f++) begin
       wait_output_fields(f + 1);
       check_field_registers(f + 1, f);
@@ -1839,9 +1989,9 @@
     ci = case_index("small_top");
     power_on();
     step = "small_top up to output line 10";
-    program_geometry(ci);
     reg_write(REG_SCRATCH, 16'h5A5A);
     queue_field(ci, 0, 1'b1, 1'b1);
+    start_held(ci, 1'b1);
     while (!(out_in_field && out_line >= 10))
       @(posedge clk);
     wait_peaks_done();
@@ -1870,8 +2020,8 @@
     check_reset_values();
 
     step = "small_top after the core reset";
-    program_geometry(ci);
     queue_field(ci, 1, 1'b1, 1'b0);
+    start_held(ci, 1'b1);
     wait_output_fields(1);
     wait_peaks_done();
     check_field_registers(1, 0);
@@ -1889,9 +2039,9 @@
     ring_message_t message;
     ci = case_index("small_top");
     power_on();
-    program_geometry(ci);
     reg_write(REG_SCRATCH, 16'h3C96);
     queue_field(ci, 0, 1'b1, 1'b0);
+    start_held(ci, 1'b1);
     step = "small_top up to the peaks of tile 0";
     while (peak_tiles_checked < 1)
       @(posedge clk);
@@ -1904,6 +2054,7 @@
     repeat (seed % 3) @(posedge ring_clk);
     reset_with_first_access(1'b0, 1'b1);
     reg_expect(REG_SCRATCH, 16'h3C96);
+    check_ring_reset_kept(case_table[ci].width[15:0], case_table[ci].lines[15:0]);
 
     step = "ring reset while a write waits for its response";
     ring_message(ring_header(1'b0, 1'b1, 1'b0, 0, REG_SCRATCH), 16'hC369, 0.0, sent, header_time,
@@ -1921,6 +2072,7 @@
     reg_read(REG_SCRATCH, value);
     if (value !== 16'h3C96 && value !== 16'hC369)
       fail($sformatf("SCRATCH reads %04h after the ring reset, 3C96 or C369 expected", value));
+    check_ring_reset_kept(case_table[ci].width[15:0], case_table[ci].lines[15:0]);
     if (got)
       $display("%s write cut by the ring reset was answered, SCRATCH %04h", now_text(), value);
     else
@@ -1967,8 +2119,8 @@
     check_reset_values();
 
     step = "small_top after both resets";
-    program_geometry(ci);
     queue_field(ci, 2, 1'b1, 1'b0);
+    start_held(ci, 1'b1);
     wait_output_fields(1);
     wait_peaks_done();
     check_field_registers(1, 0);
@@ -2050,9 +2202,144 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Every register at a value of its own
+  // --------------------------------------------------------------------------
+
+  // After the parity run's last field (small_top) and a missing first beat
+  // on the tile and next-field streams, every mapped register reads a value
+  // that no other one holds:
+  //   ID, REVISION          constants
+  //   CONFIG                LANES, 2 to 8
+  //   CONTROL               1
+  //   WIDTH, LINES, SCRATCH written below, apart from every other value
+  //   STATUS                0x0082, MISSING_TILE and MISSING_NEXT
+  //   FIELD_COUNT           15, above every LANES value
+  //   FIELD_CYCLES_LO       the bench's own count of the field
+  //   FIELD_CYCLES_HI       0, the only register at 0 (the field is short)
+  //   PEAK_TILE             0x0101, tile 1 (tile 0 would read 0)
+  //   PEAK values and POS   the model's three valid peaks of tile 1
+  // A read or write decode that aliases one register onto another therefore
+  // changes a value read back. The bench checks the values apart at run time.
+  localparam logic [15:0] PROBE_VALUE = 16'h00C8;
+
+  logic [15:0] register_value[0:17];
+
+  task automatic check_register_set(string after);
+    for (int a = 0; a < 18; a++) begin
+      step = $sformatf("register %02h after %s", a, after);
+      reg_expect(8'(a), register_value[a]);
+    end
+    step = $sformatf("register %02h after %s", REG_UNMAPPED, after);
+    register_check('{kind: CHECK_READ_ERROR, address: REG_UNMAPPED, value: 16'h0000, expected: 16'h0000});
+    for (int a = 0; a < 18; a++)
+      for (int b = a + 1; b < 18; b++)
+        if (register_value[a] == register_value[b])
+          fail($sformatf("registers %02h and %02h both hold %04h, so an alias between them passes", a, b,
+                         register_value[a]));
+  endtask
+
+  task automatic set_register(logic [7:0] address, logic [15:0] value, logic [15:0] expected);
+    step = $sformatf("write of %04h to %02h", value, address);
+    reg_write_expect(address, value, expected);
+    register_value[address] = expected;
+    check_register_set($sformatf("a write of %04h to %02h", value, address));
+  endtask
+
+  // Refused with ERR and the register's value, or 0 where it is unmapped
+  task automatic refuse_register(logic [7:0] address, logic [15:0] value);
+    logic [15:0] expected;
+    expected = (address < 8'h12) ? register_value[address] : 16'h0000;
+    step = $sformatf("refused write of %04h to %02h", value, address);
+    register_check('{kind: CHECK_REFUSE, address: address, value: value, expected: expected});
+    check_register_set($sformatf("a refused write of %04h to %02h", value, address));
+  endtask
+
+  task automatic check_register_values();
+    int          ci;
+    int          lanes;
+    int          number;
+    logic [31:0] word;
+    logic [15:0] status;
+    logic [7:0]  refused[$];
+    string       text;
+
+    step = "small_top for the register values";
+    ci = case_index("small_top");
+    number = out_fields_done;
+    program_geometry(ci);
+    queue_field(ci, 2, 1'b1, 1'b0);
+    wait_output_fields(number + 1);
+    wait_peaks_done();
+    check_field_registers(number + 1, number);
+
+    step = "missing first beats for STATUS";
+    queue_stream(0, junk_job(1, 1'b0));
+    queue_stream(3, junk_job(1, 1'b0));
+    status = 16'h0000;
+    for (int attempt = 0; attempt < 20 && status != 16'h0082; attempt++) begin
+      #200.0;
+      reg_read(REG_STATUS, status);
+    end
+    if (status != 16'h0082)
+      fail($sformatf("STATUS reads %04h after missing first beats on the tile and next-field streams, 0082 expected",
+                     status));
+
+    check_identity(lanes);
+    register_value[REG_ID]              = ID_VALUE;
+    register_value[REG_CONFIG]          = 16'(lanes);
+    register_value[REG_CONTROL]         = 16'h0001;
+    register_value[REG_STATUS]          = 16'h0082;
+    register_value[REG_FIELD_COUNT]     = 16'(number + 1);
+    register_value[REG_FIELD_CYCLES_LO] = last_field_cycles[15:0];
+    register_value[REG_FIELD_CYCLES_HI] = last_field_cycles[31:16];
+    register_value[REG_PEAK_TILE]       = tile_code(case_table[ci], 1);
+    for (int j = 0; j < 3; j++) begin
+      word = peak_table[ci][3 + j];
+      register_value[REG_PEAK0_VALUE + 8'(j)] = word[15:0];
+      register_value[REG_PEAK0_POS + 8'(j)]   = {5'd0, word[26:16]};
+    end
+    register_value[REG_SCRATCH]         = 16'hC35A;
+    register_value[REG_REVISION]        = REVISION_VALUE;
+    register_value[REG_WIDTH]           = 16'd710;
+    register_value[REG_LINES]           = 16'd263;
+    reg_write(REG_WIDTH, register_value[REG_WIDTH]);
+    reg_write(REG_LINES, register_value[REG_LINES]);
+    reg_write(REG_SCRATCH, register_value[REG_SCRATCH]);
+    check_register_set("the writes of WIDTH, LINES and SCRATCH");
+    text = "";
+    for (int a = 0; a < 18; a++)
+      text = {text, $sformatf(" %02h:%04h", a, register_value[a])};
+    $display("%s register values:%s", now_text(), text);
+
+    // A refused write of the probe would be taken by CONTROL, WIDTH, LINES,
+    // SCRATCH and STATUS alike, so it shows wherever an alias lands
+    refused = '{REG_ID, REG_CONFIG, REG_FIELD_COUNT, REG_FIELD_CYCLES_LO, REG_FIELD_CYCLES_HI,
+                REG_PEAK_TILE, REG_PEAK0_VALUE, 8'h0B, 8'h0C, REG_PEAK0_POS, 8'h0E, 8'h0F,
+                REG_REVISION, REG_UNMAPPED, 8'h13, 8'h30, 8'h91, 8'hFF};
+    foreach (refused[i])
+      refuse_register(refused[i], PROBE_VALUE);
+    refuse_register(REG_WIDTH, PROBE_VALUE + 16'd1);
+    refuse_register(REG_LINES, 16'd289);
+
+    set_register(REG_SCRATCH, 16'h3CA5, 16'h3CA5);
+    set_register(REG_WIDTH, 16'd310, 16'd310);
+    set_register(REG_LINES, 16'd241, 16'd241);
+    set_register(REG_STATUS, 16'h0002, 16'h0080);
+
+    // CONTROL ignores bit 7, which would clear STATUS or change any other
+    // writable register that the write landed in
+    set_register(REG_CONTROL, 16'h0081, 16'h0001);
+    step = "end of the register values";
+  endtask
+
+  // --------------------------------------------------------------------------
   // Resets in each cycle of a register transfer
   // --------------------------------------------------------------------------
 
+  // Geometry written at every start-up of the sweep, other than the reset one
+  localparam logic [15:0] SWEEP_WIDTH = 16'd352;
+  localparam logic [15:0] SWEEP_LINES = 16'd144;
+
   int sweep_trials = 0;
   int sweep_lost   = 0;
   int sweep_errors = 0;
@@ -2129,6 +2416,10 @@
     check_no_ring_message();
     reg_read_after_reset(REG_SCRATCH, final_value);
     sweep_trials++;
+    if (with_reset && core)
+      restart_after_core_reset(SWEEP_WIDTH, SWEEP_LINES);
+    else if (with_reset)
+      check_ring_reset_kept(SWEEP_WIDTH, SWEEP_LINES);
 
     // Outcome
     if (!sent && !(ring && with_reset))
@@ -2180,7 +2471,10 @@
     string mode_name[3] = '{"core", "ring", "both"};
     string op_name[2] = '{"read", "write"};
     power_on();
+    check_control_reset();
+    start_up(16'd720, 16'd240);
     check_register_map();
+    start_up(SWEEP_WIDTH, SWEEP_LINES);
 
     step_ns = period_ns * 0.9;
     for (int mode = 0; mode < 3; mode++) begin
@@ -2255,13 +2549,14 @@
     tall = case_index("tall");
     power_on();
     check_ring_framing();
-    program_geometry(top);
 
-    // Tile stream one field behind: it drops its held beat and realigns
+    // Tile stream one field behind, held with the others while ENABLE is
+    // 0: it drops its held beat and realigns once ENABLE is written
     step = "tile stream one field behind";
     queue_stream(0, field_job(top, 3, 0, 6, 1'b1));
     queue_field(top, 0, 1'b0, 1'b0);
     base = u_tile_source.field_beats;
+    start_held(top, 1'b0);
     while (u_tile_source.field_beats < base + 6 + 64)
       @(posedge clk);
     reg_write(REG_LINES, 16'd64);
@@ -2573,7 +2868,6 @@
     contrast = case_index("contrast");
     power_on();
     step = "edges with bursts on the previous-field stream";
-    program_geometry(edges);
 
     // Bursts of about 30 beats between gaps of up to 500 cycles, 8.5 cycles a
     // beat on average, keep the previous-field stream behind interpolation
@@ -2581,6 +2875,7 @@
     set_stream_gaps(1, 3, 500);
     queue_field(edges, case_table[edges].field, 1'b1, 1'b0);
     queue_field(contrast, case_table[contrast].field, 1'b1, 1'b0);
+    start_held(edges, 1'b1);
     wait_output_fields(1);
     check_field_registers(1, 0);
     step = "contrast";
@@ -2594,11 +2889,16 @@
   // Through-bus under resets
   // --------------------------------------------------------------------------
 
+  localparam logic [15:0] XBUS_WIDTH = 16'd480;
+  localparam logic [15:0] XBUS_LINES = 16'd200;
+
   task automatic run_xbus();
     int unsigned random_state;
     random_state = seed * 32'h7F4A_7C15 + 3;
     xbus_valid_percent = 70;
     power_on();
+    check_control_reset();
+    start_up(XBUS_WIDTH, XBUS_LINES);
     for (int round = 0; round < 6; round++) begin
       step = $sformatf("through-bus round %0d", round);
       random_state = next_random(random_state);
@@ -2606,21 +2906,52 @@
       random_state = next_random(random_state);
       #(random_state % 9);
       pulse_reset(1'b1, 1'b0, 160.0);
+      restart_after_core_reset(XBUS_WIDTH, XBUS_LINES);
       random_state = next_random(random_state);
       repeat (random_state % 40) @(posedge clk);
       pulse_reset(1'b0, 1'b1, 160.0);
+      wait_running();
+      check_ring_reset_kept(XBUS_WIDTH, XBUS_LINES);
       random_state = next_random(random_state);
       repeat (random_state % 40) @(posedge clk);
       pulse_reset(1'b1, 1'b1, 160.0);
+      restart_after_core_reset(XBUS_WIDTH, XBUS_LINES);
     end
     pulse_reset(1'b1, 1'b0, 1000.0);
     wait_running();
     reg_expect(REG_ID, ID_VALUE);
+    reg_expect(REG_WIDTH, 16'd720);
+    reg_expect(REG_LINES, 16'd240);
+    field_at_625_lines();
     repeat (50) @(posedge clk);
     if (xbus_checked < 1000)
       fail($sformatf("only %0d through-bus beats checked", xbus_checked));
   endtask
 
+  // --------------------------------------------------------------------------
+  // Geometry written before ENABLE
+  // --------------------------------------------------------------------------
+
+  // A 625-line field of 96 pixels a line after a core reset: both registers
+  // move from their reset values while the first beats wait, and the field
+  // is checked against the model at that geometry
+  task automatic field_at_625_lines();
+    int ci;
+    int lanes;
+    ci = case_index("lines_288");
+    step = "lines_288 held for the start-up writes";
+    check_identity(lanes);
+    queue_field(ci, case_table[ci].field, 1'b1, 1'b0);
+    start_held(ci, 1'b1);
+    step = "lines_288";
+    reg_expect(REG_WIDTH, case_table[ci].width[15:0]);
+    reg_expect(REG_LINES, case_table[ci].lines[15:0]);
+    wait_output_fields(1);
+    wait_peaks_done();
+    check_field_registers(1, 0);
+    reg_expect(REG_STATUS, 16'h0000);
+  endtask
+
   // ==========================================================================
   // Main sequence
   // ==========================================================================
@@ -2668,7 +2999,7 @@
       "parity":     watchdog_ns = 6.0e6;
       "framing":    watchdog_ns = 8.0e6;
       "content":    watchdog_ns = 4.0e6;
-      "xbus":       watchdog_ns = 2.0e5;
+      "xbus":       watchdog_ns = 4.0e6;
       default:      watchdog_ns = 1.5e6;
     endcase
     watchdog_ns = watchdog_ns * period_ns / 8.695;
--- a/tb/mcdi_tb_pkg.sv
+++ b/tb/mcdi_tb_pkg.sv
@@ -24,9 +24,11 @@
   localparam logic [7:0] REG_PEAK0_POS       = 8'h0D;
   localparam logic [7:0] REG_SCRATCH         = 8'h10;
   localparam logic [7:0] REG_REVISION        = 8'h11;
+  localparam logic [7:0] REG_UNMAPPED        = 8'h12;
 
   localparam logic [15:0] ID_VALUE = 16'h4D43;
-  localparam logic [15:0] REVISION_VALUE = 16'h0120;
+  localparam logic [15:0] REVISION_VALUE = 16'h0121;
+  localparam logic [15:0] CONTROL_RESET  = 16'h0000;
 
   // STATUS bits
   localparam int STATUS_EARLY_TILE   = 0;
