module pfe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // metal revision 1 in bits 15:8
  localparam logic [31:0] IdValue = 32'h50FE_0102;

  localparam logic [11:0] RegId = 12'h000;
  localparam logic [11:0] RegCtrl = 12'h004;
  localparam logic [11:0] RegStatus = 12'h008;
  localparam logic [11:0] RegCutoffLow = 12'h00C;
  localparam logic [11:0] RegCutoffHigh = 12'h010;
  localparam logic [11:0] RegTableBase = 12'h014;
  localparam logic [11:0] RegDiscardCount = 12'h018;
  localparam logic [11:0] RegClampCount = 12'h01C;
  localparam logic [11:0] RegStallCount = 12'h020;
  localparam logic [11:0] RegRegionCount = 12'h024;
  localparam logic [11:0] RegUnlisted = 12'h030;
  localparam logic [11:0] RegWinSel = 12'h040;
  localparam logic [11:0] RegWinCmd = 12'h044;
  localparam logic [11:0] RegWinData = 12'h060;

  localparam logic [31:0] StatusOverrun = 32'h4;
  localparam logic [31:0] StatusSaturated = 32'h8;

  localparam int WriteSpace = 8192;
  localparam int BeatSpace = 32768;
  localparam int RecordSpace = 65536;
  localparam int PairSpace = 512;
  localparam int MarkSpace = 64;
  localparam int EntryCount = 160;
  localparam int LaneCount = 2;

  localparam real ResetNs = 80.0;
  localparam real ApbTrueNs = 10.0;
  localparam real ApbFastNs = 2.0;
  localparam real ApbLoadNs = 1.0;
  localparam int ResetActEdges = 3;
  localparam int ApbWaitLimit = 2000;
  localparam longint IdleLimit = 200000;
  localparam int FailLimit = 20;
  localparam int HoldCycles = 240;
  localparam int SweepEarliest = -6;
  localparam int SettleCycles = 20;
  localparam int ClearSweepSteps = 9;
  localparam int ClearSweepApbCycles = 11;

  localparam string CaseRoot = "tests/cases/";

  // ports
  logic clk = 1'b0;
  logic rst_n;
  logic apb_clk = 1'b0;
  logic apb_rst_n;
  logic part_valid = 1'b0;
  logic [127:0] part_data = '0;
  logic part_first = 1'b0;
  logic part_last = 1'b0;
  logic part_self = 1'b0;
  logic part_ready;
  logic force_valid;
  logic [127:0] force_data;
  logic force_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .part_valid(part_valid),
    .part_data(part_data),
    .part_first(part_first),
    .part_last(part_last),
    .part_self(part_self),
    .part_ready(part_ready),
    .force_valid(force_valid),
    .force_data(force_data),
    .force_ready(force_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  string case_name = "";
  int unsigned seed = 1;
  real core_period_ns = 0.714;
  real core_half_ns = 0.357;
  real apb_half_ns = 5.0;

  // case data
  logic [63:0] reg_writes [0:WriteSpace-1];
  logic [131:0] beats [0:BeatSpace-1];
  logic [127:0] expected [0:RecordSpace-1];
  logic [63:0] status_expected [0:6];
  logic [63:0] saturation_words [0:PairSpace];
  logic [63:0] marks [0:MarkSpace-1];
  logic [63:0] rewrites [0:WriteSpace-1];
  logic [255:0] readback [0:EntryCount];
  logic [63:0] pause [0:3];
  int reg_write_count = 0;
  int beat_count = 0;
  int expected_count = 0;
  int mark_count = 0;
  int rewrite_count = 0;
  bit pause_present = 1'b0;
  int saturation_count = 0;

  // scoreboard
  int error_count = 0;
  bit collecting = 1'b0;
  int received = 0;
  int ignored = 0;
  int beats_sent = 0;
  int held_cycles = 0;
  int longest_hold = 0;
  longint core_cycle = 0;
  longint last_progress = 0;
  bit previous_kind = 1'b1;
  int lasts_due = 0;
  int lasts_seen = 0;
  longint last_taken_cycle = -1;
  int behind_due = -1;
  int behind_seen = 0;
  int pair_index = -1;
  longint pair_first_cycle [0:PairSpace-1];
  longint pair_last_cycle [0:PairSpace-1];
  int pair_homes [0:PairSpace-1];
  int pair_neighbors [0:PairSpace-1];
  realtime stream_start_ns = -1.0;  // the loader accepts the first particle beat after the register loading
  realtime stream_end_ns = -1.0;    // the force port accepts the last expected record

  // stimulus modes
  bit stream_gaps = 1'b0;
  bit ready_throttle = 1'b0;
  bit garbage = 1'b0;
  int unsigned stream_state = 1;
  int unsigned ready_state = 2;
  int unsigned apb_state = 3;
  int unsigned garbage_state = 4;
  int gap_left = 0;
  int ready_low_left = 0;
  int unsigned ready_roll = 0;
  bit ready_manual = 1'b0;
  bit tail_holds = 1'b0;
  int tail_record = -1;
  int tail_low = 0;
  int tail_high = 0;
  int tail_trials [2] = '{0, 0};

  // reset tracking
  int core_reset_edges = 0;
  bit core_reset_done = 1'b0;
  int apb_reset_edges = 0;
  bit apb_reset_done = 1'b0;
  real apb_free_at = -1.0;
  bit force_hold_armed = 1'b0;
  logic [127:0] force_held = '0;
  bit prdata_known = 1'b0;
  logic [31:0] prdata_held = '0;

  function automatic int unsigned draw(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // a conditional on string literals would pad them to one width
  function automatic string pick(input bit condition, input string chosen, input string other);
    if (condition)
      return chosen;
    return other;
  endfunction

  function automatic string describe(input logic [127:0] record);
    return $sformatf("%s %0d%s fx %0d fy %0d fz %0d (%032h)", pick(record[127], "neighbor", "home"), record[126:118],
                     pick(record[96], " LAST", ""), $signed(record[31:0]), $signed(record[63:32]),
                     $signed(record[95:64]), record);
  endfunction

  task automatic fail(input string reason);
    error_count++;
    $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, reason, $realtime);
    if (error_count >= FailLimit) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, error_count);
      $fatal(1, "pfe_tb: too many failures");
    end
  endtask

  task automatic abort(input string reason);
    $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, reason, $realtime);
    $fatal(1, "pfe_tb: %s", reason);
  endtask

  // clocks
  task automatic start_clocks();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.714;
    core_half_ns = core_period_ns / 2.0;
    stream_state = 32'h9E37_79B9 ^ seed;
    ready_state = 32'h85EB_CA6B ^ (seed * 3);
    apb_state = 32'hC2B2_AE35 ^ (seed * 5);
    garbage_state = 32'h27D4_EB2F ^ (seed * 7);
    fork
      forever #(core_half_ns) clk = ~clk;
      begin
        #(1.3 + (seed % 7) * 0.11);
        forever #(apb_half_ns) apb_clk = ~apb_clk;
      end
    join_none
  endtask

  task automatic set_apb_period(input real period_ns);
    apb_half_ns = period_ns / 2.0;
  endtask

  // core side monitor, scoreboard and cycle count
  task automatic take_record(input logic [127:0] record);
    logic [127:0] want;
    if (received >= expected_count) begin
      fail($sformatf("extra record %0d beyond the %0d expected: %s", received, expected_count, describe(record)));
      received++;
      return;
    end
    want = expected[received + 1];
    if (record !== want)
      fail($sformatf("record %0d: expected %s, received %s", received, describe(want), describe(record)));
    if (record[96] !== want[96])
      fail($sformatf("record %0d: LAST %b, expected %b", received, record[96], want[96]));
    if (record[96] === 1'b1)
      lasts_seen++;
    if (behind_due >= 0 && received == behind_due + 1) begin
      if (core_cycle != last_taken_cycle + 1)
        fail($sformatf("record %0d, the next region pair's first, came %0d cycles after the held LAST record",
                       received, core_cycle - last_taken_cycle));
      else
        behind_seen++;
      behind_due = -1;
    end
    if (want[96])
      last_taken_cycle = core_cycle;
    if (pair_index < 0 || (!want[127] && previous_kind)) begin
      pair_index++;
      if (pair_index < PairSpace) begin
        pair_homes[pair_index] = 0;
        pair_neighbors[pair_index] = 0;
      end
    end
    if (pair_index < PairSpace) begin
      if (!want[127]) begin
        if (pair_homes[pair_index] == 0)
          pair_first_cycle[pair_index] = core_cycle;
        pair_last_cycle[pair_index] = core_cycle;
        pair_homes[pair_index]++;
      end else begin
        pair_neighbors[pair_index]++;
      end
    end
    previous_kind = want[127];
    received++;
  endtask

  always @(posedge clk) begin
    if (core_reset_done) begin
      if ($isunknown(part_ready) || $isunknown(force_valid))
        fail($sformatf("unknown control output: part_ready %b force_valid %b", part_ready, force_valid));
      else if (force_valid && $isunknown(force_data))
        fail($sformatf("unknown force_data with force_valid: %h", force_data));
    end

    if (!rst_n && core_reset_edges >= ResetActEdges) begin
      if (part_ready !== 1'b0)
        fail("part_ready is not low while the core is in reset");
      if (force_valid !== 1'b0)
        fail("force_valid is not low while the core is in reset");
    end

    if (force_hold_armed && rst_n) begin
      if (force_valid !== 1'b1)
        fail("force_valid fell while force_ready was low");
      else if (force_data !== force_held)
        fail($sformatf("force_data changed while force_ready was low: %s became %s", describe(force_held),
                       describe(force_data)));
    end
    force_hold_armed = core_reset_done && rst_n && force_valid === 1'b1 && !force_ready;
    force_held = force_data;

    if (core_reset_done && force_valid === 1'b1 && force_ready) begin
      last_progress = core_cycle;
      if (collecting)
        take_record(force_data);
      else
        ignored++;
      if (collecting && received == expected_count)
        stream_end_ns = $realtime;
    end
    if (part_valid && part_ready === 1'b1)
      last_progress = core_cycle;
    if (collecting && part_valid && part_ready === 1'b1 && stream_start_ns < 0.0)
      stream_start_ns = $realtime;
    if (part_valid && part_ready === 1'b0 && rst_n) begin
      held_cycles++;
      if (held_cycles > longest_hold)
        longest_hold = held_cycles;
    end else begin
      held_cycles = 0;
    end

    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges >= ResetActEdges)
        core_reset_done = 1'b1;
    end else begin
      core_reset_edges = 0;
    end
    core_cycle++;

    if (core_cycle - last_progress > IdleLimit)
      abort($sformatf("watchdog: no beat, record or APB transfer for %0d cycles (%0d of %0d records received)",
                      IdleLimit, received, expected_count));
  end

  // apb side monitor
  always @(posedge apb_clk) begin
    if (apb_reset_done) begin
      if ($isunknown(apb_pready))
        fail("unknown apb_pready");
      else if (apb_pready && $isunknown(apb_pslverr))
        fail("unknown apb_pslverr with apb_pready");
      else if (apb_pready && !apb_pwrite && $isunknown(apb_prdata))
        fail($sformatf("unknown apb_prdata on a read: %h", apb_prdata));
    end

    if (apb_reset_done && apb_rst_n && apb_pready === 1'b1 && !(apb_psel && apb_penable))
      fail($sformatf("apb_pready high outside an access phase (psel %b penable %b)", apb_psel, apb_penable));

    if (!apb_rst_n && apb_reset_edges >= ResetActEdges && apb_pready !== 1'b0)
      fail("apb_pready is not low during an APB reset");

    // apb_prdata moves only with a completion, or at the edge where an APB reset acts on an abandoned read
    if (apb_reset_done) begin
      if (apb_pready === 1'b1) begin
        if (apb_psel && apb_penable && (apb_pwrite || apb_pslverr === 1'b1) && apb_prdata !== 32'h0)
          fail($sformatf("apb_prdata %08h on a %s, expected 0", apb_prdata,
                         pick(apb_pwrite, "write", "read with PSLVERR")));
        prdata_held = apb_prdata;
        prdata_known = 1'b1;
      end else if (!apb_rst_n && apb_reset_edges == ResetActEdges) begin
        prdata_held = apb_prdata;
      end else if (prdata_known && apb_prdata !== prdata_held) begin
        fail($sformatf("apb_prdata became %08h without a completed transfer, it held %08h", apb_prdata,
                       prdata_held));
        prdata_held = apb_prdata;
      end
    end

    if (!apb_rst_n) begin
      apb_reset_edges++;
      if (apb_reset_edges >= ResetActEdges)
        apb_reset_done = 1'b1;
    end else begin
      apb_reset_edges = 0;
    end
  end

  // the master drops the bus at once when its reset falls
  always @(negedge apb_rst_n) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  // records from the end of their region pair: 0 for the LAST record, 1 for the one before, -1 otherwise
  function automatic int tail_position(input int record);
    if (record >= expected_count)
      return -1;
    if (expected[record + 1][96])
      return 0;
    if (record + 1 < expected_count && expected[record + 2][96])
      return 1;
    return -1;
  endfunction

  // force_ready
  // A hold on the last two records of a region pair comes ahead of the random throttle. The hold on every other LAST
  // record is long enough for the next region pair's first home record to queue behind it, and force_ready then stays
  // high for two cycles, so that both leave in consecutive cycles.
  always @(negedge clk) begin
    if (ready_manual) begin
    end else if (garbage) begin
      force_ready = draw(ready_state) % 2 == 0;
    end else if (tail_holds && tail_low > 0) begin
      tail_low--;
      force_ready = 1'b0;
    end else if (tail_holds && force_valid === 1'b1 && received != tail_record && tail_position(received) >= 0) begin
      tail_record = received;
      tail_trials[tail_position(received)]++;
      if (tail_position(received) == 1)
        tail_low = lasts_seen % 3;
      else if (lasts_seen % 2 == 0 && received + 1 < expected_count)
        tail_low = HoldCycles - 1;
      else
        tail_low = 1 + lasts_seen % 2;
      if (tail_position(received) == 0 && tail_low == HoldCycles - 1)
        behind_due = received;
      tail_high = 2;
      force_ready = 1'b0;
    end else if (tail_holds && tail_high > 0) begin
      tail_high--;
      force_ready = 1'b1;
    end else if (!ready_throttle) begin
      force_ready = 1'b1;
    end else if (ready_low_left > 0) begin
      ready_low_left--;
      force_ready = 1'b0;
    end else begin
      ready_roll = draw(ready_state);
      if (ready_roll % 48 == 0) begin
        ready_low_left = 8 + (ready_roll >> 8) % 160;
        force_ready = 1'b0;
      end else begin
        force_ready = ready_roll % 5 >= 2;
      end
    end
  end

  // random beats ahead of the resets
  always @(negedge clk) begin
    if (garbage) begin
      part_valid = draw(garbage_state) % 3 != 0;
      part_data = {draw(garbage_state), draw(garbage_state), draw(garbage_state), draw(garbage_state)};
      {part_self, part_last, part_first} = 3'(draw(garbage_state));
    end
  end

  // files
  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_case(input string name);
    string folder;
    folder = {CaseRoot, name, "/"};
    if (!file_present({folder, "regs.hex"}) || !file_present({folder, "beats.hex"}) ||
        !file_present({folder, "expect.hex"}) || !file_present({folder, "status.hex"}))
      abort({"case files missing in ", folder});
    $readmemh({folder, "regs.hex"}, reg_writes);
    $readmemh({folder, "beats.hex"}, beats);
    $readmemh({folder, "expect.hex"}, expected);
    $readmemh({folder, "status.hex"}, status_expected);
    reg_write_count = int'(reg_writes[0]);
    beat_count = int'(beats[0]);
    expected_count = int'(expected[0]);
    if (reg_write_count >= WriteSpace || beat_count >= BeatSpace || expected_count >= RecordSpace)
      abort($sformatf("case %s too large for the bench arrays", name));
    if (status_expected[0] != 64'd6)
      abort($sformatf("status.hex of %s holds %0d entries, not 6", name, status_expected[0]));
    lasts_due = 0;
    for (int n = 1; n <= expected_count; n++) begin
      if (expected[n][96] !== (expected[n][127] && (n == expected_count || !expected[n + 1][127])) ||
          expected[n][117:97] !== '0)
        abort($sformatf("expect.hex of %s: record %0d has bits 117:96 %h against its place in the region pair",
                        name, n - 1, expected[n][117:96]));
      lasts_due += int'(expected[n][96]);
    end
    mark_count = 0;
    if (file_present({folder, "marks.hex"})) begin
      $readmemh({folder, "marks.hex"}, marks);
      mark_count = int'(marks[0]);
    end
    rewrite_count = 0;
    if (file_present({folder, "rewrite.hex"})) begin
      $readmemh({folder, "rewrite.hex"}, rewrites);
      rewrite_count = int'(rewrites[0]);
    end
    if (file_present({folder, "readback.hex"}))
      $readmemh({folder, "readback.hex"}, readback);
    saturation_count = 0;
    if (file_present({folder, "saturated.hex"})) begin
      $readmemh({folder, "saturated.hex"}, saturation_words);
      saturation_count = int'(saturation_words[0]);
      if (saturation_count != lasts_due)
        abort($sformatf("saturated.hex of %s holds %0d region pairs, expect.hex %0d", name, saturation_count,
                        lasts_due));
    end
    pause_present = file_present({folder, "pause.hex"});
    if (pause_present) begin
      $readmemh({folder, "pause.hex"}, pause);
      if (pause[0] != 64'd3)
        abort($sformatf("pause.hex of %s holds %0d entries, not 3", name, pause[0]));
    end
    $display("case %s: %0d register writes, %0d beats, %0d records in %0d region pairs, %0d reset marks", name,
             reg_write_count, beat_count, expected_count, lasts_due, mark_count);
  endtask

  // apb master
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output bit abandoned,
                              output int cycles);
    read_data = '0;
    error = 1'b0;
    abandoned = 1'b0;
    cycles = 0;
    if (!apb_rst_n) begin
      abandoned = 1'b1;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : draw(apb_state);
    @(posedge apb_clk);
    cycles = 1;
    @(negedge apb_clk);
    if (!apb_rst_n) begin
      abandoned = 1'b1;
      return;
    end
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_clk);
      cycles++;
      if (!apb_rst_n) begin
        abandoned = 1'b1;
        return;
      end
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      if (cycles > ApbWaitLimit)
        abort($sformatf("watchdog: APB %s of %03h got no apb_pready in %0d cycles", pick(write, "write", "read"),
                        address, ApbWaitLimit));
    end
    last_progress = core_cycle;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = draw(apb_state) % 2 == 0;
    apb_paddr = 12'(draw(apb_state));
    apb_pwdata = draw(apb_state);
    apb_free_at = $realtime;
  endtask

  // a transfer starts at once after the previous one, otherwise at the next falling edge
  task automatic apb_align();
    if ($realtime != apb_free_at)
      @(negedge apb_clk);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    bit abandoned;
    int cycles;
    apb_align();
    apb_transfer(write, address, data, read_data, error, abandoned, cycles);
    if (abandoned)
      fail($sformatf("APB access to %03h abandoned", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("write of %08h to %03h ended with PSLVERR", data, address));
  endtask

  task automatic apb_write_refused(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b1)
      fail($sformatf("%s: write of %08h to %03h ended without PSLVERR", what, data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of %03h ended with PSLVERR", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s: read %08h from %03h, expected %08h (mask %08h)", what, data, address, want, mask));
  endtask

  // register loads, on the fastest APB clock unless the run keeps the true one
  task automatic load_registers();
    real period_ns = apb_half_ns * 2.0;
    if (period_ns < ApbTrueNs)
      set_apb_period(ApbLoadNs);
    for (int n = 1; n <= reg_write_count; n++)
      apb_write(reg_writes[n][43:32], reg_writes[n][31:0]);
    set_apb_period(period_ns);
  endtask

  function automatic logic [31:0] last_write_to(input logic [11:0] address, output bit found);
    logic [31:0] value = '0;
    found = 1'b0;
    for (int n = 1; n <= reg_write_count; n++)
      if (reg_writes[n][43:32] == address) begin
        value = reg_writes[n][31:0];
        found = 1'b1;
      end
    return value;
  endfunction

  // particle stream
  function automatic bit stream_gap();
    int unsigned roll;
    if (!stream_gaps)
      return 1'b0;
    if (gap_left > 0) begin
      gap_left--;
      return 1'b1;
    end
    roll = draw(stream_state);
    if (roll % 64 == 0) begin
      gap_left = 4 + (roll >> 8) % 120;
      return 1'b1;
    end
    return roll % 4 == 1;
  endfunction

  task automatic stream_beats(input int first, input int stop);
    int index = first;
    bit taken = 1'b0;
    while (index < stop) begin
      @(negedge clk);
      if (taken) begin
        index++;
        part_valid = 1'b0;
        taken = 1'b0;
      end
      if (index >= stop)
        break;
      if (!part_valid) begin
        if (stream_gap()) begin
          part_data = {draw(stream_state), draw(stream_state), draw(stream_state), draw(stream_state)};
          {part_self, part_last, part_first} = 3'(draw(stream_state));
        end else begin
          {part_self, part_last, part_first, part_data} = beats[index + 1][130:0];
          part_valid = 1'b1;
        end
      end
      @(posedge clk);
      taken = part_valid && part_ready === 1'b1;
      if (taken)
        beats_sent++;
    end
    if (part_valid) begin
      @(negedge clk);
      part_valid = 1'b0;
    end
  endtask

  task automatic wait_records(input int count);
    while (received < count)
      @(posedge clk);
  endtask

  // all records arrived, then no more for a while
  task automatic finish_records();
    wait_records(expected_count);
    repeat (400)
      @(posedge clk);
    if (received != expected_count)
      fail($sformatf("received %0d records, expected %0d", received, expected_count));
    else
      $display("records: %0d received and matched in order (%0d ignored before the last core reset)", received,
               ignored);
    if (lasts_seen != lasts_due)
      fail($sformatf("%0d records with LAST received, expected one for each of %0d region pairs", lasts_seen,
                     lasts_due));
    else
      $display("LAST: on the last record of each of the %0d region pairs and on no other record", lasts_seen);
  endtask

  task automatic check_counter(input logic [11:0] address, input string name, input logic [63:0] want);
    logic [31:0] data;
    apb_read(address, data);
    if (want == '1) begin
      $display("status %s %0d (not checked)", name, data);
    end else begin
      $display("status %s %0d (expected %0d)", name, data, want);
      if (data !== want[31:0])
        fail($sformatf("%s reads %0d, expected %0d", name, data, want));
    end
  endtask

  task automatic check_status();
    logic [31:0] data;
    check_counter(RegStallCount, "STALL_COUNT", status_expected[1]);
    check_counter(RegClampCount, "CLAMP_COUNT", status_expected[2]);
    check_counter(RegDiscardCount, "DISCARD_COUNT", status_expected[3]);
    check_counter(RegRegionCount, "REGION_COUNT", status_expected[4]);
    apb_read(RegStatus, data);
    $display("status STATUS %04b (OVERRUN expected %0d, SATURATED %0d, BUSY and LOADED 0)", data[3:0],
             status_expected[5], status_expected[6]);
    if (data[1:0] !== 2'b00)
      fail($sformatf("STATUS reads %08h at the end, BUSY or LOADED still set", data));
    if (status_expected[5] != '1 && data[2] !== status_expected[5][0])
      fail($sformatf("STATUS.OVERRUN reads %b, expected %0d", data[2], status_expected[5]));
    if (data[3] !== status_expected[6][0])
      fail($sformatf("STATUS.SATURATED reads %b, expected %0d", data[3], status_expected[6]));
  endtask

  // SATURATED clears by a write of 1 to bit 3 alone, and OVERRUN stays
  task automatic clear_saturated();
    logic [31:0] overrun;
    overrun = status_expected[5] == 64'd1 ? StatusOverrun : 32'h0;
    apb_write(RegStatus, ~(StatusOverrun | StatusSaturated));
    apb_expect(RegStatus, overrun | StatusSaturated, 32'hC, "STATUS after writing 1 to every bit but 2 and 3");
    apb_write(RegStatus, StatusSaturated);
    apb_expect(RegStatus, overrun, 32'hC, "STATUS after writing 1 to bit 3");
  endtask

  // any write clears a counter
  task automatic clear_counters();
    logic [11:0] counters [4] = '{RegStallCount, RegClampCount, RegDiscardCount, RegRegionCount};
    string names [4] = '{"STALL_COUNT", "CLAMP_COUNT", "DISCARD_COUNT", "REGION_COUNT"};
    logic [31:0] data;
    for (int n = 0; n < 4; n++) begin
      apb_read(counters[n], data);
      apb_write(counters[n], draw(apb_state) | 32'h1);
      apb_expect(counters[n], 32'h0, '1, $sformatf("%s after a write (read %0d before it)", names[n], data));
    end
  endtask

  // the lanes1 case runs on a one-lane build
  task automatic check_identity();
    apb_expect(RegId, test_name == "lanes1" ? IdValue - 32'd1 : IdValue, '1, "ID");
  endtask

  // reset pulses
  task automatic start_with_resets();
    #(100.0);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset();
    rst_n = 1'b0;
    #(ResetNs);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset();
    apb_rst_n = 1'b0;
    #(ResetNs);
    apb_rst_n = 1'b1;
  endtask

  task automatic begin_case(input string name, input real apb_period_ns);
    set_apb_period(apb_period_ns);
    start_with_resets();
    read_case(name);
    check_identity();
    load_registers();
    collecting = 1'b1;
  endtask

  // plain cases
  task automatic run_plain(input string name);
    begin_case(name, ApbFastNs);
    stream_beats(0, beat_count);
    finish_records();
    check_status();
    if (status_expected[6] == 64'd1)
      clear_saturated();
    clear_counters();
  endtask

  task automatic run_workload();
    longint pair_cycles = 0;
    longint region_cycles = 0;
    begin_case("workload", ApbTrueNs);
    stream_beats(0, beat_count);
    finish_records();
    check_status();

    for (int p = 0; p <= pair_index && p < PairSpace; p++) begin
      longint span;
      longint slots;
      slots = longint'(pair_neighbors[p]) / longint'(LaneCount);
      span = pair_last_cycle[p] - pair_first_cycle[p] + slots;
      $display("region pair %0d: %0d home, %0d neighbors, first home record at cycle %0d, span %0d cycles", p,
               pair_homes[p], pair_neighbors[p], pair_first_cycle[p], span);
      if (span != longint'(pair_homes[p]) * slots)
        fail($sformatf("region pair %0d issued over %0d cycles, not one slot per cycle (%0d)", p, span,
                       pair_homes[p] * slots));
      if (span > pair_cycles)
        pair_cycles = span;
      if (p > 0 && pair_first_cycle[p] - pair_first_cycle[p - 1] > region_cycles)
        region_cycles = pair_first_cycle[p] - pair_first_cycle[p - 1];
    end
    $display("FIGURE pair_cycles %0d", pair_cycles);
    $display("FIGURE region_cycles %0d", region_cycles);
    $display("FIGURE stream_start_ns %0.3f", stream_start_ns);
    $display("FIGURE stream_end_ns %0.3f", stream_end_ns);
  endtask

  function automatic bit pair_boundary(input int count);
    if (count == 0 || count == expected_count)
      return 1'b1;
    return expected[count][127] && !expected[count + 1][127];
  endfunction

  function automatic int beats_through_set(input int sets);
    int lasts = 0;
    for (int b = 0; b < beat_count; b++) begin
      if (beats[b + 1][129])
        lasts++;
      if (lasts == sets)
        return b + 1;
    end
    return beat_count;
  endfunction

  // records stop at a region pair's end once ENABLE is cleared
  task automatic enable_trials(input int first_beats, input int second_beats);
    int previous;
    repeat (1500)
      @(posedge clk);
    $display("ENABLE 0: the loader took %0d beats, %0d make one region pair and %0d two", beats_sent, first_beats,
             second_beats);
    if (received != 0)
      fail($sformatf("%0d records sent with ENABLE 0", received));
    if (beats_sent != first_beats + 2)
      fail($sformatf("with ENABLE 0 the loader took %0d beats, expected %0d", beats_sent, first_beats + 2));
    apb_expect(RegStatus, 32'h2, 32'h3, "STATUS with a region pair loaded and ENABLE 0");

    apb_write(RegCtrl, 32'h1);
    wait_records(1);
    apb_write(RegCtrl, 32'h0);
    previous = -1;
    while (received != previous) begin
      previous = received;
      repeat (600)
        @(posedge clk);
    end
    $display("ENABLE cleared during a region pair: records stopped after %0d of %0d", received, expected_count);
    if (!pair_boundary(received) || received == expected_count)
      fail($sformatf("records stopped after %0d with ENABLE 0, not at the end of a region pair", received));
    if (received > 0 && expected[received][96] !== 1'b1)
      fail($sformatf("records stopped after %0d with ENABLE 0, on a record without LAST", received));
    apb_expect(RegStatus, 32'h2, 32'h3, "STATUS after ENABLE was cleared during a region pair");
    apb_write(RegCtrl, 32'h1);
  endtask

  // STALL_COUNT just short of 0xFFFF at the pause, then held there
  task automatic stall_saturation();
    int pause_beats;
    int pause_records;
    read_case("stall_saturation");
    if (!pause_present)
      abort("stall_saturation case has no pause.hex");
    pause_beats = int'(pause[1]);
    pause_records = int'(pause[2]);
    received = 0;
    lasts_seen = 0;
    pair_index = -1;
    previous_kind = 1'b1;
    load_registers();

    set_apb_period(ApbTrueNs);
    stream_beats(0, pause_beats);
    wait_records(pause_records);
    repeat (200)
      @(posedge clk);
    check_counter(RegStallCount, $sformatf("STALL_COUNT after %0d records", received), pause[3]);
    apb_expect(RegStatus, 32'h0, 32'h3, "STATUS at the pause");

    stream_beats(pause_beats, beat_count);
    finish_records();
    check_status();
  endtask

  task automatic run_short_sets();
    begin_case("short_sets", ApbFastNs);
    apb_write(RegCtrl, 32'h0);
    fork
      stream_beats(0, beat_count);
      enable_trials(beats_through_set(2), beats_through_set(4));
    join
    finish_records();
    check_status();
    if (status_expected[6] == 64'd1)
      clear_saturated();
    stall_saturation();
  endtask

  task automatic run_backpressure();
    stream_gaps = 1'b1;
    ready_throttle = 1'b1;
    tail_holds = 1'b1;
    run_plain("backpressure");
    $display("longest hold of a valid beat by part_ready: %0d cycles", longest_hold);
    $display("force_ready held low on %0d LAST records and on %0d records before them", tail_trials[0],
             tail_trials[1]);
    $display("%0d first home records sent in the cycle after a long held LAST record", behind_seen);
    if (tail_trials[0] != lasts_due || tail_trials[1] != lasts_due || behind_seen != lasts_due / 2)
      fail($sformatf("holds on %0d LAST records and %0d before them, %0d home records right behind, expected %0d",
                     tail_trials[0], tail_trials[1], behind_seen, lasts_due));
  endtask

  task automatic run_framing();
    run_plain("framing");
    if (status_expected[5] == 64'd1) begin
      apb_write(RegStatus, 32'h0000_0003);
      apb_expect(RegStatus, 32'h0000_0004, 32'h0000_0004, "STATUS.OVERRUN after writing 0 to bit 2");
      apb_write(RegStatus, 32'h0000_0004);
      apb_expect(RegStatus, 32'h0000_0000, 32'h0000_0004, "STATUS.OVERRUN after writing 1 to bit 2");
    end
  endtask

  // table window
  task automatic select_entry(input int table_select, input int entry);
    apb_write(RegWinSel, 32'((table_select << 6) | entry));
  endtask

  task automatic write_window(input logic [255:0] words);
    for (int w = 0; w < 8; w++)
      apb_write(RegWinData + 12'(4 * w), words[32 * w +: 32]);
  endtask

  task automatic read_window(output logic [255:0] words);
    logic [31:0] data;
    for (int w = 0; w < 8; w++) begin
      apb_read(RegWinData + 12'(4 * w), data);
      words[32 * w +: 32] = data;
    end
  endtask

  function automatic string entry_name(input int index);
    if (index < 64)
      return $sformatf("function entry %0d", index);
    if (index < 128)
      return $sformatf("species entry %0d", index - 64);
    return $sformatf("fraction entry %0d", index - 128);
  endfunction

  task automatic compare_entry(input int index, input logic [255:0] words, input string how);
    logic [255:0] want;
    want = readback[index + 1];
    for (int w = 0; w < 8; w++)
      if (words[32 * w +: 32] !== want[32 * w +: 32])
        fail($sformatf("%s word %0d%s: read %08h, expected %08h", entry_name(index), w, how, words[32 * w +: 32],
                       want[32 * w +: 32]));
  endtask

  task automatic refused_while_running(input int rewritten_entry);
    logic [31:0] data;
    logic [255:0] words;
    logic [255:0] junk;
    int polls = 0;
    bit found;
    logic [31:0] cutoff_low;
    logic [31:0] cutoff_high;
    logic [31:0] table_base;

    data = '0;
    while (data[0] !== 1'b1 && polls < 400) begin
      apb_read(RegStatus, data);
      polls++;
    end
    if (data[0] !== 1'b1)
      fail("STATUS.BUSY never seen while the first region pair ran");

    junk = {8{32'hDEAD_0000}} ^ {draw(apb_state), draw(apb_state), draw(apb_state), draw(apb_state),
                                  draw(apb_state), draw(apb_state), draw(apb_state), draw(apb_state)};
    select_entry(0, (rewritten_entry + 1) % 64);
    write_window(junk);
    apb_write_refused(RegWinCmd, 32'd1, "commit while a region pair runs");
    apb_write_refused(RegWinCmd, 32'd2, "read command while a region pair runs");
    read_window(words);
    if (words !== junk)
      fail($sformatf("refused read command changed the data registers: %h, expected %h", words, junk));

    cutoff_low = last_write_to(RegCutoffLow, found);
    apb_write_refused(RegCutoffLow, cutoff_low ^ 32'h0001_0001, "CUTOFF_LO write while a region pair runs");
    if (found)
      apb_expect(RegCutoffLow, cutoff_low, '1, "CUTOFF_LO after a refused write");
    apb_write(RegCutoffLow + 12'd2, cutoff_low ^ 32'h0001_0001);
    if (found)
      apb_expect(RegCutoffLow, cutoff_low, '1, "CUTOFF_LO after a write to its byte 2");
    cutoff_high = last_write_to(RegCutoffHigh, found);
    apb_write_refused(RegCutoffHigh, cutoff_high ^ 32'h1, "CUTOFF_HI write while a region pair runs");
    if (found)
      apb_expect(RegCutoffHigh, cutoff_high, 32'h3FF, "CUTOFF_HI after a refused write");
    table_base = last_write_to(RegTableBase, found);
    apb_write_refused(RegTableBase, table_base ^ 32'h1, "TABLE_BASE write while a region pair runs");
    if (found)
      apb_expect(RegTableBase, table_base, 32'h3F, "TABLE_BASE after a refused write");
    apb_read(RegStatus, data);
    $display("table commands refused %0d polls after the stream started, STATUS now %03b", polls, data[2:0]);
  endtask

  task automatic run_tables();
    int first_beats;
    int first_records;
    int rewritten_entry = 0;
    logic [255:0] words;
    logic [255:0] written;
    logic [255:0] junk;
    logic [31:0] data;
    logic error;

    begin_case("tables", ApbFastNs);
    if (rewrite_count == 0)
      abort("tables case has no rewrite.hex");
    if (!file_present({CaseRoot, "tables/readback.hex"}) || readback[0] != 256'(EntryCount))
      abort("tables case has no readback.hex of 160 entries");

    first_beats = beats_through_set(2);
    first_records = 1;
    while (!pair_boundary(first_records))
      first_records++;
    written = '0;
    for (int n = 1; n <= rewrite_count; n++) begin
      if (rewrites[n][43:32] == RegWinSel)
        rewritten_entry = int'(rewrites[n][5:0]);
      if (rewrites[n][43:32] >= RegWinData && rewrites[n][43:32] < RegWinData + 12'd32)
        written[32 * ((rewrites[n][43:32] - RegWinData) / 4) +: 32] = rewrites[n][31:0];
    end
    $display("first region pair: %0d beats, %0d records; rewrite of function entry %0d", first_beats, first_records,
             rewritten_entry);

    fork
      stream_beats(0, first_beats);
      refused_while_running(rewritten_entry);
    join
    wait_records(first_records);
    repeat (200)
      @(posedge clk);
    if (received != first_records)
      fail($sformatf("first region pair gave %0d records, expected %0d", received, first_records));

    for (int n = 1; n <= rewrite_count; n++)
      apb_write(rewrites[n][43:32], rewrites[n][31:0]);
    read_window(words);
    if (words !== written)
      fail($sformatf("data registers after the commit read %h, expected %h", words, written));

    stream_beats(first_beats, beat_count);
    finish_records();
    check_status();

    // the engine must be idle for the window
    apb_write(RegCtrl, 32'h0);
    apb_expect(RegCtrl, 32'h0, 32'h1, "CTRL after clearing ENABLE");

    junk = {draw(apb_state), draw(apb_state), draw(apb_state), draw(apb_state), draw(apb_state), draw(apb_state),
            draw(apb_state), draw(apb_state)};
    write_window(junk);
    select_entry(3, 5);
    apb_access(1'b1, RegWinCmd, 32'd1, data, error);
    apb_access(1'b1, RegWinCmd, 32'd2, data, error);
    read_window(words);
    if (words !== junk)
      fail($sformatf("read command with table select 3 changed the data registers: %h, expected %h", words, junk));

    for (int index = 0; index < EntryCount; index++) begin
      if (index < 64)
        select_entry(0, index);
      else if (index < 128)
        select_entry(1, index - 64);
      else
        select_entry(2, index - 128);
      apb_write(RegWinCmd, 32'd2);
      read_window(words);
      compare_entry(index, words, "");
    end
    for (int entry = 0; entry < 32; entry += 13) begin
      select_entry(2, entry + 32);
      apb_write(RegWinCmd, 32'd2);
      read_window(words);
      compare_entry(128 + entry, words, " through a wrapped select");
    end
    $display("table readback: %0d entries compared", EntryCount);

    // register map
    check_identity();
    apb_write(RegId, 32'h0);
    apb_expect(RegId, IdValue, '1, "ID after a write");
    apb_expect(RegUnlisted, 32'h0, '1, "unlisted address");
    apb_write(RegUnlisted, 32'hFFFF_FFFF);
    apb_expect(RegUnlisted, 32'h0, '1, "unlisted address after a write");
    apb_write(RegRegionCount, 32'h0);
    apb_expect(RegRegionCount, 32'h0, '1, "REGION_COUNT after a write");

    // byte addresses inside a register are unlisted
    select_entry(0, 1);
    write_window(junk);
    for (int offset = 1; offset < 4; offset++) begin
      apb_expect(RegId + 12'(offset), 32'h0, '1, $sformatf("ID byte %0d", offset));
      apb_expect(RegWinData + 12'(offset), 32'h0, '1, $sformatf("WIN_DATA0 byte %0d", offset));
      apb_write(RegCtrl + 12'(offset), 32'hFFFF_FFFF);
      apb_write(RegWinData + 12'(offset), ~junk[31:0]);
      apb_write(RegWinCmd + 12'(offset), 32'd2);
    end
    apb_expect(RegCtrl, 32'h0, 32'h1, "CTRL after writes to its other bytes");
    read_window(words);
    if (words !== junk)
      fail($sformatf("writes to byte addresses changed the data registers: %h, expected %h", words, junk));

    apb_write(RegCtrl, 32'h1);
    apb_expect(RegCtrl, 32'h1, 32'h1, "CTRL after setting ENABLE");
  endtask

  // core reset marks
  task automatic run_core_reset();
    int start = 0;
    int mark;
    begin_case("core_reset", ApbFastNs);
    collecting = 1'b0;
    if (mark_count == 0)
      abort("core_reset case has no marks.hex");
    for (int n = 1; n <= mark_count; n++) begin
      mark = int'(marks[n]);
      stream_beats(start, mark);
      $display("core reset before beat %0d (%0d records so far)", mark, ignored);
      pulse_core_reset();
      if (n == mark_count)
        collecting = 1'b1;
      apb_write(RegCtrl, 32'h1);
      if (n == mark_count) begin
        apb_expect(RegRegionCount, 32'h0, '1, "REGION_COUNT after a core reset");
        apb_expect(RegDiscardCount, 32'h0, '1, "DISCARD_COUNT after a core reset");
        apb_expect(RegStatus, 32'h0, 32'hF, "STATUS after a core reset");
      end
      start = mark;
    end
    stream_beats(start, beat_count);
    finish_records();
    check_status();
    last_reset_sweep();
  endtask

  function automatic logic [63:0] register_sum();
    logic [63:0] sum = 64'(reg_write_count);
    for (int n = 1; n <= reg_write_count; n++)
      sum = {sum[62:0], sum[63]} ^ reg_writes[n];
    return sum;
  endfunction

  // The second region pair of the case after a core reset gives no record before it streams, then every record in
  // order. An access that starts before the APB side has seen the core leave its reset can end with PSLVERR, so the
  // CTRL write waits for the synchronizers.
  task automatic pair_after_reset(input int first_beat, input int first_record, input string what);
    int ignored_before = ignored;
    repeat (4)
      @(posedge apb_clk);
    apb_write(RegCtrl, 32'h1);
    apb_expect(RegStatus, 32'h0, 32'hF, {what, ": STATUS after the core reset"});
    apb_expect(RegRegionCount, 32'h0, '1, {what, ": REGION_COUNT after the core reset"});
    if (ignored != ignored_before)
      fail($sformatf("%s: %0d records after the core reset before the next region pair streamed", what,
                     ignored - ignored_before));
    received = first_record;
    lasts_seen = 0;
    collecting = 1'b1;
    stream_beats(first_beat, beat_count);
    wait_records(expected_count);
    repeat (40)
      @(posedge clk);
    if (lasts_seen != 1)
      fail($sformatf("%s: the region pair after the core reset gave %0d LAST records", what, lasts_seen));
  endtask

  // One trial of the sweep: the first region pair streams, and a core reset acts at a chosen edge. When queued is set,
  // force_ready stays low until the region pair is complete, with its last record in the output FIFO, and then rises
  // for offset edges before the reset acts. Otherwise force_ready stays high and the reset acts offset edges after the
  // edge where the reference took the LAST record. The reset acts at the third rising edge after rst_n falls.
  task automatic last_cut(input bit queued, input int offset, input int span, input int first_beats,
                          input int first_records);
    logic [31:0] regions;
    logic [31:0] data;
    int polls = 0;
    int taken;
    int due;
    bit valid_before;
    real fall_ns;
    string what;

    what = $sformatf("core reset %0d edges %s", offset,
                     pick(queued, "after force_ready rose on the queued region pair", "after the LAST edge"));
    received = 0;
    lasts_seen = 0;
    collecting = 1'b1;
    if (queued) begin
      apb_read(RegRegionCount, regions);
      @(negedge clk);
      ready_manual = 1'b1;
      force_ready = 1'b0;
      stream_beats(0, first_beats);
      data = regions;
      while (data == regions && polls < 100) begin
        apb_read(RegRegionCount, data);
        polls++;
      end
      if (data != regions + 1)
        fail($sformatf("%s: REGION_COUNT reads %0d with force_ready low, expected %0d", what, data, regions + 1));
      if (received != 0 || force_valid !== 1'b1)
        fail($sformatf("%s: %0d records taken and force_valid %b while force_ready was low", what, received,
                       force_valid));
      @(negedge clk);
      if (offset >= 3) begin
        force_ready = 1'b1;
        repeat (offset - 3)
          @(negedge clk);
      end
      due = offset < first_records ? offset : first_records;
    end else begin
      stream_beats(0, first_beats);
      repeat (span + offset - 2)
        @(negedge clk);
      due = offset < 0 ? first_records + offset : first_records;
    end

    fall_ns = $realtime;
    rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(negedge clk);
      if (queued && edge_count == 3 - offset)
        force_ready = 1'b1;
      if (edge_count == 2)
        valid_before = force_valid;
    end
    taken = received;
    collecting = 1'b0;
    if (force_valid !== 1'b0)
      fail($sformatf("%s: force_valid %b after the reset acted", what, force_valid));
    if (taken != due)
      fail($sformatf("%s: %0d records taken before the reset acted, expected %0d", what, taken, due));
    if (lasts_seen != int'(taken == first_records))
      fail($sformatf("%s: %0d LAST records among the first %0d", what, lasts_seen, taken));
    $display("%s: %0d of %0d records taken, LAST %s, force_valid %b before and 0 after", what, taken, first_records,
             pick(taken == first_records, "taken", "lost"), valid_before);
    #(ResetNs - ($realtime - fall_ns));
    rst_n = 1'b1;
    ready_manual = 1'b0;
    pair_after_reset(first_beats, first_records, what);
  endtask

  // core resets swept over the cycles where the last record of a region pair waits in the output FIFO and stage
  task automatic last_reset_sweep();
    logic [63:0] loaded_sum;
    int first_beats;
    int first_records;
    longint stream_done;
    int span;

    loaded_sum = register_sum();
    read_case("last_reset");
    if (register_sum() != loaded_sum)
      abort("last_reset case does not take the registers of the core_reset case");
    first_beats = beats_through_set(2);
    first_records = 1;
    while (!expected[first_records][96])
      first_records++;

    pulse_core_reset();
    pair_after_reset(first_beats, first_records, "start of the sweep");

    received = 0;
    lasts_seen = 0;
    stream_beats(0, first_beats);
    stream_done = core_cycle;
    wait_records(first_records);
    span = int'(last_taken_cycle - stream_done);
    repeat (40)
      @(posedge clk);
    if (received != first_records)
      fail($sformatf("reference region pair gave %0d records, expected %0d", received, first_records));
    $display("reference: LAST record taken %0d cycles after the last beat", span);
    pulse_core_reset();
    pair_after_reset(first_beats, first_records, "reference");

    for (int offset = 1; offset >= SweepEarliest; offset--)
      last_cut(1'b0, offset, span, first_beats, first_records);
    for (int offset = 0; offset <= first_records + 1; offset++)
      last_cut(1'b1, offset, span, first_beats, first_records);

    pulse_core_reset();
    repeat (4)
      @(posedge apb_clk);
    apb_write(RegCtrl, 32'h1);
    received = 0;
    lasts_seen = 0;
    collecting = 1'b1;
    stream_beats(0, beat_count);
    finish_records();
    check_status();
  endtask

  // apb reset in every cycle of a read and of a write, with traffic running
  task automatic apb_reset_trials();
    logic [31:0] data;
    logic [31:0] kept;
    logic error;
    bit abandoned;
    int cycles;
    int write_cycles;
    int read_cycles;
    int trials = 0;
    int busy_trials = 0;
    bit write;
    int length;
    logic [31:0] value;
    real offset;

    kept = 32'hA5A5_0000;
    apb_align();
    apb_transfer(1'b1, RegWinData, kept, data, error, abandoned, write_cycles);
    if (error !== 1'b0)
      fail("write of WIN_DATA0 ended with PSLVERR");
    apb_align();
    apb_transfer(1'b0, RegId, '0, data, error, abandoned, read_cycles);
    if (error !== 1'b0 || data !== IdValue)
      fail($sformatf("ID reads %08h with PSLVERR %b", data, error));
    $display("APB write takes %0d cycles, read %0d", write_cycles, read_cycles);

    for (int kind = 0; kind < 2; kind++) begin
      write = kind == 0;
      length = write ? write_cycles : read_cycles;
      for (int c = 0; c < length; c++) begin
        value = 32'h5A00_0000 | 32'(kind) << 16 | 32'(c);
        offset = c * ApbTrueNs + 0.7 + (draw(apb_state) % 8) * 1.1;
        if (received < expected_count)
          busy_trials++;
        trials++;
        apb_align();
        fork
          apb_transfer(write, write ? RegWinData : RegId, value, data, error, abandoned, cycles);
          begin
            #(offset);
            pulse_apb_reset();
          end
        join
        if (!abandoned) begin
          if (error !== 1'b0)
            fail($sformatf("APB reset trial %s cycle %0d: completed with PSLVERR", pick(write, "write", "read"), c));
          if (!write && data !== IdValue)
            fail($sformatf("APB reset trial read cycle %0d: ID reads %08h", c, data));
          if (write)
            kept = value;
        end

        // first cycle after the reset
        if (write) begin
          apb_read(RegWinData, data);
          if (data !== kept && !(abandoned && data === value))
            fail($sformatf("APB reset trial write cycle %0d: WIN_DATA0 reads %08h, expected %08h%s", c, data,
                           kept, pick(abandoned, $sformatf(" or %08h", value), "")));
          kept = data;
        end else begin
          apb_write(RegWinData + 12'd4, ~value);
          apb_expect(RegWinData + 12'd4, ~value, '1, $sformatf("APB reset trial read cycle %0d: WIN_DATA1", c));
        end
        $display("APB reset in cycle %0d of a %s: %s", c, pick(write, "write", "read"),
                 pick(abandoned, "abandoned", "completed first"));
      end
    end
    $display("APB reset trials: %0d, %0d of them with records still due", trials, busy_trials);
    acknowledge_trials(read_cycles);
  endtask

  // apb reset at each half cycle of a read, which covers the cycles where the core holds its acknowledge
  task automatic acknowledge_trials(input int read_cycles);
    logic [31:0] earlier;
    logic [31:0] target;
    logic [31:0] data;
    logic [31:0] watched;
    logic error;
    bit abandoned;
    bit moved;
    int cycles;
    string outcome;

    for (int half = 0; half < 2 * read_cycles; half++) begin
      earlier = 32'hB0A0_0000 | 32'(half);
      target = ~earlier;
      apb_write(RegWinData + 12'd8, target);
      apb_write(RegWinData + 12'd4, earlier);
      apb_expect(RegWinData + 12'd4, earlier, '1, "WIN_DATA1 before an acknowledge trial");

      apb_align();
      fork
        apb_transfer(1'b0, RegWinData + 12'd8, '0, data, error, abandoned, cycles);
        begin
          #(half * ApbTrueNs / 2.0 + 1.0);
          pulse_apb_reset();
        end
      join
      if (!abandoned && data !== target)
        fail($sformatf("acknowledge trial %0d: WIN_DATA2 reads %08h, expected %08h", half, data, target));

      // the bus stays idle while the acknowledge would pass the synchronizer
      watched = apb_prdata;
      moved = 1'b0;
      repeat (12) begin
        @(posedge apb_clk);
        moved |= apb_prdata !== watched;
      end
      if (moved || (apb_prdata !== earlier && apb_prdata !== target))
        fail($sformatf("acknowledge trial %0d: apb_prdata %08h after the APB reset, %s", half, apb_prdata,
                       pick(moved, "and it moved while the bus was idle", "neither the held nor the new data")));
      if (apb_prdata === target)
        outcome = pick(abandoned, "abandoned, apb_prdata shows the read's data", "completed first");
      else
        outcome = "abandoned, apb_prdata held";
      apb_expect(RegId, IdValue, '1, $sformatf("acknowledge trial %0d: ID after the APB reset", half));
      $display("APB reset %0.1f ns into a read of new data: %s", half * ApbTrueNs / 2.0 + 1.0, outcome);
    end
  endtask

  task automatic run_apb_reset();
    string name = pick(case_name == "", "backpressure", case_name);
    begin_case(name, ApbFastNs);
    set_apb_period(ApbTrueNs);
    stream_gaps = 1'b1;
    ready_throttle = 1'b1;
    fork
      begin
        stream_beats(0, beat_count);
        wait_records(expected_count);
      end
      apb_reset_trials();
    join
    finish_records();
    check_status();
    cut_trials();
  endtask

  // core reset in every cycle of a read and of a write
  task automatic core_reset_trial(input bit write, input int c, inout logic [31:0] kept, input logic [31:0] spare);
    logic [31:0] value;
    logic [31:0] data;
    logic error;
    logic [31:0] probe_data;
    logic probe_error;
    bit abandoned;
    int cycles;
    real reset_start;
    real probe_start;
    real offset;
    bit probed;
    string what;

    what = $sformatf("core reset in cycle %0d of a %s", c, pick(write, "write", "read"));
    value = 32'hC300_0000 | 32'(write) << 16 | 32'(c);
    offset = c * ApbTrueNs + 0.7 + (draw(apb_state) % 8) * 1.1;
    reset_start = -1.0;
    probed = 1'b0;
    apb_align();
    fork
      begin
        apb_transfer(write, write ? RegWinData : RegId, value, data, error, abandoned, cycles);
        if (abandoned)
          fail({what, ": access abandoned"});
        if (error === 1'b0 && !write && data !== IdValue)
          fail($sformatf("%s: completed without PSLVERR, ID reads %08h", what, data));
        if (error === 1'b1 && !write && data !== 32'h0)
          fail($sformatf("%s: PSLVERR with read data %08h, expected 0", what, data));

        // an access that starts while the core is in reset
        if (!rst_n && reset_start >= 0.0 && $realtime - reset_start < ResetNs - 35.0) begin
          if ($realtime - reset_start < 30.0)
            #(30.0 - ($realtime - reset_start));
          apb_align();
          if (!rst_n) begin
            probed = 1'b1;
            probe_start = $realtime - reset_start;
            if (write)
              apb_transfer(1'b1, RegWinData + 12'd8, ~spare, probe_data, probe_error, abandoned, cycles);
            else
              apb_transfer(1'b0, RegId, '0, probe_data, probe_error, abandoned, cycles);
            if (probe_error !== 1'b1)
              fail($sformatf("%s: %s started %0.1f ns into the reset ended %0.1f ns into it without PSLVERR (%08h)",
                             what, pick(write, "write", "read"), probe_start, $realtime - reset_start, probe_data));
          end
        end
      end
      begin
        #(offset);
        reset_start = $realtime;
        pulse_core_reset();
      end
    join

    // first cycle after the reset
    if (write) begin
      apb_read(RegWinData, data);
      if (data !== value && !(error === 1'b1 && data === kept))
        fail($sformatf("%s: WIN_DATA0 reads %08h after %s, expected %08h%s", what, data,
                       pick(error === 1'b1, "PSLVERR", "completion"), value,
                       pick(error === 1'b1, $sformatf(" or %08h", kept), "")));
      kept = data;
    end else begin
      apb_expect(RegId, IdValue, '1, {what, ": ID in the first cycle after the reset"});
    end
    apb_read(RegWinData + 12'd8, data);
    if (data !== spare) begin
      fail($sformatf("%s: WIN_DATA2 reads %08h after a write of %08h started in reset, expected %08h", what, data,
                     ~spare, spare));
      apb_write(RegWinData + 12'd8, spare);
    end
    apb_expect(RegCtrl, 32'h0, 32'h1, {what, ": CTRL after the reset"});
    $display("%s: %s%s", what, pick(error === 1'b1, "PSLVERR", "completed"),
             pick(probed, pick(probe_error === 1'b1, ", access started in reset refused",
                               ", access started in reset served"), ""));
  endtask

  task automatic run_core_reset_apb();
    string name = pick(case_name == "", "short_sets", case_name);
    logic [31:0] data;
    logic [31:0] kept;
    logic [31:0] spare;
    logic error;
    bit abandoned;
    int write_cycles;
    int read_cycles;

    begin_case(name, ApbFastNs);
    set_apb_period(ApbTrueNs);
    kept = 32'h3C3C_0001;
    spare = 32'h0F0F_0002;
    apb_write(RegWinData + 12'd8, spare);
    apb_align();
    apb_transfer(1'b1, RegWinData, kept, data, error, abandoned, write_cycles);
    if (error !== 1'b0)
      fail("write of WIN_DATA0 ended with PSLVERR");
    apb_align();
    apb_transfer(1'b0, RegId, '0, data, error, abandoned, read_cycles);
    if (error !== 1'b0 || data !== IdValue)
      fail($sformatf("ID reads %08h with PSLVERR %b", data, error));
    $display("APB write takes %0d cycles, read %0d", write_cycles, read_cycles);

    for (int c = 0; c < write_cycles; c++)
      core_reset_trial(1'b1, c, kept, spare);
    for (int c = 0; c < read_cycles; c++)
      core_reset_trial(1'b0, c, kept, spare);

    apb_expect(RegRegionCount, 32'h0, '1, "REGION_COUNT after the core resets");
    apb_write(RegCtrl, 32'h1);
    stream_beats(0, beat_count);
    finish_records();
    check_status();
  endtask

  // random traffic on every input, then both resets at once
  task automatic garbage_transfers();
    logic [31:0] data;
    logic error;
    bit abandoned;
    int cycles;
    logic [11:0] address;
    while (garbage && apb_rst_n) begin
      address = 12'(draw(garbage_state) % 36) << 2;
      if (draw(garbage_state) % 5 == 0)
        address = RegWinCmd;
      apb_align();
      apb_transfer(draw(garbage_state) % 2 == 0, address, draw(garbage_state), data, error, abandoned, cycles);
    end
  endtask

  task automatic run_resets_together();
    string name = pick(case_name == "", "self_region", case_name);
    int lead_cycles;
    real reset_phase;

    set_apb_period(ApbTrueNs);
    lead_cycles = 64 + draw(garbage_state) % 400;
    reset_phase = (draw(garbage_state) % 1000) * 0.01;
    garbage = 1'b1;
    fork
      garbage_transfers();
      begin
        repeat (lead_cycles)
          @(posedge clk);
        #(reset_phase);
        rst_n = 1'b0;
        apb_rst_n = 1'b0;
        #(ResetNs - 20.0);
        garbage = 1'b0;
        part_valid = 1'b0;
        force_ready = 1'b1;
        #(20.0);
        rst_n = 1'b1;
        apb_rst_n = 1'b1;
      end
    join
    collecting = 1'b1;
    $display("both resets after %0d cycles of random inputs", lead_cycles);

    check_identity();
    apb_expect(RegCtrl, 32'h0, 32'h1, "CTRL after reset");
    apb_expect(RegStatus, 32'h0, 32'hF, "STATUS after reset");
    apb_expect(RegStallCount, 32'h0, '1, "STALL_COUNT after reset");
    apb_expect(RegClampCount, 32'h0, '1, "CLAMP_COUNT after reset");
    apb_expect(RegDiscardCount, 32'h0, '1, "DISCARD_COUNT after reset");
    apb_expect(RegRegionCount, 32'h0, '1, "REGION_COUNT after reset");

    set_apb_period(ApbFastNs);
    read_case(name);
    load_registers();
    stream_beats(0, beat_count);
    finish_records();
    check_status();
    overlap_trials();
  endtask

  // APB reset in each cycle of a transfer, at three points of the cycle. The master is in reset too: from the edge where
  // apb_rst_n falls it drives apb_psel and apb_penable low, and its idle bus holds a write of another value to another
  // window data register. No register but the cut write's own may change, and that one only to the written value.
  task automatic cut_trials();
    logic [31:0] window [0:7];
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] idle_data;
    logic error;
    bit abandoned;
    bit write;
    int cycles;
    int write_cycles;
    int read_cycles;
    int length;
    int target;
    int idle_target;
    int trials = 0;
    int cut = 0;
    real offset;
    real cut_offsets [0:2] = '{0.3, 3.7, 7.1};

    set_apb_period(ApbTrueNs);
    for (int n = 0; n < 8; n++) begin
      window[n] = 32'h1111_0000 | 32'(n);
      apb_write(RegWinData + 12'(4 * n), window[n]);
    end
    apb_align();
    apb_transfer(1'b1, RegWinData, window[0], data, error, abandoned, write_cycles);
    apb_align();
    apb_transfer(1'b0, RegId, '0, data, error, abandoned, read_cycles);
    $display("APB write takes %0d cycles, read %0d", write_cycles, read_cycles);

    for (int kind = 0; kind < 2; kind++) begin
      write = kind == 0;
      length = write ? write_cycles : read_cycles;
      for (int c = 0; c <= length; c++)
        for (int point = 0; point < 3; point++) begin
          target = (3 * trials) % 8;
          idle_target = (target + 1 + trials % 7) % 8;
          value = 32'h5A5A_0000 | 32'(trials);
          idle_data = 32'hDEAD_BEEF ^ 32'(trials);
          // a transfer starts at a falling edge, so its setup edge lies half a cycle later
          offset = ApbTrueNs / 2.0 + c * ApbTrueNs + cut_offsets[point];
          trials++;
          apb_align();
          fork
            apb_transfer(write, write ? RegWinData + 12'(4 * target) : RegId, value, data, error, abandoned, cycles);
            begin
              #(offset);
              apb_rst_n = 1'b0;
              apb_psel = 1'b0;
              apb_penable = 1'b0;
              apb_pwrite = 1'b1;
              apb_paddr = RegWinData + 12'(4 * idle_target);
              apb_pwdata = idle_data;
              #(ResetNs);
              apb_rst_n = 1'b1;
            end
          join
          if (abandoned)
            cut++;
          else if (error !== 1'b0)
            fail($sformatf("cut trial %0d: the %s completed before the APB reset with PSLVERR", trials,
                           pick(write, "write", "read")));
          else if (!write && data !== IdValue)
            fail($sformatf("cut trial %0d: ID reads %08h before the APB reset", trials, data));
          for (int n = 0; n < 8; n++) begin
            apb_read(RegWinData + 12'(4 * n), data);
            if (write && n == target && !abandoned && data !== value)
              fail($sformatf("cut trial %0d: completed write of %08h, WIN_DATA%0d reads %08h", trials, value, n, data));
            else if (write && n == target && abandoned && data !== window[n] && data !== value)
              fail($sformatf("cut trial %0d: write of %08h cut in cycle %0d, WIN_DATA%0d reads %08h, expected %08h or %08h",
                             trials, value, c, n, data, window[n], value));
            else if (!(write && n == target) && data !== window[n])
              fail($sformatf("cut trial %0d: %s cut %0.1f ns after its setup edge, WIN_DATA%0d reads %08h, expected %08h%s",
                             trials, pick(write, "write", "read"), offset - ApbTrueNs / 2.0, n, data, window[n],
                             pick(data === idle_data, " (the idle bus's data)", "")));
            window[n] = data;
          end
        end
    end
    $display("APB reset cut trials: %0d, %0d of them abandoned", trials, cut);
  endtask

  // Both resets at their minimum length, the core reset falling from 12 ns before to 48 ns after the APB reset, and a
  // write to CUTOFF_LO whose setup edge lies one or two cycles after the APB reset ends, at three phases of the clock.
  // A write that ends with PSLVERR must have no effect, and one that ends without it must have taken effect.
  task automatic overlap_trials();
    logic [31:0] kept;
    logic [31:0] value;
    logic [31:0] data;
    logic error;
    bit abandoned;
    int cycles;
    int trials = 0;
    int refused = 0;
    real lead;
    real phases [0:2] = '{2.1, 5.3, 8.7};
    // the sequence starts 20 ns after an edge, so that a core reset that falls first still falls after that edge
    real base = 2.0 * ApbTrueNs;

    set_apb_period(ApbTrueNs);
    // the engine is idle once ENABLE is 0, so that a write to CUTOFF_LO that reaches the core is not refused
    apb_write(RegCtrl, 32'h0);
    kept = 32'h9171_FFFF;
    apb_write(RegCutoffLow, kept);
    for (int step = 0; step < 19; step++) begin
      lead = step < 2 ? -12.0 + 8.0 * step : 3.0 * (step - 2);
      for (int phase = 0; phase < 3; phase++)
        for (int k = 1; k <= 2; k++) begin
          value = 32'h9171_0000 | 32'(trials);
          trials++;
          @(posedge apb_clk);
          fork
            begin
              #(base + phases[phase]);
              apb_rst_n = 1'b0;
              #(ResetNs);
              apb_rst_n = 1'b1;
            end
            begin
              #(base + phases[phase] + lead);
              rst_n = 1'b0;
              #(ResetNs);
              rst_n = 1'b1;
            end
            begin
              #(base + ResetNs + k * ApbTrueNs - 1.0);
              apb_transfer(1'b1, RegCutoffLow, value, data, error, abandoned, cycles);
            end
          join
          #(30.0 * ApbTrueNs);
          apb_read(RegCutoffLow, data);
          if (abandoned)
            fail($sformatf("overlap trial %0d: the write was abandoned", trials));
          else if (error === 1'b1 && data !== kept)
            fail($sformatf("overlap trial %0d (core reset %0.1f ns after the APB reset, setup edge %0.1f ns after it ends): write of %08h ended with PSLVERR, and CUTOFF_LO reads %08h, expected %08h",
                           trials, lead, k * ApbTrueNs - phases[phase], value, data, kept));
          else if (error === 1'b0 && data !== value)
            fail($sformatf("overlap trial %0d (core reset %0.1f ns after the APB reset, setup edge %0.1f ns after it ends): write of %08h ended without PSLVERR, and CUTOFF_LO reads %08h",
                           trials, lead, k * ApbTrueNs - phases[phase], value, data));
          else if (error !== 1'b0 && error !== 1'b1)
            fail($sformatf("overlap trial %0d: apb_pslverr is %b with apb_pready", trials, error));
          if (error === 1'b1)
            refused++;
          kept = data;
        end
    end
    $display("reset overlap trials: %0d, %0d of them ended with PSLVERR", trials, refused);
  endtask

  // SATURATED
  function automatic string site_names(input logic [63:0] word);
    string names = "";
    string parts [5] = '{"force unit lane 0", "force unit lane 1", "neighbor sums lane 0", "neighbor sums lane 1",
                         "home sums"};
    for (int site = 0; site < 5; site++)
      if (word[site])
        names = {names, pick(names == "", "", ", "), parts[site]};
    if (names == "")
      names = "no clamp";
    if (word[8])
      names = {names, ", overrun"};
    return names;
  endfunction

  function automatic int records_through_pair(input int pairs);
    int lasts = 0;
    if (pairs == 0)
      return 0;
    for (int n = 1; n <= expected_count; n++) begin
      lasts += int'(expected[n][96]);
      if (lasts == pairs)
        return n;
    end
    return expected_count;
  endfunction

  function automatic int beats_through_pair(input int pairs);
    return pairs == 0 ? 0 : beats_through_set(2 * pairs);
  endfunction

  task automatic find_pair(input logic [63:0] word, output int pair);
    for (pair = 0; pair < saturation_count; pair++)
      if (saturation_words[pair + 1] == word)
        return;
    abort($sformatf("the saturation case has no region pair with saturation word %0h", word));
  endtask

  // one region pair of the case streamed again, its records compared
  task automatic replay_pair(input int pair);
    received = records_through_pair(pair);
    stream_beats(beats_through_pair(pair), beats_through_pair(pair + 1));
    wait_records(records_through_pair(pair + 1));
    repeat (SettleCycles)
      @(posedge clk);
  endtask

  // bits 2 and 3 clear independently, each by a write of 1 to itself
  task automatic check_pair_status(input int pair);
    logic [63:0] word;
    logic [31:0] want;
    logic [31:0] data;
    string what;
    word = saturation_words[pair + 1];
    want = (word[4:0] != '0 ? StatusSaturated : 32'h0) | (word[8] ? StatusOverrun : 32'h0);
    what = $sformatf("saturation region pair %0d (%s)", pair, site_names(word));
    apb_read(RegStatus, data);
    $display("%s: STATUS %04b", what, data[3:0]);
    if (data[3:0] !== want[3:0])
      fail($sformatf("%s: STATUS reads %08h, expected %08h", what, data, want));
    if (word[8]) begin
      apb_write(RegStatus, ~StatusOverrun);
      apb_expect(RegStatus, StatusOverrun, 32'hF, {what, ": STATUS after writing 1 to every bit but 2"});
      apb_write(RegStatus, StatusOverrun);
    end else begin
      apb_write(RegStatus, ~StatusSaturated);
      apb_expect(RegStatus, want, 32'hF, {what, ": STATUS after writing 1 to every bit but 3"});
      apb_write(RegStatus, StatusSaturated);
    end
    apb_expect(RegStatus, 32'h0, 32'hF, {what, ": STATUS after clearing"});
  endtask

  // A read and a write of STATUS started at the same point are served in the same core cycle. The read sees
  // SATURATED from the edge after the set, and the write clears it unless the set comes in its own cycle, so exactly
  // one of the two sees the set wherever it falls. The region pair moves by one core cycle a step against the access.
  task automatic clear_trial(input int pair, input int step, input bit write, output bit seen);
    logic [31:0] data;
    logic error;
    bit abandoned;
    int cycles;
    received = records_through_pair(pair);
    @(negedge apb_clk);
    fork
      begin
        repeat (step)
          @(negedge clk);
        stream_beats(beats_through_pair(pair), beats_through_pair(pair + 1));
      end
      begin
        repeat (ClearSweepApbCycles)
          @(negedge apb_clk);
        apb_transfer(write, RegStatus, StatusSaturated, data, error, abandoned, cycles);
        if (error !== 1'b0 || abandoned)
          fail($sformatf("clear sweep step %0d: STATUS %s ended with PSLVERR %b or abandoned", step,
                         pick(write, "write", "read"), error));
      end
    join
    wait_records(records_through_pair(pair + 1));
    repeat (SettleCycles)
      @(posedge clk);
    if (write)
      apb_read(RegStatus, data);
    seen = data[3];
    apb_write(RegStatus, StatusSaturated);
    apb_expect(RegStatus, 32'h0, 32'hF, $sformatf("clear sweep step %0d: STATUS after clearing", step));
  endtask

  task automatic clear_sweep(input int pair);
    bit read_seen [ClearSweepSteps];
    bit write_seen;
    int falls = 0;
    set_apb_period(4.0 * core_period_ns);
    repeat (4)
      @(negedge apb_clk);
    for (int step = 0; step < ClearSweepSteps; step++) begin
      clear_trial(pair, step, 1'b0, read_seen[step]);
      clear_trial(pair, step, 1'b1, write_seen);
      $display("clear sweep step %0d: a read sees SATURATED %b, a write of 1 leaves it %b", step, read_seen[step],
               write_seen);
      if (read_seen[step] == write_seen)
        fail($sformatf("clear sweep step %0d: a read saw SATURATED %b and a write of 1 at the same point left it %b",
                       step, read_seen[step], write_seen));
      if (step > 0 && read_seen[step] != read_seen[step - 1])
        falls++;
    end
    if (!read_seen[0] || read_seen[ClearSweepSteps - 1] || falls != 1)
      fail("the clear sweep did not cross the cycle where SATURATED rises once");
  endtask

  // a core reset while every slot clamps, then a read in the first cycle after it
  task automatic reset_with_clamps(input int busy_pair, input int quiet_pair);
    logic [31:0] data;
    int polls = 0;
    collecting = 1'b0;
    stream_beats(beats_through_pair(busy_pair), beats_through_pair(busy_pair + 1));
    data = '0;
    while (data[3] !== 1'b1 && polls < 100) begin
      apb_read(RegStatus, data);
      polls++;
    end
    $display("core reset %0d STATUS reads into the clamping region pair, STATUS %04b", polls, data[3:0]);
    if (data[3] !== 1'b1 || data[0] !== 1'b1)
      fail($sformatf("STATUS reads %08h before the core reset, expected SATURATED and BUSY", data));
    pulse_core_reset();
    apb_expect(RegStatus, 32'h0, 32'hF, "STATUS in the first cycle after a core reset during clamps");
    apb_write(RegCtrl, 32'h1);
    collecting = 1'b1;
    replay_pair(quiet_pair);
    apb_expect(RegStatus, 32'h0, 32'hF, "STATUS after a region pair without clamps that follows the core reset");
  endtask

  task automatic apb_reset_kept(input int pair);
    replay_pair(pair);
    apb_expect(RegStatus, StatusSaturated, 32'hF, "STATUS before an APB reset");
    pulse_apb_reset();
    apb_expect(RegStatus, StatusSaturated, 32'hF, "STATUS in the first cycle after an APB reset");
    apb_write(RegStatus, StatusSaturated);
    apb_expect(RegStatus, 32'h0, 32'hF, "STATUS after clearing, after the APB reset");
  endtask

  task automatic saturation_trials();
    int sweep_pair;
    int busy_pair;
    int quiet_pair;
    int home_pair;
    read_case("saturation");
    if (saturation_count == 0)
      abort("saturation case has no saturated.hex");
    received = 0;
    lasts_seen = 0;
    load_registers();
    for (int pair = 0; pair < saturation_count; pair++) begin
      replay_pair(pair);
      check_pair_status(pair);
    end
    check_status();

    find_pair(64'h1, sweep_pair);
    find_pair(64'h0, quiet_pair);
    find_pair(64'h10, home_pair);
    find_pair(64'h1F, busy_pair);
    set_apb_period(ApbTrueNs);
    reset_with_clamps(busy_pair, quiet_pair);
    apb_reset_kept(home_pair);
    clear_sweep(sweep_pair);
  endtask

  task automatic run_drops();
    run_plain("drops");
    saturation_trials();
  endtask

  // run selection
  initial begin
    start_clocks();
    rst_n = test_name == "resets_together";
    apb_rst_n = test_name == "resets_together";
    $display("pfe_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);
    case (test_name)
      "workload": run_workload();
      "tables": run_tables();
      "backpressure": run_backpressure();
      "short_sets": run_short_sets();
      "self_region", "extremes", "lanes1": run_plain(test_name);
      "drops": run_drops();
      "framing": run_framing();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "core_reset_apb": run_core_reset_apb();
      "resets_together": run_resets_together();
      default: abort({"unknown test ", test_name});
    endcase

    $display("pfe_tb: %s ended at %0.1f ns after %0d core cycles, %0d beats sent", test_name, $realtime, core_cycle,
             beats_sent);
    if (error_count != 0) begin
      $display("BENCH FAIL %s: %0d checks failed", test_name, error_count);
      $fatal(1, "pfe_tb: checks failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(5.0e6);
    abort("watchdog: run longer than 5 ms");
  end

endmodule
