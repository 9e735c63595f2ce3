--- a/tb/pfe_tb.sv
+++ b/tb/pfe_tb.sv
@@ -2,7 +2,8 @@
   timeunit 1ns;
   timeprecision 1ps;
 
-  localparam logic [31:0] IdValue = 32'h50FE_0002;
+  // metal revision 1 in bits 15:8
+  localparam logic [31:0] IdValue = 32'h50FE_0102;
 
   localparam logic [11:0] RegId = 12'h000;
   localparam logic [11:0] RegCtrl = 12'h004;
@@ -19,6 +20,9 @@
   localparam logic [11:0] RegWinCmd = 12'h044;
   localparam logic [11:0] RegWinData = 12'h060;
 
+  localparam logic [31:0] StatusOverrun = 32'h4;
+  localparam logic [31:0] StatusSaturated = 32'h8;
+
   localparam int WriteSpace = 8192;
   localparam int BeatSpace = 32768;
   localparam int RecordSpace = 65536;
@@ -37,8 +41,12 @@
   localparam int FailLimit = 20;
   localparam int HoldCycles = 240;
   localparam int SweepEarliest = -6;
+  localparam int SettleCycles = 20;
+  localparam int ClearSweepSteps = 9;
+  localparam int ClearSweepApbCycles = 11;
 
-  localparam string CaseRoot = "tests/cases/";
+  // the bench runs from the project's root on the patched copy's cases
+  localparam string CaseRoot = "build/eco/src/tests/cases/";
 
   // ports
   logic clk = 1'b0;
@@ -105,7 +113,8 @@
   logic [63:0] reg_writes [0:WriteSpace-1];
   logic [131:0] beats [0:BeatSpace-1];
   logic [127:0] expected [0:RecordSpace-1];
-  logic [63:0] status_expected [0:5];
+  logic [63:0] status_expected [0:6];
+  logic [63:0] saturation_words [0:PairSpace];
   logic [63:0] marks [0:MarkSpace-1];
   logic [63:0] rewrites [0:WriteSpace-1];
   logic [255:0] readback [0:EntryCount];
@@ -116,6 +125,7 @@
   int mark_count = 0;
   int rewrite_count = 0;
   bit pause_present = 1'b0;
+  int saturation_count = 0;
 
   // scoreboard
   int error_count = 0;
@@ -475,8 +485,8 @@
     expected_count = int'(expected[0]);
     if (reg_write_count >= WriteSpace || beat_count >= BeatSpace || expected_count >= RecordSpace)
       abort($sformatf("case %s too large for the bench arrays", name));
-    if (status_expected[0] != 64'd5)
-      abort($sformatf("status.hex of %s holds %0d entries, not 5", name, status_expected[0]));
+    if (status_expected[0] != 64'd6)
+      abort($sformatf("status.hex of %s holds %0d entries, not 6", name, status_expected[0]));
     lasts_due = 0;
     for (int n = 1; n <= expected_count; n++) begin
       if (expected[n][96] !== (expected[n][127] && (n == expected_count || !expected[n + 1][127])) ||
@@ -497,6 +507,14 @@
     end
     if (file_present({folder, "readback.hex"}))
       $readmemh({folder, "readback.hex"}, readback);
+    saturation_count = 0;
+    if (file_present({folder, "saturated.hex"})) begin
+      $readmemh({folder, "saturated.hex"}, saturation_words);
+      saturation_count = int'(saturation_words[0]);
+      if (saturation_count != lasts_due)
+        abort($sformatf("saturated.hex of %s holds %0d region pairs, expect.hex %0d", name, saturation_count,
+                        lasts_due));
+    end
     pause_present = file_present({folder, "pause.hex"});
     if (pause_present) begin
       $readmemh({folder, "pause.hex"}, pause);
@@ -716,11 +734,24 @@
     check_counter(RegDiscardCount, "DISCARD_COUNT", status_expected[3]);
     check_counter(RegRegionCount, "REGION_COUNT", status_expected[4]);
     apb_read(RegStatus, data);
-    $display("status STATUS %03b (OVERRUN expected %0d, BUSY and LOADED 0)", data[2:0], status_expected[5]);
+    $display("status STATUS %04b (OVERRUN expected %0d, SATURATED %0d, BUSY and LOADED 0)", data[3:0],
+             status_expected[5], status_expected[6]);
     if (data[1:0] !== 2'b00)
       fail($sformatf("STATUS reads %08h at the end, BUSY or LOADED still set", data));
     if (status_expected[5] != '1 && data[2] !== status_expected[5][0])
       fail($sformatf("STATUS.OVERRUN reads %b, expected %0d", data[2], status_expected[5]));
+    if (data[3] !== status_expected[6][0])
+      fail($sformatf("STATUS.SATURATED reads %b, expected %0d", data[3], status_expected[6]));
+  endtask
+
+  // SATURATED clears by a write of 1 to bit 3 alone, and OVERRUN stays
+  task automatic clear_saturated();
+    logic [31:0] overrun;
+    overrun = status_expected[5] == 64'd1 ? StatusOverrun : 32'h0;
+    apb_write(RegStatus, ~(StatusOverrun | StatusSaturated));
+    apb_expect(RegStatus, overrun | StatusSaturated, 32'hC, "STATUS after writing 1 to every bit but 2 and 3");
+    apb_write(RegStatus, StatusSaturated);
+    apb_expect(RegStatus, overrun, 32'hC, "STATUS after writing 1 to bit 3");
   endtask
 
   // any write clears a counter
@@ -774,6 +805,8 @@
     stream_beats(0, beat_count);
     finish_records();
     check_status();
+    if (status_expected[6] == 64'd1)
+      clear_saturated();
     clear_counters();
   endtask
 
@@ -891,6 +924,8 @@
     join
     finish_records();
     check_status();
+    if (status_expected[6] == 64'd1)
+      clear_saturated();
     stall_saturation();
   endtask
 
@@ -1131,7 +1166,7 @@
       if (n == mark_count) begin
         apb_expect(RegRegionCount, 32'h0, '1, "REGION_COUNT after a core reset");
         apb_expect(RegDiscardCount, 32'h0, '1, "DISCARD_COUNT after a core reset");
-        apb_expect(RegStatus, 32'h0, 32'h7, "STATUS after a core reset");
+        apb_expect(RegStatus, 32'h0, 32'hF, "STATUS after a core reset");
       end
       start = mark;
     end
@@ -1156,7 +1191,7 @@
     repeat (4)
       @(posedge apb_clk);
     apb_write(RegCtrl, 32'h1);
-    apb_expect(RegStatus, 32'h0, 32'h3, {what, ": STATUS after the core reset"});
+    apb_expect(RegStatus, 32'h0, 32'hF, {what, ": STATUS after the core reset"});
     apb_expect(RegRegionCount, 32'h0, '1, {what, ": REGION_COUNT after the core reset"});
     if (ignored != ignored_before)
       fail($sformatf("%s: %0d records after the core reset before the next region pair streamed", what,
@@ -1599,7 +1634,7 @@
 
     check_identity();
     apb_expect(RegCtrl, 32'h0, 32'h1, "CTRL after reset");
-    apb_expect(RegStatus, 32'h0, 32'h7, "STATUS after reset");
+    apb_expect(RegStatus, 32'h0, 32'hF, "STATUS after reset");
     apb_expect(RegStallCount, 32'h0, '1, "STALL_COUNT after reset");
     apb_expect(RegClampCount, 32'h0, '1, "CLAMP_COUNT after reset");
     apb_expect(RegDiscardCount, 32'h0, '1, "DISCARD_COUNT after reset");
@@ -1613,6 +1648,198 @@
     check_status();
   endtask
 
+  // SATURATED
+  function automatic string site_names(input logic [63:0] word);
+    string names = "";
+    string parts [5] = '{"force unit lane 0", "force unit lane 1", "neighbor sums lane 0", "neighbor sums lane 1",
+                         "home sums"};
+    for (int site = 0; site < 5; site++)
+      if (word[site])
+        names = {names, pick(names == "", "", ", "), parts[site]};
+    if (names == "")
+      names = "no clamp";
+    if (word[8])
+      names = {names, ", overrun"};
+    return names;
+  endfunction
+
+  function automatic int records_through_pair(input int pairs);
+    int lasts = 0;
+    if (pairs == 0)
+      return 0;
+    for (int n = 1; n <= expected_count; n++) begin
+      lasts += int'(expected[n][96]);
+      if (lasts == pairs)
+        return n;
+    end
+    return expected_count;
+  endfunction
+
+  function automatic int beats_through_pair(input int pairs);
+    return pairs == 0 ? 0 : beats_through_set(2 * pairs);
+  endfunction
+
+  task automatic find_pair(input logic [63:0] word, output int pair);
+    for (pair = 0; pair < saturation_count; pair++)
+      if (saturation_words[pair + 1] == word)
+        return;
+    abort($sformatf("the saturation case has no region pair with saturation word %0h", word));
+  endtask
+
+  // one region pair of the case streamed again, its records compared
+  task automatic replay_pair(input int pair);
+    received = records_through_pair(pair);
+    stream_beats(beats_through_pair(pair), beats_through_pair(pair + 1));
+    wait_records(records_through_pair(pair + 1));
+    repeat (SettleCycles)
+      @(posedge clk);
+  endtask
+
+  // bits 2 and 3 clear independently, each by a write of 1 to itself
+  task automatic check_pair_status(input int pair);
+    logic [63:0] word;
+    logic [31:0] want;
+    logic [31:0] data;
+    string what;
+    word = saturation_words[pair + 1];
+    want = (word[4:0] != '0 ? StatusSaturated : 32'h0) | (word[8] ? StatusOverrun : 32'h0);
+    what = $sformatf("saturation region pair %0d (%s)", pair, site_names(word));
+    apb_read(RegStatus, data);
+    $display("%s: STATUS %04b", what, data[3:0]);
+    if (data[3:0] !== want[3:0])
+      fail($sformatf("%s: STATUS reads %08h, expected %08h", what, data, want));
+    if (word[8]) begin
+      apb_write(RegStatus, ~StatusOverrun);
+      apb_expect(RegStatus, StatusOverrun, 32'hF, {what, ": STATUS after writing 1 to every bit but 2"});
+      apb_write(RegStatus, StatusOverrun);
+    end else begin
+      apb_write(RegStatus, ~StatusSaturated);
+      apb_expect(RegStatus, want, 32'hF, {what, ": STATUS after writing 1 to every bit but 3"});
+      apb_write(RegStatus, StatusSaturated);
+    end
+    apb_expect(RegStatus, 32'h0, 32'hF, {what, ": STATUS after clearing"});
+  endtask
+
+  // A read and a write of STATUS started at the same point are served in the same core cycle. The read sees
+  // SATURATED from the edge after the set, and the write clears it unless the set comes in its own cycle, so exactly
+  // one of the two sees the set wherever it falls. The region pair moves by one core cycle a step against the access.
+  task automatic clear_trial(input int pair, input int step, input bit write, output bit seen);
+    logic [31:0] data;
+    logic error;
+    bit abandoned;
+    int cycles;
+    received = records_through_pair(pair);
+    @(negedge apb_clk);
+    fork
+      begin
+        repeat (step)
+          @(negedge clk);
+        stream_beats(beats_through_pair(pair), beats_through_pair(pair + 1));
+      end
+      begin
+        repeat (ClearSweepApbCycles)
+          @(negedge apb_clk);
+        apb_transfer(write, RegStatus, StatusSaturated, data, error, abandoned, cycles);
+        if (error !== 1'b0 || abandoned)
+          fail($sformatf("clear sweep step %0d: STATUS %s ended with PSLVERR %b or abandoned", step,
+                         pick(write, "write", "read"), error));
+      end
+    join
+    wait_records(records_through_pair(pair + 1));
+    repeat (SettleCycles)
+      @(posedge clk);
+    if (write)
+      apb_read(RegStatus, data);
+    seen = data[3];
+    apb_write(RegStatus, StatusSaturated);
+    apb_expect(RegStatus, 32'h0, 32'hF, $sformatf("clear sweep step %0d: STATUS after clearing", step));
+  endtask
+
+  task automatic clear_sweep(input int pair);
+    bit read_seen [ClearSweepSteps];
+    bit write_seen;
+    int falls = 0;
+    set_apb_period(4.0 * core_period_ns);
+    repeat (4)
+      @(negedge apb_clk);
+    for (int step = 0; step < ClearSweepSteps; step++) begin
+      clear_trial(pair, step, 1'b0, read_seen[step]);
+      clear_trial(pair, step, 1'b1, write_seen);
+      $display("clear sweep step %0d: a read sees SATURATED %b, a write of 1 leaves it %b", step, read_seen[step],
+               write_seen);
+      if (read_seen[step] == write_seen)
+        fail($sformatf("clear sweep step %0d: a read saw SATURATED %b and a write of 1 at the same point left it %b",
+                       step, read_seen[step], write_seen));
+      if (step > 0 && read_seen[step] != read_seen[step - 1])
+        falls++;
+    end
+    if (!read_seen[0] || read_seen[ClearSweepSteps - 1] || falls != 1)
+      fail("the clear sweep did not cross the cycle where SATURATED rises once");
+  endtask
+
+  // a core reset while every slot clamps, then a read in the first cycle after it
+  task automatic reset_with_clamps(input int busy_pair, input int quiet_pair);
+    logic [31:0] data;
+    int polls = 0;
+    collecting = 1'b0;
+    stream_beats(beats_through_pair(busy_pair), beats_through_pair(busy_pair + 1));
+    data = '0;
+    while (data[3] !== 1'b1 && polls < 100) begin
+      apb_read(RegStatus, data);
+      polls++;
+    end
+    $display("core reset %0d STATUS reads into the clamping region pair, STATUS %04b", polls, data[3:0]);
+    if (data[3] !== 1'b1 || data[0] !== 1'b1)
+      fail($sformatf("STATUS reads %08h before the core reset, expected SATURATED and BUSY", data));
+    pulse_core_reset();
+    apb_expect(RegStatus, 32'h0, 32'hF, "STATUS in the first cycle after a core reset during clamps");
+    apb_write(RegCtrl, 32'h1);
+    collecting = 1'b1;
+    replay_pair(quiet_pair);
+    apb_expect(RegStatus, 32'h0, 32'hF, "STATUS after a region pair without clamps that follows the core reset");
+  endtask
+
+  task automatic apb_reset_kept(input int pair);
+    replay_pair(pair);
+    apb_expect(RegStatus, StatusSaturated, 32'hF, "STATUS before an APB reset");
+    pulse_apb_reset();
+    apb_expect(RegStatus, StatusSaturated, 32'hF, "STATUS in the first cycle after an APB reset");
+    apb_write(RegStatus, StatusSaturated);
+    apb_expect(RegStatus, 32'h0, 32'hF, "STATUS after clearing, after the APB reset");
+  endtask
+
+  task automatic saturation_trials();
+    int sweep_pair;
+    int busy_pair;
+    int quiet_pair;
+    int home_pair;
+    read_case("saturation");
+    if (saturation_count == 0)
+      abort("saturation case has no saturated.hex");
+    received = 0;
+    lasts_seen = 0;
+    load_registers();
+    for (int pair = 0; pair < saturation_count; pair++) begin
+      replay_pair(pair);
+      check_pair_status(pair);
+    end
+    check_status();
+
+    find_pair(64'h1, sweep_pair);
+    find_pair(64'h0, quiet_pair);
+    find_pair(64'h10, home_pair);
+    find_pair(64'h1F, busy_pair);
+    set_apb_period(ApbTrueNs);
+    reset_with_clamps(busy_pair, quiet_pair);
+    apb_reset_kept(home_pair);
+    clear_sweep(sweep_pair);
+  endtask
+
+  task automatic run_drops();
+    run_plain("drops");
+    saturation_trials();
+  endtask
+
   // run selection
   initial begin
     start_clocks();
@@ -1624,7 +1851,8 @@
       "tables": run_tables();
       "backpressure": run_backpressure();
       "short_sets": run_short_sets();
-      "self_region", "drops", "extremes", "lanes1": run_plain(test_name);
+      "self_region", "extremes", "lanes1": run_plain(test_name);
+      "drops": run_drops();
       "framing": run_framing();
       "core_reset": run_core_reset();
       "apb_reset": run_apb_reset();
--- a/tb/reset_tb.sv
+++ b/tb/reset_tb.sv
@@ -11,7 +11,7 @@
   localparam int RecordWaitLimit = 2000;
   localparam int ReportLimit = 3;
 
-  localparam logic [31:0] IdValue = 32'h50FE_0002;
+  localparam logic [31:0] IdValue = 32'h50FE_0102;
   localparam logic [11:0] RegId = 12'h000;
   localparam logic [11:0] RegCtrl = 12'h004;
   localparam logic [11:0] RegStatus = 12'h008;
