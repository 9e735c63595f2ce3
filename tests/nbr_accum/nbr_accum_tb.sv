module nbr_accum_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int EntryCount = 256;
  localparam int ResetCycles = 4;
  localparam int IdleCycles = 64;
  localparam int BusyWaitLimit = 64;
  localparam int RunLimitCycles = 1000000;

  // measured once against a known entry: the data of a drain read is at drain_x, drain_y and drain_z in the third
  // cycle after the cycle that presents drain_read and drain_k
  localparam int DrainLatency = 3;

  // a slot's clamp shows at saturate_event in the fourth cycle after the cycle that presents the slot
  localparam int SaturateLatency = 4;

  typedef enum int {ValuesModerate, ValuesMixed} value_mode;

  typedef struct {
    longint due;
    int entry;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
  } drain_check;

  // ports
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic lane_valid = 1'b0;
  logic [7:0] lane_k = '0;
  logic lane_zero = 1'b0;
  logic lane_kept = 1'b0;
  logic [31:0] lane_x = '0;
  logic [31:0] lane_y = '0;
  logic [31:0] lane_z = '0;
  logic drain_read = 1'b0;
  logic [7:0] drain_k = '0;
  logic [31:0] drain_x;
  logic [31:0] drain_y;
  logic [31:0] drain_z;
  logic busy;
  logic saturate_event;

  pfe_nbr_accum dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_k(lane_k),
    .lane_zero(lane_zero),
    .lane_kept(lane_kept),
    .lane_x(lane_x),
    .lane_y(lane_y),
    .lane_z(lane_z),
    .drain_read(drain_read),
    .drain_k(drain_k),
    .drain_x(drain_x),
    .drain_y(drain_y),
    .drain_z(drain_z),
    .busy(busy),
    .saturate_event(saturate_event)
  );

  real period_ns = 0.714;
  int unsigned seed = 1;
  bit trace = 1'b0;

  always #(period_ns / 2.0) clk = ~clk;

  // bench state
  string case_name = "reset";
  string pair_name = "";
  longint cycle = 0;
  longint last_issue[EntryCount];
  logic [31:0] model_x[EntryCount];
  logic [31:0] model_y[EntryCount];
  logic [31:0] model_z[EntryCount];
  bit model_known[EntryCount];
  drain_check pending[$];
  bit clamp_due[longint];
  int clamp_count = 0;
  value_mode values = ValuesModerate;
  int bubble_entries = 1;
  int pair_count = 0;
  int slot_count = 0;
  int kept_count = 0;
  int check_count = 0;
  int stall_count = 0;
  bit expect_idle = 1'b0;
  logic busy_sampled = 1'bx;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s: %s (cycle %0d, region pair %0d, %s)", case_name, reason, cycle, pair_count, pair_name);
    $fatal(1, "nbr_accum_tb: %s", reason);
  endfunction

  function automatic logic [31:0] subtract_saturated(logic [31:0] old, logic [31:0] force_value);
    logic [32:0] difference;
    difference = {old[31], old} - {force_value[31], force_value};
    if (difference[32] != difference[31])
      return difference[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    return difference[31:0];
  endfunction

  function automatic bit subtract_clamps(logic [31:0] old, logic [31:0] force_value);
    logic [32:0] difference;
    difference = {old[31], old} - {force_value[31], force_value};
    return difference[32] != difference[31];
  endfunction

  // kept forces, moderate ones never saturate a sum of 128 slots
  function automatic logic [31:0] random_force();
    int pick;
    if (values == ValuesModerate)
      return 32'($signed($urandom_range(32'h00FF_FFFF)) - 32'sh0080_0000);
    pick = $urandom_range(99);
    if (pick < 50)
      return 32'($signed($urandom_range(32'h03FF_FFFF)) - 32'sh0200_0000);
    if (pick < 80)
      return $urandom;
    case ($urandom_range(5))
      0: return 32'h8000_0000;
      1: return 32'h7FFF_FFFF;
      2: return 32'h8000_0001;
      3: return 32'hFFFF_FFFF;
      4: return 32'h0000_0001;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // checks at the middle of each cycle
  always @(negedge clk) begin
    busy_sampled = busy;
    if (expect_idle && busy !== 1'b0)
      fail($sformatf("busy is %b with no slot", busy));
    while (pending.size() != 0 && pending[0].due <= cycle) begin
      drain_check check;
      check = pending.pop_front();
      if (check.due != cycle)
        fail("bench: drain check out of order");
      if (drain_x !== check.x || drain_y !== check.y || drain_z !== check.z)
        fail($sformatf("entry %0d: expected x %08h y %08h z %08h, drained x %08h y %08h z %08h", check.entry,
          check.x, check.y, check.z, drain_x, drain_y, drain_z));
      check_count++;
    end
    if (clamp_due.exists(cycle)) begin
      if (saturate_event !== clamp_due[cycle])
        fail($sformatf("saturate_event is %b for the slot of cycle %0d, expected %b", saturate_event,
          cycle - SaturateLatency, clamp_due[cycle]));
      clamp_due.delete(cycle);
    end
  end

  initial begin
    repeat (RunLimitCycles) @(posedge clk);
    fail($sformatf("watchdog: run longer than %0d cycles", RunLimitCycles));
  end

  // inputs change a quarter period after the edge, so that no simulator sees them race the edge
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns / 4.0);
    cycle++;
  endtask

  // a bubble carries stale tags and a zero force, as a lane output does
  task automatic bubble(bit read = 1'b0, int entry = 0);
    lane_valid = 1'b0;
    lane_k = 8'($urandom_range(bubble_entries - 1));
    lane_zero = 1'($urandom);
    lane_kept = 1'b0;
    lane_x = '0;
    lane_y = '0;
    lane_z = '0;
    drain_read = read;
    drain_k = read ? 8'(entry) : 8'($urandom);
    clamp_due[cycle + SaturateLatency] = 1'b0;
    next_cycle();
  endtask

  // one slot, after the bubbles of the stall rule
  task automatic slot(int entry, bit zero, bit kept);
    logic [31:0] force_x;
    logic [31:0] force_y;
    logic [31:0] force_z;
    logic [31:0] old_x;
    logic [31:0] old_y;
    logic [31:0] old_z;

    while (cycle - last_issue[entry] inside {2, 3}) begin
      stall_count++;
      bubble();
    end
    if (!zero && !model_known[entry])
      fail($sformatf("bench: slot with i > 0 on entry %0d, which no slot with i = 0 has written", entry));

    force_x = kept ? random_force() : '0;
    force_y = kept ? random_force() : '0;
    force_z = kept ? random_force() : '0;
    old_x = zero ? '0 : model_x[entry];
    old_y = zero ? '0 : model_y[entry];
    old_z = zero ? '0 : model_z[entry];
    model_x[entry] = subtract_saturated(old_x, force_x);
    model_y[entry] = subtract_saturated(old_y, force_y);
    model_z[entry] = subtract_saturated(old_z, force_z);
    model_known[entry] = 1'b1;

    // only a slot that writes back can clamp
    clamp_due[cycle + SaturateLatency] = (kept || zero) && (subtract_clamps(old_x, force_x) ||
      subtract_clamps(old_y, force_y) || subtract_clamps(old_z, force_z));
    clamp_count += int'(clamp_due[cycle + SaturateLatency]);
    if (trace)
      $display("slot cycle %0d k %0d zero %b kept %b force %08h %08h %08h entry %08h %08h %08h", cycle, entry,
        zero, kept, force_x, force_y, force_z, model_x[entry], model_y[entry], model_z[entry]);

    lane_valid = 1'b1;
    lane_k = 8'(entry);
    lane_zero = zero;
    lane_kept = kept;
    lane_x = force_x;
    lane_y = force_y;
    lane_z = force_z;
    drain_read = 1'b0;
    drain_k = 8'($urandom);
    last_issue[entry] = cycle;
    slot_count++;
    kept_count += kept;
    next_cycle();
  endtask

  task automatic read_entry(int entry);
    if (!model_known[entry])
      fail($sformatf("bench: drain of entry %0d, which no slot has written", entry));
    pending.push_back('{cycle + longint'(DrainLatency), entry, model_x[entry], model_y[entry], model_z[entry]});
    bubble(1'b1, entry);
  endtask

  // the drain starts in the cycle after busy is seen low, and reads one entry per cycle
  task automatic drain(int first, int last, int gap_share = 0);
    int waited = 0;
    do begin
      bubble();
      waited++;
      if (waited > BusyWaitLimit)
        fail($sformatf("busy still high %0d cycles after the last slot", BusyWaitLimit));
    end while (busy_sampled !== 1'b0);

    for (int entry = first; entry <= last; entry++) begin
      if ($urandom_range(99) < gap_share)
        bubble();
      read_entry(entry);
    end
    repeat (DrainLatency + 1) bubble();
    if (pending.size() != 0)
      fail("bench: drain checks left over");
  endtask

  // one region pair of homes x entries slots, with kept shares in percent and gaps of 1 to gap_max cycles
  task automatic region_pair(int homes, int entries, int kept_share, int zero_kept_share, int gap_share = 0,
                             int gap_max = 1);
    pair_count++;
    pair_name = $sformatf("%0d homes x %0d entries", homes, entries);
    bubble_entries = entries;
    for (int home = 0; home < homes; home++)
      for (int entry = 0; entry < entries; entry++) begin
        if ($urandom_range(99) < gap_share)
          repeat ($urandom_range(gap_max, 1)) bubble();
        slot(entry, home == 0, $urandom_range(99) < (home == 0 ? zero_kept_share : kept_share));
      end
    drain(0, entries - 1, gap_share);
    repeat ($urandom_range(8, 2)) bubble();
  endtask

  // one entry per home particle: K kept, D dropped, _ one bubble, which the stall rule stretches to three
  task automatic pattern_pair(string pattern);
    int home = 0;
    pair_count++;
    pair_name = $sformatf("pattern %s", pattern);
    bubble_entries = 1;
    foreach (pattern[position])
      case (pattern[position])
        "K", "D": begin
          slot(0, home == 0, pattern[position] == "K");
          home++;
        end
        "_": bubble();
        default: fail($sformatf("bench: pattern %s", pattern));
      endcase
    drain(0, 0);
    repeat ($urandom_range(8, 2)) bubble();
  endtask

  task automatic idle(int cycles);
    expect_idle = 1'b1;
    bubble_entries = EntryCount;
    repeat (cycles) bubble();
    expect_idle = 1'b0;
  endtask

  int case_pairs;
  int case_slots;
  int case_checks;

  task automatic begin_case(string name);
    case_name = name;
    case_pairs = pair_count;
    case_slots = slot_count;
    case_checks = check_count;
  endtask

  task automatic end_case();
    $display("pass  %s: %0d region pairs, %0d slots, %0d entries checked", case_name, pair_count - case_pairs,
      slot_count - case_slots, check_count - case_checks);
  endtask

  string patterns[] = '{
    "K", "D", "KK", "DK", "KD", "DD", "KDK", "DKD", "KDDK", "KDDDK", "DDDDK", "KKDKK", "K_DK", "K_DDK", "K_DDDK",
    "K_D_K", "K__DK", "K___DK", "K_DKDK", "K_D", "KD_D", "KK_D", "D_DK", "D_K", "D_DDK", "KD_DK", "KD_K", "KKK_DDD_KKK",
    "KDK_DKDK_DDK", "K_DKD_DDK_K", "DK_D_DK_DDDK", "K_D_D_D_K", "KDDDDDDDDK_DDDDDDDDK", "D_D_D_D", "K_DK_DK_DK_DK_DK"
  };

  int sizes[] = '{2, 3, 4, 8};

  initial begin
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    foreach (last_issue[entry])
      last_issue[entry] = -100;
    foreach (model_known[entry])
      model_known[entry] = 1'b0;
    $display("seed %0d", seed);

    // reset, then no slot
    repeat (ResetCycles) next_cycle();
    rst = 1'b0;
    next_cycle();
    case_name = "idle";
    idle(IdleCycles);
    $display("pass  idle: busy low for %0d cycles without a slot", IdleCycles);

    // m = 1, directed runs of dropped slots after gaps and at distance 1
    begin_case("m1_patterns");
    values = ValuesModerate;
    foreach (patterns[index])
      pattern_pair(patterns[index]);
    end_case();

    // m = 1, random drops and credit waits
    begin_case("m1_random");
    for (int pair = 0; pair < 48; pair++) begin
      values = pair % 4 == 3 ? ValuesMixed : ValuesModerate;
      region_pair($urandom_range(64, 2), 1, $urandom_range(90, 10), 50, 30, 8);
    end
    region_pair(128, 1, 50, 50, 20, 12);
    end_case();

    // m = 2, 3, 4 and 8, some with random gaps
    foreach (sizes[index]) begin
      begin_case($sformatf("m%0d", sizes[index]));
      values = ValuesModerate;
      region_pair(128, sizes[index], 50, 50);
      region_pair(128, sizes[index], 30, 70, 10, 6);
      values = ValuesMixed;
      region_pair(128, sizes[index], 70, 30, 5, 3);
      region_pair($urandom_range(32, 2), sizes[index], 50, 50, 20, 4);
      end_case();
    end

    // sizes that change from one region pair to the next, leaving the entries above m as they were
    begin_case("m_mixed");
    for (int pair = 0; pair < 12; pair++) begin
      values = pair % 2 == 1 ? ValuesMixed : ValuesModerate;
      region_pair($urandom_range(24, 2), $urandom_range(16, 1), $urandom_range(90, 10), 50, 10, 5);
    end
    end_case();

    // full-size entries with the workload's kept share
    begin_case("full_size");
    values = ValuesMixed;
    region_pair(128, EntryCount, 17, 17);
    values = ValuesModerate;
    region_pair(128, EntryCount, 17, 17, 1, 3);
    end_case();

    // a smaller region pair after the full-size one, then every entry
    begin_case("every_entry");
    region_pair(16, 4, 50, 50);
    pair_name = "every entry";
    drain(0, EntryCount - 1);
    end_case();

    case_name = "idle_end";
    pair_name = "";
    idle(IdleCycles);
    $display("pass  idle_end: busy low for %0d cycles without a slot", IdleCycles);

    $display("%0d region pairs, %0d slots (%0d kept), %0d stall bubbles, %0d entries checked, %0d cycles",
      pair_count, slot_count, kept_count, stall_count, check_count, cycle);
    $display("%0d slots clamped a sum, each with saturate_event and no other", clamp_count);
    if (clamp_count == 0)
      fail("no slot clamped a sum");
    $display("BENCH PASS");
    $finish;
  end

endmodule
