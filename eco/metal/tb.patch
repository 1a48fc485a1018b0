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
@@ -1273,6 +1295,12 @@
 
   task automatic peaks_after_core_reset();
     peak_fields.delete();
+    peaks_at_reset_values();
+  endtask
+
+  // A core reset while the monitor waits for a field's first tile; the
+  // field is sent again, so the monitor keeps waiting for it
+  task automatic peaks_at_reset_values();
     peak_stale_tile = 16'h0000;
     peak_stale_position = 16'h0000;
     peak_stale_value = 16'h0000;
@@ -1291,10 +1319,13 @@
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
@@ -1308,7 +1339,10 @@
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
@@ -1331,6 +1365,20 @@
   real reset_fall_ns = 0.0;
   real reset_rise_ns = 0.0;
 
+  // Pin edges, against which the start-up sequence judges its restarts
+  int  core_reset_falls   = 0;
+  int  ring_reset_falls   = 0;
+  real core_reset_rise_ns = -1.0e9;
+
+  always @(negedge rst_n)
+    core_reset_falls++;
+
+  always @(posedge rst_n)
+    core_reset_rise_ns = $realtime;
+
+  always @(negedge ring_rst_n)
+    ring_reset_falls++;
+
   task automatic pulse_reset(bit core, bit ring, real length_ns);
     safe_moment();
     if (core)
@@ -1347,6 +1395,32 @@
     reset_rise_ns = $realtime;
   endtask
 
+  // First beats of the streams, kept field by field
+  task automatic forget_first_beats();
+    u_tile_source.first_edges.delete();
+    u_prev_source.first_edges.delete();
+    u_cur_source.first_edges.delete();
+    u_next_source.first_edges.delete();
+    u_tile_source.first_reach.delete();
+    u_prev_source.first_reach.delete();
+    u_cur_source.first_reach.delete();
+    u_next_source.first_reach.delete();
+    u_tile_source.reach_pending = 0;
+    u_prev_source.reach_pending = 0;
+    u_cur_source.reach_pending = 0;
+    u_next_source.reach_pending = 0;
+  endtask
+
+  // A core reset discards every field, so the streams start again
+  task automatic forget_fields();
+    flush_sources();
+    out_flush();
+    enable_start = -1;
+    out_first_edges.delete();
+    out_last_edges.delete();
+    forget_first_beats();
+  endtask
+
   // Minimum-length pulse with a beat waiting on every port of the reset
   // domains as the reset releases; each must be taken in the first cycle
   // that a registered ready allows.
@@ -1368,22 +1442,7 @@
       if (core) begin
         while (core_sync1)
           @(posedge clk);
-        flush_sources();
-        out_flush();
-        out_first_edges.delete();
-        out_last_edges.delete();
-        u_tile_source.first_edges.delete();
-        u_prev_source.first_edges.delete();
-        u_cur_source.first_edges.delete();
-        u_next_source.first_edges.delete();
-        u_tile_source.first_reach.delete();
-        u_prev_source.first_reach.delete();
-        u_cur_source.first_reach.delete();
-        u_next_source.first_reach.delete();
-        u_tile_source.reach_pending = 0;
-        u_prev_source.reach_pending = 0;
-        u_cur_source.reach_pending = 0;
-        u_next_source.reach_pending = 0;
+        forget_fields();
         peaks_after_core_reset();
         @(posedge clk);
         @(posedge clk);
@@ -1456,7 +1515,7 @@
     if (value !== 16'h0000)
       fail($sformatf("SCRATCH reads %04h after the core reset", value));
     checks = '{'{CHECK_READ, REG_ID,              16'h0000, ID_VALUE},
-               '{CHECK_READ, REG_CONTROL,         16'h0000, 16'h0001},
+               '{CHECK_READ, REG_CONTROL,         16'h0000, CONTROL_RESET},
                '{CHECK_READ, REG_WIDTH,           16'h0000, 16'd720},
                '{CHECK_READ, REG_LINES,           16'h0000, 16'd240},
                '{CHECK_READ, REG_STATUS,          16'h0000, 16'h0000},
@@ -1464,11 +1523,356 @@
                '{CHECK_READ, REG_FIELD_CYCLES_LO, 16'h0000, 16'h0000},
                '{CHECK_READ, REG_FIELD_CYCLES_HI, 16'h0000, 16'h0000},
                '{CHECK_READ, REG_PEAK_TILE,       16'h0000, 16'h0000},
-               '{CHECK_READ, REG_PEAK0_POS,       16'h0000, 16'h0000}};
+               '{CHECK_READ, REG_PEAK0_POS,       16'h0000, 16'h0000},
+               '{CHECK_READ, REG_REVISION,        16'h0000, REVISION_VALUE}};
     run_register_checks(checks);
   endtask
 
   // ==========================================================================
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
+  // --------------------------------------------------------------------------
+  // Start-up sequence
+  // --------------------------------------------------------------------------
+
+  localparam int STARTUP_PASSES = 20;
+
+  // Record of the last sequence
+  logic [15:0] startup_marker      = 16'h5C00;
+  int          startup_restarts    = 0;
+  int          startup_seen_step[$];
+  bit          startup_seen_error[$];
+  logic [15:0] startup_readback[3];
+  logic [15:0] startup_first_readback[3];
+  logic [15:0] startup_check_value = '0;
+  logic [15:0] startup_seen_width  = '0;
+  logic [15:0] startup_seen_lines  = '0;
+  int          startup_field_pass  = -1;
+  longint      startup_field_start = -1;
+
+  // Pause after the response of step 2, 3, 4 or 6 of the first pass, for
+  // a core reset with no access in flight
+  int          startup_pause_after = 0;
+  bit          startup_paused      = 0;
+
+  // Core reset this long after the request's data beat of step 2 or 5 of
+  // the first pass is taken
+  int          startup_flight_step  = 0;
+  real         startup_flight_ns    = 0.0;
+  int          startup_flight_pass  = -1;
+  bit          startup_flight_error = 0;
+  bit          startup_flight_early = 0;
+  logic [15:0] startup_flight_data  = '0;
+  logic [7:0]  startup_flight_address = '0;
+
+  // Held streams, checked before step 5 until a field starts
+  bit          held_watch      = 0;
+  bit          held_aligned    = 0;
+  longint      held_base[4];
+  longint      held_out_before = 0;
+  longint      held_last_edge  = 0;
+
+  real ring_data_ns = -1.0;
+
+  always @(posedge ring_clk)
+    if (ring_in_valid === 1'b1 && ring_in_ready === 1'b1 && ring_in_first === 1'b0)
+      ring_data_ns = $realtime;
+
+  function automatic logic [15:0] reset_value(logic [7:0] address);
+    case (address)
+      REG_WIDTH: return 16'd720;
+      REG_LINES: return 16'd240;
+      default:   return 16'h0000;
+    endcase
+  endfunction
+
+  task automatic flight_reset(real issue_ns);
+    wait (ring_data_ns > issue_ns);
+    #(startup_flight_ns);
+    pulse_reset(1'b1, 1'b0, 160.0);
+  endtask
+
+  // One access of the sequence. A response that does not come back was
+  // lost to a ring reset and the access is issued again. ERR is only
+  // accepted with the core reset pin low, or fallen or risen near it.
+  task automatic startup_access(input bit write, input logic [7:0] address, input logic [15:0] value,
+                                input int number, input int pass, output logic [15:0] result,
+                                output bit error);
+    bit  done;
+    int  ring_falls;
+    int  core_falls;
+    real issue_ns;
+    bit  reset_low;
+    done = 0;
+    error = 0;
+    for (int attempt = 0; attempt < 4 && !done; attempt++) begin
+      ring_falls = ring_reset_falls;
+      core_falls = core_reset_falls;
+      reset_low = rst_n !== 1'b1;
+      issue_ns = $realtime;
+      if (number == startup_flight_step && pass == 0) begin
+        fork
+          reg_access(write, address, value, result, error, done);
+          flight_reset(issue_ns);
+        join
+        startup_flight_pass = pass;
+        startup_flight_error = error;
+        startup_flight_early = done && reset_fall_ns < ring_job_answer.time_ns;
+        startup_flight_data = result;
+        startup_flight_address = address;
+      end else begin
+        reg_access(write, address, value, result, error, done);
+      end
+      if (!done && ring_reset_falls == ring_falls)
+        fail($sformatf("start-up step %0d: no response to a %s of %02h with no ring reset", number,
+                       access_name(write), address));
+    end
+    if (!done) begin
+      fail($sformatf("start-up step %0d: no response to a %s of %02h after four attempts", number,
+                     access_name(write), address));
+      error = 1;
+    end else if (error && !(reset_low || core_reset_falls != core_falls ||
+                            issue_ns - core_reset_rise_ns < 300.0)) begin
+      fail($sformatf("start-up step %0d: %s of %02h answers ERR with no core reset", number,
+                     access_name(write), address));
+    end
+  endtask
+
+  task automatic startup_pause(int number, int pass, int seen);
+    if (seen != 0 || pass != 0 || startup_pause_after != number)
+      return;
+    if (ring_slot_busy)
+      fail($sformatf("ring access in flight at the pause after start-up step %0d", number));
+    startup_paused = 1;
+    while (startup_paused)
+      @(posedge clk);
+    startup_pause_after = 0;
+  endtask
+
+  // Steps 1 to 6 with the restarts of the interface. SEEN is the step at
+  // which a pass learns of a core reset, by ERR or by a value read.
+  task automatic start_up(logic [15:0] width, logic [15:0] lines);
+    logic [15:0] value;
+    logic [15:0] expected[3];
+    logic [7:0]  address[3];
+    bit          error;
+    int          seen;
+    int          falls;
+    longint      issue_edge;
+    longint      answer_edge;
+    longint      limit;
+    longint      start;
+
+    startup_marker = (startup_marker == 16'hFFFF) ? 16'h5C00 : startup_marker + 16'd1;
+    startup_restarts = 0;
+    startup_seen_step.delete();
+    startup_seen_error.delete();
+    startup_field_pass = -1;
+    startup_field_start = -1;
+    startup_flight_pass = -1;
+    address = '{REG_SCRATCH, REG_WIDTH, REG_LINES};
+    expected = '{startup_marker, width, lines};
+
+    for (int pass = 0; pass < STARTUP_PASSES; pass++) begin
+      seen = 0;
+      error = 0;
+      falls = core_reset_falls;
+
+      // Marker and geometry
+      startup_access(1'b1, REG_SCRATCH, startup_marker, 1, pass, value, error);
+      if (error)
+        seen = 1;
+      if (seen == 0) begin
+        startup_access(1'b1, REG_WIDTH, width, 2, pass, value, error);
+        if (error)
+          seen = 2;
+      end
+      startup_pause(2, pass, seen);
+      if (seen == 0) begin
+        startup_access(1'b1, REG_LINES, lines, 3, pass, value, error);
+        if (error)
+          seen = 3;
+      end
+      startup_pause(3, pass, seen);
+
+      // Read-back
+      if (seen == 0) begin
+        for (int i = 0; i < 3 && !error; i++)
+          startup_access(1'b0, address[i], 16'h0000, 4, pass, startup_readback[i], error);
+        if (error || startup_readback[0] !== expected[0] || startup_readback[1] !== expected[1] ||
+            startup_readback[2] !== expected[2])
+          seen = 4;
+      end
+      startup_pause(4, pass, seen);
+
+      // Enable; a held field must start inside the write
+      if (seen == 0) begin
+        if (held_watch)
+          check_held(held_base, held_out_before);
+        tile_ready_edge = -1;
+        tile_ready_watch = held_watch && held_aligned;
+        issue_edge = core_edge;
+        startup_access(1'b1, REG_CONTROL, 16'h0001, 5, pass, value, error);
+        answer_edge = core_edge;
+        if (error)
+          seen = 5;
+        if (!error && held_watch && held_aligned) begin
+          limit = core_edge + 100;
+          while (tile_ready_edge < 0 && core_edge < limit)
+            @(posedge clk);
+          if (tile_ready_edge < 0) begin
+            fail("no field started after ENABLE was written");
+          end else begin
+            start = tile_ready_edge - THIRD_AFTER_START;
+            if (start <= issue_edge || start > answer_edge)
+              fail($sformatf("field start on edge %0d, outside the CONTROL write from edge %0d to %0d", start,
+                             issue_edge, answer_edge));
+            startup_field_start = start;
+            startup_field_pass = pass;
+            held_watch = 0;
+            $display("%s start-up: first beats held %0d cycles with ENABLE at 0, field start %0d cycles after the CONTROL write was issued",
+                     now_text(), start - held_last_edge, start - issue_edge);
+          end
+        end
+        tile_ready_watch = 0;
+      end
+
+      // Check of the marker
+      if (seen == 0) begin
+        startup_access(1'b0, REG_SCRATCH, 16'h0000, 6, pass, startup_check_value, error);
+        if (error || startup_check_value === 16'h0000) begin
+          seen = 6;
+        end else if (startup_check_value !== startup_marker) begin
+          fail($sformatf("SCRATCH reads %04h at start-up step 6, marker %04h", startup_check_value,
+                         startup_marker));
+        end
+      end
+      startup_pause(6, pass, seen);
+      if (seen == 0)
+        return;
+
+      // Restart. The bench reads what a field started in this pass took,
+      // and the register of a write cut by a core reset, which must hold
+      // its reset value whether or not the write was made.
+      if (startup_restarts == 0)
+        startup_first_readback = startup_readback;
+      startup_restarts++;
+      startup_seen_step.push_back(seen);
+      startup_seen_error.push_back(error);
+      if (!error && core_reset_falls == falls)
+        fail($sformatf("start-up restarted at step %0d with no core reset", seen));
+      if (seen == 6 && !error) begin
+        reg_read_after_reset(REG_WIDTH, startup_seen_width);
+        reg_read_after_reset(REG_LINES, startup_seen_lines);
+      end
+      if (startup_flight_pass == pass) begin
+        reg_read_after_reset(startup_flight_address, value);
+        if (value !== reset_value(startup_flight_address))
+          fail($sformatf("register %02h reads %04h after a core reset cut into its write at step %0d, %04h expected",
+                         startup_flight_address, value, startup_flight_step, reset_value(startup_flight_address)));
+      end
+      $display("%s start-up pass %0d saw a core reset at step %0d by %s, starting again", now_text(), pass,
+               seen, error ? "ERR" : "a value read");
+    end
+    fail($sformatf("start-up sequence still restarting after %0d passes", STARTUP_PASSES));
+  endtask
+
+  task automatic restart_after_core_reset(logic [15:0] width, logic [15:0] lines);
+    wait_running();
+    check_control_reset();
+    reg_expect(REG_WIDTH, 16'd720);
+    reg_expect(REG_LINES, 16'd240);
+    reg_expect(REG_SCRATCH, 16'h0000);
+    start_up(width, lines);
+    if (startup_restarts != 0)
+      fail($sformatf("start-up after a finished core reset restarted %0d times", startup_restarts));
+  endtask
+
+  // A ring reset alone keeps ENABLE and the geometry
+  task automatic check_ring_reset_kept(logic [15:0] width, logic [15:0] lines);
+    register_check_t checks[$];
+    checks = '{'{CHECK_READ, REG_CONTROL,  16'h0000, 16'h0001},
+               '{CHECK_READ, REG_WIDTH,    16'h0000, width},
+               '{CHECK_READ, REG_LINES,    16'h0000, lines},
+               '{CHECK_READ, REG_REVISION, 16'h0000, REVISION_VALUE}};
+    run_register_checks(checks);
+  endtask
+
+  // Waits until every port holds two beats of the field queued since BASE,
+  // then well past the field start that ENABLE at 1 would give
+  task automatic wait_held(longint base[4]);
+    longint limit;
+    limit = core_edge + 20000;
+    for (int s = 0; s < 4; s++)
+      while (source_field_beats(s) < base[s] + 2 && core_edge < limit)
+        @(posedge clk);
+    held_last_edge = 0;
+    for (int s = 0; s < 4; s++)
+      if (source_last_edge(s) > held_last_edge)
+        held_last_edge = source_last_edge(s);
+    while (core_edge < held_last_edge + HOLD_CYCLES)
+      @(posedge clk);
+  endtask
+
+  // Start-up with the fields already queued on every stream, just before
+  // the call. The first beats wait well past their field start, then the
+  // sequence writes the case's geometry and ENABLE. With ALIGNED set the
+  // field must start within the CONTROL write, which the tile port shows
+  // by its ready rising four cycles after the start.
+  task automatic start_held(int ci, bit aligned);
+    longint base[4];
+    longint out_before;
+
+    for (int s = 0; s < 4; s++)
+      base[s] = source_field_beats(s);
+    out_before = out_beats_seen;
+    check_control_reset();
+    wait_held(base);
+    check_held(base, out_before);
+
+    held_base = base;
+    held_out_before = out_before;
+    held_aligned = aligned;
+    held_watch = 1;
+    start_up(case_table[ci].width[15:0], case_table[ci].lines[15:0]);
+    held_watch = 0;
+    if (aligned && startup_field_start >= 0)
+      enable_start = startup_field_start;
+  endtask
+
+  // ==========================================================================
   // Runs
   // ==========================================================================
 
@@ -1484,8 +1888,8 @@
     power_on();
     step = "workload field";
     check_identity(lanes);
-    program_geometry(ci);
     queue_field(ci, case_table[ci].field, 1'b1, 1'b0);
+    start_held(ci, 1'b1);
     wait_output_fields(1);
     wait_peaks_done();
 
@@ -1500,7 +1904,9 @@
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
@@ -1529,8 +1935,8 @@
     power_on();
     step = "small_top with stalls";
     check_identity(lanes);
-    program_geometry(ci);
     queue_field(ci, case_table[ci].field, 1'b1, 1'b0);
+    start_held(ci, 1'b1);
     wait_output_fields(1);
     wait_peaks_done();
     check_field_registers(1, 0);
@@ -1787,9 +2193,9 @@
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
@@ -1797,6 +2203,7 @@
     check_field_registers(2, 1);
     reg_expect(REG_STATUS, 16'h0000);
     run_geometry_writes(2);
+    check_register_values();
   endtask
 
   task automatic run_motion();
@@ -1811,9 +2218,9 @@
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
@@ -1839,9 +2246,8 @@
     ci = case_index("small_top");
     power_on();
     step = "small_top up to output line 10";
-    program_geometry(ci);
-    reg_write(REG_SCRATCH, 16'h5A5A);
     queue_field(ci, 0, 1'b1, 1'b1);
+    start_held(ci, 1'b1);
     while (!(out_in_field && out_line >= 10))
       @(posedge clk);
     wait_peaks_done();
@@ -1870,8 +2276,8 @@
     check_reset_values();
 
     step = "small_top after the core reset";
-    program_geometry(ci);
     queue_field(ci, 1, 1'b1, 1'b0);
+    start_held(ci, 1'b1);
     wait_output_fields(1);
     wait_peaks_done();
     check_field_registers(1, 0);
@@ -1889,9 +2295,9 @@
     ring_message_t message;
     ci = case_index("small_top");
     power_on();
-    program_geometry(ci);
-    reg_write(REG_SCRATCH, 16'h3C96);
     queue_field(ci, 0, 1'b1, 1'b0);
+    start_held(ci, 1'b1);
+    reg_write(REG_SCRATCH, 16'h3C96);
     step = "small_top up to the peaks of tile 0";
     while (peak_tiles_checked < 1)
       @(posedge clk);
@@ -1904,6 +2310,7 @@
     repeat (seed % 3) @(posedge ring_clk);
     reset_with_first_access(1'b0, 1'b1);
     reg_expect(REG_SCRATCH, 16'h3C96);
+    check_ring_reset_kept(case_table[ci].width[15:0], case_table[ci].lines[15:0]);
 
     step = "ring reset while a write waits for its response";
     ring_message(ring_header(1'b0, 1'b1, 1'b0, 0, REG_SCRATCH), 16'hC369, 0.0, sent, header_time,
@@ -1921,6 +2328,7 @@
     reg_read(REG_SCRATCH, value);
     if (value !== 16'h3C96 && value !== 16'hC369)
       fail($sformatf("SCRATCH reads %04h after the ring reset, 3C96 or C369 expected", value));
+    check_ring_reset_kept(case_table[ci].width[15:0], case_table[ci].lines[15:0]);
     if (got)
       $display("%s write cut by the ring reset was answered, SCRATCH %04h", now_text(), value);
     else
@@ -1967,8 +2375,8 @@
     check_reset_values();
 
     step = "small_top after both resets";
-    program_geometry(ci);
     queue_field(ci, 2, 1'b1, 1'b0);
+    start_held(ci, 1'b1);
     wait_output_fields(1);
     wait_peaks_done();
     check_field_registers(1, 0);
@@ -2050,9 +2458,144 @@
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
@@ -2129,6 +2672,10 @@
     check_no_ring_message();
     reg_read_after_reset(REG_SCRATCH, final_value);
     sweep_trials++;
+    if (with_reset && core)
+      restart_after_core_reset(SWEEP_WIDTH, SWEEP_LINES);
+    else if (with_reset)
+      check_ring_reset_kept(SWEEP_WIDTH, SWEEP_LINES);
 
     // Outcome
     if (!sent && !(ring && with_reset))
@@ -2180,7 +2727,10 @@
     string mode_name[3] = '{"core", "ring", "both"};
     string op_name[2] = '{"read", "write"};
     power_on();
+    check_control_reset();
+    start_up(16'd720, 16'd240);
     check_register_map();
+    start_up(SWEEP_WIDTH, SWEEP_LINES);
 
     step_ns = period_ns * 0.9;
     for (int mode = 0; mode < 3; mode++) begin
@@ -2203,6 +2753,62 @@
     end
     $display("reset sweep: %0d trials, %0d answers lost, %0d ERR answers, %0d writes landed",
              sweep_trials, sweep_lost, sweep_errors, sweep_new);
+    startup_flight_trials();
+  endtask
+
+  // A core reset cut into the WIDTH write (step 2) and the CONTROL write
+  // (step 5) of a start-up, from one ring cycle after the request's data
+  // beat, when the node raises the request, to past the response. The
+  // write answers ERR and the pass starts again at once, or it answers
+  // without ERR, was made before the reset and is cleared by it, and a
+  // later step of the pass sees the reset.
+  task automatic startup_flight_trials();
+    int steps[2] = '{2, 5};
+    int answered[2];
+    int refused[2];
+    for (int k = 0; k < 2; k++) begin
+      answered[k] = 0;
+      refused[k] = 0;
+      for (int offset = 20; offset <= 180; offset += 10) begin
+        step = $sformatf("core reset %0d ns into the write of start-up step %0d", offset, steps[k]);
+        startup_flight_step = steps[k];
+        startup_flight_ns = offset;
+        start_up(SWEEP_WIDTH, SWEEP_LINES);
+        startup_flight_step = 0;
+        if (startup_flight_pass != 0) begin
+          fail("no core reset cut into the write");
+          continue;
+        end
+        if (startup_restarts == 0) begin
+          fail("start-up finished without seeing the core reset cut into its write");
+          continue;
+        end
+        if (startup_flight_error) begin
+          if (startup_flight_early)
+            refused[k]++;
+          if (startup_seen_step[0] != steps[k])
+            fail($sformatf("write answered ERR, but the pass went on to step %0d", startup_seen_step[0]));
+        end else begin
+          if (startup_flight_early)
+            answered[k]++;
+          if (startup_flight_data !== (steps[k] == 2 ? SWEEP_WIDTH : 16'h0001))
+            fail($sformatf("write cut by the core reset answers %04h without ERR", startup_flight_data));
+          if (startup_seen_step[0] <= steps[k])
+            fail($sformatf("write answered without ERR, but the pass restarted at step %0d", startup_seen_step[0]));
+        end
+        $display("%s: reset %s the response, write answered %s, reset seen at step %0d by %s, %0d restarts", step,
+                 startup_flight_early ? "before" : "after", startup_flight_error ? "ERR" : "without ERR",
+                 startup_seen_step[0],
+                 startup_seen_error[0] ? "ERR" : "a value read", startup_restarts);
+        wait_running();
+        check_ring_reset_kept(SWEEP_WIDTH, SWEEP_LINES);
+        reg_expect(REG_SCRATCH, startup_marker);
+      end
+      $display("core resets cut into start-up step %0d before its response: %0d writes answered with ERR, %0d without",
+               steps[k], refused[k], answered[k]);
+      if (refused[k] == 0 || answered[k] == 0)
+        fail($sformatf("core resets cut into start-up step %0d gave only one of the two outcomes", steps[k]));
+    end
   endtask
 
   // --------------------------------------------------------------------------
@@ -2255,13 +2861,14 @@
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
@@ -2573,7 +3180,6 @@
     contrast = case_index("contrast");
     power_on();
     step = "edges with bursts on the previous-field stream";
-    program_geometry(edges);
 
     // Bursts of about 30 beats between gaps of up to 500 cycles, 8.5 cycles a
     // beat on average, keep the previous-field stream behind interpolation
@@ -2581,6 +3187,7 @@
     set_stream_gaps(1, 3, 500);
     queue_field(edges, case_table[edges].field, 1'b1, 1'b0);
     queue_field(contrast, case_table[contrast].field, 1'b1, 1'b0);
+    start_held(edges, 1'b1);
     wait_output_fields(1);
     check_field_registers(1, 0);
     step = "contrast";
@@ -2594,11 +3201,16 @@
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
@@ -2606,21 +3218,244 @@
       random_state = next_random(random_state);
       #(random_state % 9);
       pulse_reset(1'b1, 1'b0, 160.0);
+      restart_after_core_reset(XBUS_WIDTH, XBUS_LINES);
       random_state = next_random(random_state);
       repeat (random_state % 40) @(posedge clk);
       pulse_reset(1'b0, 1'b1, 160.0);
+      wait_running();
+      check_ring_reset_kept(XBUS_WIDTH, XBUS_LINES);
+      reg_expect(REG_SCRATCH, startup_marker);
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
+    startup_window(case_index("small_top"), 2);
+    startup_window(case_index("strip"), 3);
+    startup_window(case_index("tall"), 4);
+    field_at_625_lines();
     repeat (50) @(posedge clk);
     if (xbus_checked < 1000)
       fail($sformatf("only %0d through-bus beats checked", xbus_checked));
   endtask
 
+  // --------------------------------------------------------------------------
+  // Core resets between the start-up accesses
+  // --------------------------------------------------------------------------
+
+  function automatic longint first_reach_of(int stream);
+    case (stream)
+      0: return u_tile_source.first_reach.size() > 0 ? u_tile_source.first_reach[0] : -1;
+      1: return u_prev_source.first_reach.size() > 0 ? u_prev_source.first_reach[0] : -1;
+      2: return u_cur_source.first_reach.size() > 0 ? u_cur_source.first_reach[0] : -1;
+      default: return u_next_source.first_reach.size() > 0 ? u_next_source.first_reach[0] : -1;
+    endcase
+  endfunction
+
+  // Minimum-length core reset with the block idle, so that a field waits
+  // for the start-up
+  task automatic core_reset_alone();
+    pulse_reset(1'b1, 1'b0, 160.0);
+    wait_running();
+    forget_fields();
+    peaks_after_core_reset();
+    repeat (2) @(posedge clk);
+  endtask
+
+  task automatic send_field_again(int ci);
+    queue_stream(0, field_job(ci, case_table[ci].field, 0, tile_beats(case_table[ci]), 1'b1));
+    for (int s = 1; s < 4; s++)
+      queue_stream(s, field_job(ci, case_table[ci].field, 0, line_beats(case_table[ci]), 1'b1));
+  endtask
+
+  // Minimum-length core reset while the sequence waits after a step, with
+  // no access in flight. With SEND_AGAIN the frame store sends the field
+  // again from its first beats, which wait at the ports, and the peak
+  // monitor goes on waiting for that field.
+  task automatic window_reset(int ci, bit send_again);
+    longint base[4];
+    pause_peaks();
+    if (ring_slot_busy)
+      fail("ring access in flight at the core reset");
+    fork
+      pulse_reset(1'b1, 1'b0, 160.0);
+      begin
+        while (core_sync1)
+          @(posedge clk);
+        forget_fields();
+        peaks_at_reset_values();
+      end
+    join
+    wait_running();
+    repeat (4) @(posedge ring_clk);
+    check_control_reset();
+    peak_hold = 0;
+    if (!send_again)
+      return;
+    for (int s = 0; s < 4; s++)
+      base[s] = source_field_beats(s);
+    send_field_again(ci);
+    expect_output(ci, 1'b0);
+    wait_held(base);
+    held_base = base;
+    held_out_before = out_beats_seen;
+  endtask
+
+  // A core reset after step 2, 3 or 4 of the start-up of case CI. After
+  // step 2 or 3 the read-back of step 4 sees SCRATCH at 0 and WIDTH, or
+  // both, at the reset value. After step 4 the CONTROL write lands, the
+  // field waiting at the ports starts with the reset geometry (720 and
+  // 240), and step 6 reads SCRATCH at 0. The bench cannot check that
+  // field against the model, so it checks that it started with those
+  // values and sent no output beat, and then sends the field again; its
+  // first beats abort the wrong field. Every case ends with CI's field at
+  // its own geometry, checked against the model.
+  task automatic startup_window(int ci, int after);
+    int          done_before;
+    int          expected_step;
+    logic [15:0] expected_lines;
+    logic [15:0] status;
+    longint      abort_cycle;
+    longint      last_reach;
+    longint      reach;
+    longint      out_before;
+
+    step = $sformatf("%s with a core reset after start-up step %0d", case_names[ci], after);
+    core_reset_alone();
+    done_before = out_fields_done;
+    queue_field(ci, case_table[ci].field, 1'b1, 1'b0);
+    startup_pause_after = after;
+    fork
+      start_held(ci, 1'b1);
+      begin
+        wait (startup_paused);
+        window_reset(ci, 1'b1);
+        startup_paused = 0;
+      end
+    join
+
+    expected_step = (after == 4) ? 6 : 4;
+    if (startup_restarts != 1 || startup_seen_step[0] != expected_step || startup_seen_error[0])
+      fail($sformatf("start-up restarted %0d times, first at step %0d, once at step %0d by a value read expected",
+                     startup_restarts, startup_restarts > 0 ? startup_seen_step[0] : 0, expected_step));
+    $display("%s core reset after step %0d seen at step %0d, %0d restart", now_text(), after,
+             startup_restarts > 0 ? startup_seen_step[0] : 0, startup_restarts);
+
+    if (after != 4) begin
+      expected_lines = (after == 2) ? case_table[ci].lines[15:0] : 16'd240;
+      if (startup_first_readback[0] !== 16'h0000 || startup_first_readback[1] !== 16'd720 ||
+          startup_first_readback[2] !== expected_lines)
+        fail($sformatf("read-back after the core reset gives SCRATCH %04h, WIDTH %0d, LINES %0d; 0000, 720 and %0d expected",
+                       startup_first_readback[0], startup_first_readback[1], startup_first_readback[2],
+                       expected_lines));
+      if (startup_field_pass != 1)
+        fail($sformatf("field started in start-up pass %0d, the second expected", startup_field_pass));
+    end else begin
+      if (startup_field_pass != 0)
+        fail("no field started inside the CONTROL write that followed the core reset");
+      if (startup_seen_width !== 16'd720 || startup_seen_lines !== 16'd240)
+        fail($sformatf("WIDTH %0d and LINES %0d when step 6 read SCRATCH at 0, 720 and 240 expected",
+                       startup_seen_width, startup_seen_lines));
+      if (out_beats_seen != held_out_before)
+        fail($sformatf("%0d output beats from the field framed at 720x240", out_beats_seen - held_out_before));
+
+      // The frame store sends the field again
+      step = $sformatf("%s sent again after the field framed at 720x240", case_names[ci]);
+      out_before = out_beats_seen;
+      flush_sources();
+      forget_first_beats();
+      @(posedge clk);
+      @(posedge clk);
+      if (out_beats_seen != out_before)
+        fail("output beat from the field framed at 720x240");
+      send_field_again(ci);
+      wait_output_fields(done_before + 1);
+
+      // Start after the abort hold-off, or on the last first beat
+      abort_cycle = -1;
+      last_reach = -1;
+      for (int s = 0; s < 4; s++) begin
+        reach = first_reach_of(s);
+        if (reach >= 0 && (abort_cycle < 0 || reach < abort_cycle))
+          abort_cycle = reach;
+        if (reach > last_reach)
+          last_reach = reach;
+      end
+      enable_start = abort_cycle + ABORT_HOLDOFF + 1;
+      if (last_reach + 1 > enable_start)
+        enable_start = last_reach + 1;
+    end
+
+    wait_output_fields(done_before + 1);
+    wait_peaks_done();
+    check_field_registers(1, 0);
+    if (after != 4) begin
+      reg_expect(REG_STATUS, 16'h0000);
+    end else begin
+      reg_read(REG_STATUS, status);
+      if (status == 16'h0000 || (status & ~16'h0055) != 16'h0000)
+        fail($sformatf("STATUS %04h after the field framed at 720x240 was aborted, EARLY bits alone expected", status));
+      expect_status(status);
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Geometry written before ENABLE
+  // --------------------------------------------------------------------------
+
+  // A 625-line field of 96 pixels a line. Its first start-up is followed by
+  // a core reset, which the sequence does not see and software learns of
+  // from SCRATCH at 0. The sequence then starts the field again: both
+  // registers move from their reset values while the first beats wait, and
+  // the field is checked against the model at that geometry.
+  task automatic field_at_625_lines();
+    int          ci;
+    int          lanes;
+    int          done_before;
+    logic [15:0] value;
+    ci = case_index("lines_288");
+    step = "lines_288 with a core reset after start-up step 6";
+    core_reset_alone();
+    check_identity(lanes);
+    done_before = out_fields_done;
+    queue_field(ci, case_table[ci].field, 1'b1, 1'b1);
+    startup_pause_after = 6;
+    fork
+      start_held(ci, 1'b1);
+      begin
+        wait (startup_paused);
+        window_reset(ci, 1'b0);
+        startup_paused = 0;
+      end
+    join
+    if (startup_restarts != 0)
+      fail($sformatf("start-up restarted %0d times for a core reset after its step 6", startup_restarts));
+    if (startup_field_pass != 0)
+      fail("no field started before the core reset after step 6");
+    reg_read(REG_SCRATCH, value);
+    if (value !== 16'h0000)
+      fail($sformatf("SCRATCH reads %04h after the core reset, 0000 expected", value));
+
+    step = "lines_288 held for the start-up writes";
+    send_field_again(ci);
+    expect_output(ci, 1'b0);
+    start_held(ci, 1'b1);
+    if (startup_restarts != 0)
+      fail($sformatf("start-up restarted %0d times with no core reset", startup_restarts));
+    step = "lines_288";
+    reg_expect(REG_WIDTH, case_table[ci].width[15:0]);
+    reg_expect(REG_LINES, case_table[ci].lines[15:0]);
+    wait_output_fields(done_before + 1);
+    wait_peaks_done();
+    check_field_registers(1, 0);
+    reg_expect(REG_STATUS, 16'h0000);
+  endtask
+
   // ==========================================================================
   // Main sequence
   // ==========================================================================
@@ -2668,7 +3503,7 @@
       "parity":     watchdog_ns = 6.0e6;
       "framing":    watchdog_ns = 8.0e6;
       "content":    watchdog_ns = 4.0e6;
-      "xbus":       watchdog_ns = 2.0e5;
+      "xbus":       watchdog_ns = 6.0e6;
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
