--- a/tb/pfe_tb.sv
+++ b/tb/pfe_tb.sv
@@ -35,6 +35,11 @@
   localparam int ApbWaitLimit = 2000;
   localparam longint IdleLimit = 200000;
   localparam int FailLimit = 20;
+  localparam int HoldCycles = 240;
+  localparam int SweepEarliest = -6;
+
+  // the bench runs from the project's root on the patched copy's cases
+  localparam string CaseRoot = "build/eco/src/tests/cases/";
 
   // ports
   logic clk = 1'b0;
@@ -124,6 +129,11 @@
   longint core_cycle = 0;
   longint last_progress = 0;
   bit previous_kind = 1'b1;
+  int lasts_due = 0;
+  int lasts_seen = 0;
+  longint last_taken_cycle = -1;
+  int behind_due = -1;
+  int behind_seen = 0;
   int pair_index = -1;
   longint pair_first_cycle [0:PairSpace-1];
   longint pair_last_cycle [0:PairSpace-1];
@@ -143,6 +153,12 @@
   int gap_left = 0;
   int ready_low_left = 0;
   int unsigned ready_roll = 0;
+  bit ready_manual = 1'b0;
+  bit tail_holds = 1'b0;
+  int tail_record = -1;
+  int tail_low = 0;
+  int tail_high = 0;
+  int tail_trials [2] = '{0, 0};
 
   // reset tracking
   int core_reset_edges = 0;
@@ -170,8 +186,9 @@
   endfunction
 
   function automatic string describe(input logic [127:0] record);
-    return $sformatf("%s %0d fx %0d fy %0d fz %0d (%032h)", pick(record[127], "neighbor", "home"), record[126:118],
-                     $signed(record[31:0]), $signed(record[63:32]), $signed(record[95:64]), record);
+    return $sformatf("%s %0d%s fx %0d fy %0d fz %0d (%032h)", pick(record[127], "neighbor", "home"), record[126:118],
+                     pick(record[96], " LAST", ""), $signed(record[31:0]), $signed(record[63:32]),
+                     $signed(record[95:64]), record);
   endfunction
 
   task automatic fail(input string reason);
@@ -227,6 +244,20 @@
     want = expected[received + 1];
     if (record !== want)
       fail($sformatf("record %0d: expected %s, received %s", received, describe(want), describe(record)));
+    if (record[96] !== want[96])
+      fail($sformatf("record %0d: LAST %b, expected %b", received, record[96], want[96]));
+    if (record[96] === 1'b1)
+      lasts_seen++;
+    if (behind_due >= 0 && received == behind_due + 1) begin
+      if (core_cycle != last_taken_cycle + 1)
+        fail($sformatf("record %0d, the next region pair's first, came %0d cycles after the held LAST record",
+                       received, core_cycle - last_taken_cycle));
+      else
+        behind_seen++;
+      behind_due = -1;
+    end
+    if (want[96])
+      last_taken_cycle = core_cycle;
     if (pair_index < 0 || (!want[127] && previous_kind)) begin
       pair_index++;
       if (pair_index < PairSpace) begin
@@ -357,10 +388,44 @@
     apb_penable = 1'b0;
   end
 
+  // records from the end of their region pair: 0 for the LAST record, 1 for the one before, -1 otherwise
+  function automatic int tail_position(input int record);
+    if (record >= expected_count)
+      return -1;
+    if (expected[record + 1][96])
+      return 0;
+    if (record + 1 < expected_count && expected[record + 2][96])
+      return 1;
+    return -1;
+  endfunction
+
   // force_ready
+  // A hold on the last two records of a region pair comes ahead of the random throttle. The hold on every other LAST
+  // record is long enough for the next region pair's first home record to queue behind it, and force_ready then stays
+  // high for two cycles, so that both leave in consecutive cycles.
   always @(negedge clk) begin
-    if (garbage) begin
+    if (ready_manual) begin
+    end else if (garbage) begin
       force_ready = draw(ready_state) % 2 == 0;
+    end else if (tail_holds && tail_low > 0) begin
+      tail_low--;
+      force_ready = 1'b0;
+    end else if (tail_holds && force_valid === 1'b1 && received != tail_record && tail_position(received) >= 0) begin
+      tail_record = received;
+      tail_trials[tail_position(received)]++;
+      if (tail_position(received) == 1)
+        tail_low = lasts_seen % 3;
+      else if (lasts_seen % 2 == 0 && received + 1 < expected_count)
+        tail_low = HoldCycles - 1;
+      else
+        tail_low = 1 + lasts_seen % 2;
+      if (tail_position(received) == 0 && tail_low == HoldCycles - 1)
+        behind_due = received;
+      tail_high = 2;
+      force_ready = 1'b0;
+    end else if (tail_holds && tail_high > 0) begin
+      tail_high--;
+      force_ready = 1'b1;
     end else if (!ready_throttle) begin
       force_ready = 1'b1;
     end else if (ready_low_left > 0) begin
@@ -398,7 +463,7 @@
 
   task automatic read_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {CaseRoot, name, "/"};
     if (!file_present({folder, "regs.hex"}) || !file_present({folder, "beats.hex"}) ||
         !file_present({folder, "expect.hex"}) || !file_present({folder, "status.hex"}))
       abort({"case files missing in ", folder});
@@ -413,6 +478,14 @@
       abort($sformatf("case %s too large for the bench arrays", name));
     if (status_expected[0] != 64'd5)
       abort($sformatf("status.hex of %s holds %0d entries, not 5", name, status_expected[0]));
+    lasts_due = 0;
+    for (int n = 1; n <= expected_count; n++) begin
+      if (expected[n][96] !== (expected[n][127] && (n == expected_count || !expected[n + 1][127])) ||
+          expected[n][117:97] !== '0)
+        abort($sformatf("expect.hex of %s: record %0d has bits 117:96 %h against its place in the region pair",
+                        name, n - 1, expected[n][117:96]));
+      lasts_due += int'(expected[n][96]);
+    end
     mark_count = 0;
     if (file_present({folder, "marks.hex"})) begin
       $readmemh({folder, "marks.hex"}, marks);
@@ -431,8 +504,8 @@
       if (pause[0] != 64'd3)
         abort($sformatf("pause.hex of %s holds %0d entries, not 3", name, pause[0]));
     end
-    $display("case %s: %0d register writes, %0d beats, %0d records, %0d reset marks", name, reg_write_count,
-             beat_count, expected_count, mark_count);
+    $display("case %s: %0d register writes, %0d beats, %0d records in %0d region pairs, %0d reset marks", name,
+             reg_write_count, beat_count, expected_count, lasts_due, mark_count);
   endtask
 
   // apb master
@@ -618,6 +691,11 @@
     else
       $display("records: %0d received and matched in order (%0d ignored before the last core reset)", received,
                ignored);
+    if (lasts_seen != lasts_due)
+      fail($sformatf("%0d records with LAST received, expected one for each of %0d region pairs", lasts_seen,
+                     lasts_due));
+    else
+      $display("LAST: on the last record of each of the %0d region pairs and on no other record", lasts_seen);
   endtask
 
   task automatic check_counter(input logic [11:0] address, input string name, input logic [63:0] want);
@@ -771,6 +849,8 @@
     $display("ENABLE cleared during a region pair: records stopped after %0d of %0d", received, expected_count);
     if (!pair_boundary(received) || received == expected_count)
       fail($sformatf("records stopped after %0d with ENABLE 0, not at the end of a region pair", received));
+    if (received > 0 && expected[received][96] !== 1'b1)
+      fail($sformatf("records stopped after %0d with ENABLE 0, on a record without LAST", received));
     apb_expect(RegStatus, 32'h2, 32'h3, "STATUS after ENABLE was cleared during a region pair");
     apb_write(RegCtrl, 32'h1);
   endtask
@@ -785,6 +865,7 @@
     pause_beats = int'(pause[1]);
     pause_records = int'(pause[2]);
     received = 0;
+    lasts_seen = 0;
     pair_index = -1;
     previous_kind = 1'b1;
     load_registers();
@@ -817,8 +898,15 @@
   task automatic run_backpressure();
     stream_gaps = 1'b1;
     ready_throttle = 1'b1;
+    tail_holds = 1'b1;
     run_plain("backpressure");
     $display("longest hold of a valid beat by part_ready: %0d cycles", longest_hold);
+    $display("force_ready held low on %0d LAST records and on %0d records before them", tail_trials[0],
+             tail_trials[1]);
+    $display("%0d first home records sent in the cycle after a long held LAST record", behind_seen);
+    if (tail_trials[0] != lasts_due || tail_trials[1] != lasts_due || behind_seen != lasts_due / 2)
+      fail($sformatf("holds on %0d LAST records and %0d before them, %0d home records right behind, expected %0d",
+                     tail_trials[0], tail_trials[1], behind_seen, lasts_due));
   endtask
 
   task automatic run_framing();
@@ -926,7 +1014,7 @@
     begin_case("tables", ApbFastNs);
     if (rewrite_count == 0)
       abort("tables case has no rewrite.hex");
-    if (!file_present("tests/cases/tables/readback.hex") || readback[0] != 256'(EntryCount))
+    if (!file_present({CaseRoot, "tables/readback.hex"}) || readback[0] != 256'(EntryCount))
       abort("tables case has no readback.hex of 160 entries");
 
     first_beats = beats_through_set(2);
@@ -1051,6 +1139,164 @@
     stream_beats(start, beat_count);
     finish_records();
     check_status();
+    last_reset_sweep();
+  endtask
+
+  function automatic logic [63:0] register_sum();
+    logic [63:0] sum = 64'(reg_write_count);
+    for (int n = 1; n <= reg_write_count; n++)
+      sum = {sum[62:0], sum[63]} ^ reg_writes[n];
+    return sum;
+  endfunction
+
+  // The second region pair of the case after a core reset gives no record before it streams, then every record in
+  // order. An access that starts before the APB side has seen the core leave its reset can end with PSLVERR, so the
+  // CTRL write waits for the synchronizers.
+  task automatic pair_after_reset(input int first_beat, input int first_record, input string what);
+    int ignored_before = ignored;
+    repeat (4)
+      @(posedge apb_clk);
+    apb_write(RegCtrl, 32'h1);
+    apb_expect(RegStatus, 32'h0, 32'h3, {what, ": STATUS after the core reset"});
+    apb_expect(RegRegionCount, 32'h0, '1, {what, ": REGION_COUNT after the core reset"});
+    if (ignored != ignored_before)
+      fail($sformatf("%s: %0d records after the core reset before the next region pair streamed", what,
+                     ignored - ignored_before));
+    received = first_record;
+    lasts_seen = 0;
+    collecting = 1'b1;
+    stream_beats(first_beat, beat_count);
+    wait_records(expected_count);
+    repeat (40)
+      @(posedge clk);
+    if (lasts_seen != 1)
+      fail($sformatf("%s: the region pair after the core reset gave %0d LAST records", what, lasts_seen));
+  endtask
+
+  // One trial of the sweep: the first region pair streams, and a core reset acts at a chosen edge. When queued is set,
+  // force_ready stays low until the region pair is complete, with its last record in the output FIFO, and then rises
+  // for offset edges before the reset acts. Otherwise force_ready stays high and the reset acts offset edges after the
+  // edge where the reference took the LAST record. The reset acts at the third rising edge after rst_n falls.
+  task automatic last_cut(input bit queued, input int offset, input int span, input int first_beats,
+                          input int first_records);
+    logic [31:0] regions;
+    logic [31:0] data;
+    int polls = 0;
+    int taken;
+    int due;
+    bit valid_before;
+    real fall_ns;
+    string what;
+
+    what = $sformatf("core reset %0d edges %s", offset,
+                     pick(queued, "after force_ready rose on the queued region pair", "after the LAST edge"));
+    received = 0;
+    lasts_seen = 0;
+    collecting = 1'b1;
+    if (queued) begin
+      apb_read(RegRegionCount, regions);
+      @(negedge clk);
+      ready_manual = 1'b1;
+      force_ready = 1'b0;
+      stream_beats(0, first_beats);
+      data = regions;
+      while (data == regions && polls < 100) begin
+        apb_read(RegRegionCount, data);
+        polls++;
+      end
+      if (data != regions + 1)
+        fail($sformatf("%s: REGION_COUNT reads %0d with force_ready low, expected %0d", what, data, regions + 1));
+      if (received != 0 || force_valid !== 1'b1)
+        fail($sformatf("%s: %0d records taken and force_valid %b while force_ready was low", what, received,
+                       force_valid));
+      @(negedge clk);
+      if (offset >= 3) begin
+        force_ready = 1'b1;
+        repeat (offset - 3)
+          @(negedge clk);
+      end
+      due = offset < first_records ? offset : first_records;
+    end else begin
+      stream_beats(0, first_beats);
+      repeat (span + offset - 2)
+        @(negedge clk);
+      due = offset < 0 ? first_records + offset : first_records;
+    end
+
+    fall_ns = $realtime;
+    rst_n = 1'b0;
+    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
+      @(negedge clk);
+      if (queued && edge_count == 3 - offset)
+        force_ready = 1'b1;
+      if (edge_count == 2)
+        valid_before = force_valid;
+    end
+    taken = received;
+    collecting = 1'b0;
+    if (force_valid !== 1'b0)
+      fail($sformatf("%s: force_valid %b after the reset acted", what, force_valid));
+    if (taken != due)
+      fail($sformatf("%s: %0d records taken before the reset acted, expected %0d", what, taken, due));
+    if (lasts_seen != int'(taken == first_records))
+      fail($sformatf("%s: %0d LAST records among the first %0d", what, lasts_seen, taken));
+    $display("%s: %0d of %0d records taken, LAST %s, force_valid %b before and 0 after", what, taken, first_records,
+             pick(taken == first_records, "taken", "lost"), valid_before);
+    #(ResetNs - ($realtime - fall_ns));
+    rst_n = 1'b1;
+    ready_manual = 1'b0;
+    pair_after_reset(first_beats, first_records, what);
+  endtask
+
+  // core resets swept over the cycles where the last record of a region pair waits in the output FIFO and stage
+  task automatic last_reset_sweep();
+    logic [63:0] loaded_sum;
+    int first_beats;
+    int first_records;
+    longint stream_done;
+    int span;
+
+    loaded_sum = register_sum();
+    read_case("last_reset");
+    if (register_sum() != loaded_sum)
+      abort("last_reset case does not take the registers of the core_reset case");
+    first_beats = beats_through_set(2);
+    first_records = 1;
+    while (!expected[first_records][96])
+      first_records++;
+
+    pulse_core_reset();
+    pair_after_reset(first_beats, first_records, "start of the sweep");
+
+    received = 0;
+    lasts_seen = 0;
+    stream_beats(0, first_beats);
+    stream_done = core_cycle;
+    wait_records(first_records);
+    span = int'(last_taken_cycle - stream_done);
+    repeat (40)
+      @(posedge clk);
+    if (received != first_records)
+      fail($sformatf("reference region pair gave %0d records, expected %0d", received, first_records));
+    $display("reference: LAST record taken %0d cycles after the last beat", span);
+    pulse_core_reset();
+    pair_after_reset(first_beats, first_records, "reference");
+
+    for (int offset = 1; offset >= SweepEarliest; offset--)
+      last_cut(1'b0, offset, span, first_beats, first_records);
+    for (int offset = 0; offset <= first_records + 1; offset++)
+      last_cut(1'b1, offset, span, first_beats, first_records);
+
+    pulse_core_reset();
+    repeat (4)
+      @(posedge apb_clk);
+    apb_write(RegCtrl, 32'h1);
+    received = 0;
+    lasts_seen = 0;
+    collecting = 1'b1;
+    stream_beats(0, beat_count);
+    finish_records();
+    check_status();
   endtask
 
   // apb reset in every cycle of a read and of a write, with traffic running
