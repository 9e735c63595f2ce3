module reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real ResetNs = 80.0;
  localparam real ApbPeriodNs = 10.0;
  localparam real EdgeClearanceNs = 0.05;
  localparam real RunLimitNs = 20000.0;
  localparam int ApbWaitLimit = 64;
  localparam int BeatWaitLimit = 200;
  localparam int RecordWaitLimit = 2000;
  localparam int ReportLimit = 3;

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

  typedef enum int {TransferDone, TransferAbandoned, TransferTimedOut} transfer_outcome;
  typedef enum int {ReadyLow, ReadyHigh, ReadyRandom} ready_pattern;

  // ports, unknown at power-up
  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'bx;
  logic part_valid = 1'bx;
  logic [127:0] part_data = 'x;
  logic part_first = 1'bx;
  logic part_last = 1'bx;
  logic part_self = 1'bx;
  logic part_ready;
  logic force_valid;
  logic [127:0] force_data;
  logic force_ready = 1'bx;
  logic apb_psel = 1'bx;
  logic apb_penable = 1'bx;
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 'x;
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
  int unsigned seed = 1;
  int unsigned random_state = 1;
  real core_period_ns = 0.714;
  real apb_offset_ns = 0.0;
  bit clocks_on = 1'b0;
  string stage = "both resets";
  ready_pattern ready_mode = ReadyHigh;

  // results
  string check_names [$];
  int check_samples [string];
  int check_failures [string];
  string check_first [string];

  // reset tracking
  // history[k] holds the reset pin sampled k + 1 rising edges ago. the outputs seen at an edge come from the edge
  // before, which took the synchronized reset if the pin was low two edges earlier, so history[2] low marks outputs
  // that must hold their reset values
  logic [2:0] core_history = 3'bxxx;
  logic [2:0] apb_history = 3'bxxx;
  bit core_defined = 1'b0;
  bit apb_defined = 1'b0;
  bit core_scrambled = 1'b0;
  bit watch_dropped = 1'b0;
  int records_taken = 0;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic random_bit();
    case (draw() % 3)
      0: return 1'b0;
      1: return 1'b1;
      default: return 1'bx;
    endcase
  endfunction

  function automatic logic [31:0] random_word();
    return (draw() % 2 == 0) ? 32'bx : draw();
  endfunction

  // check bookkeeping
  function automatic string named(string what);
    return {stage, ": ", what};
  endfunction

  function automatic void declare(string name);
    if (!check_samples.exists(name)) begin
      check_names.push_back(name);
      check_samples[name] = 0;
      check_failures[name] = 0;
      check_first[name] = "";
    end
  endfunction

  function automatic void sample(string name);
    declare(name);
    check_samples[name]++;
  endfunction

  function automatic void fail(string name, string message);
    declare(name);
    check_failures[name]++;
    if (check_failures[name] == 1)
      check_first[name] = $sformatf("%s at %0.3f ns", message, $realtime);
    if (check_failures[name] <= ReportLimit)
      $display("error at %0.3f ns: %s: %s", $realtime, name, message);
  endfunction

  // clocks
  initial begin
    wait (clocks_on);
    forever begin
      #(core_period_ns / 2.0);
      clk = 1'b1;
      #(core_period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(apb_offset_ns);
    forever begin
      #(ApbPeriodNs / 2.0);
      apb_clk = 1'b1;
      #(ApbPeriodNs / 2.0);
      apb_clk = 1'b0;
    end
  end

  // reset pins change well clear of both clocks' rising edges, so that the edge count below is exact
  function automatic real edge_distance(real time_ns, real first_ns, real period_ns);
    real phase;
    phase = (time_ns - first_ns) / period_ns;
    phase = phase - $floor(phase);
    return ((phase < 0.5) ? phase : 1.0 - phase) * period_ns;
  endfunction

  function automatic bit near_edge(real time_ns);
    return edge_distance(time_ns, core_period_ns / 2.0, core_period_ns) < EdgeClearanceNs
        || edge_distance(time_ns, apb_offset_ns + ApbPeriodNs / 2.0, ApbPeriodNs) < EdgeClearanceNs;
  endfunction

  task automatic wait_clear(input real span_ns);
    while (near_edge($realtime) || near_edge($realtime + span_ns))
      #(0.013);
  endtask

  // core side monitor
  always @(posedge clk) begin
    if (core_history[2] === 1'b0) begin
      core_defined = 1'b1;
      sample(named("part_ready and force_valid low while the core is in reset"));
      if (part_ready !== 1'b0 || force_valid !== 1'b0)
        fail(named("part_ready and force_valid low while the core is in reset"),
             $sformatf("part_ready %b, force_valid %b", part_ready, force_valid));
    end

    if (core_defined) begin
      sample(named("control outputs known"));
      if ($isunknown({part_ready, force_valid}))
        fail(named("control outputs known"), $sformatf("part_ready %b, force_valid %b", part_ready, force_valid));
      if (force_valid === 1'b1) begin
        sample("records: kind, index and zero field known with force_valid");
        if ($isunknown(force_data[127:96]))
          fail("records: kind, index and zero field known with force_valid",
               $sformatf("force_data[127:96] %h", force_data[127:96]));
      end
    end

    if (watch_dropped) begin
      sample(named("records waiting at the reset are lost"));
      if (force_valid !== 1'b0)
        fail(named("records waiting at the reset are lost"), $sformatf("force_valid %b after the reset", force_valid));
    end

    if (force_valid === 1'b1 && force_ready === 1'b1 && rst_n === 1'b1)
      records_taken++;

    core_history = {core_history[1:0], rst_n};
  end

  // apb side monitor
  always @(posedge apb_clk) begin
    if (apb_history[2] === 1'b0) begin
      apb_defined = 1'b1;
      sample(named("apb_pready low while the APB side is in reset"));
      if (apb_pready !== 1'b0)
        fail(named("apb_pready low while the APB side is in reset"), $sformatf("apb_pready %b", apb_pready));
    end

    if (apb_defined) begin
      sample(named("control outputs known"));
      if ($isunknown({apb_pready, apb_pslverr}))
        fail(named("control outputs known"), $sformatf("apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
    end

    apb_history = {apb_history[1:0], apb_rst_n};
  end

  // core inputs, unknown or random while the synchronized reset holds the core
  // the synchronizer lets two edges pass after the pin falls, and the core still samples its inputs at them
  always @(negedge clk) begin
    if (core_history[1] !== 1'b1) begin
      part_valid = random_bit();
      part_first = random_bit();
      part_last = random_bit();
      part_self = random_bit();
      part_data = {random_word(), random_word(), random_word(), random_word()};
      force_ready = random_bit();
      core_scrambled = 1'b1;
    end else begin
      if (core_scrambled) begin
        part_valid = 1'b0;
        part_first = 1'b0;
        part_last = 1'b0;
        part_self = 1'b0;
        part_data = '0;
        core_scrambled = 1'b0;
      end
      case (ready_mode)
        ReadyLow: force_ready = 1'b0;
        ReadyHigh: force_ready = 1'b1;
        default: force_ready = draw() % 2 == 0;
      endcase
    end
  end

  // the master shares the APB reset, so the bus is idle while the pin is low, and address, data and direction mean
  // nothing without apb_psel
  always @(negedge apb_rst_n) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  always @(negedge apb_clk) begin
    if (apb_rst_n !== 1'b1) begin
      apb_psel = (apb_rst_n === 1'b0) ? 1'b0 : 1'bx;
      apb_penable = (apb_rst_n === 1'b0) ? 1'b0 : 1'bx;
      apb_pwrite = random_bit();
      apb_paddr = 12'(random_word());
      apb_pwdata = random_word();
    end
  end

  // apb master
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                              output logic [31:0] data, output logic error, output transfer_outcome outcome);
    int waited = 0;
    data = 'x;
    error = 1'bx;
    outcome = TransferAbandoned;
    @(posedge apb_clk);
    if (apb_rst_n !== 1'b1)
      return;
    #(1.0);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(posedge apb_clk);
    if (apb_psel !== 1'b1)
      return;
    #(1.0);
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_clk);
      if (apb_psel !== 1'b1)
        return;
      if (apb_pready === 1'b1) begin
        data = apb_prdata;
        error = apb_pslverr;
        outcome = TransferDone;
        break;
      end
      waited++;
      if (waited > ApbWaitLimit) begin
        outcome = TransferTimedOut;
        break;
      end
    end
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic string describe(transfer_outcome outcome, logic [31:0] data, logic error);
    case (outcome)
      TransferDone: return $sformatf("%08h with PSLVERR %b", data, error);
      TransferAbandoned: return "abandoned";
      default: return $sformatf("no response in %0d cycles", ApbWaitLimit);
    endcase
  endfunction

  task automatic apb_expect(input string check, input bit write, input logic [11:0] address,
                            input logic [31:0] value, input logic want_error, input logic [31:0] want);
    logic [31:0] data;
    logic error;
    transfer_outcome outcome;
    apb_transfer(write, address, value, data, error, outcome);
    sample(check);
    if (outcome != TransferDone || error !== want_error || (!write && data !== want))
      fail(check, $sformatf("%s of %03h gave %s, expected %s", write ? "write" : "read", address,
                            describe(outcome, data, error), write ? $sformatf("PSLVERR %b", want_error)
                                                                   : describe(TransferDone, want, want_error)));
  endtask

  // particle stream
  task automatic send_beat(input string check, input logic first, input logic last);
    int waited = 0;
    wait (!core_scrambled);
    @(negedge clk);
    part_valid = 1'b1;
    part_first = first;
    part_last = last;
    part_self = 1'b0;
    part_data = {draw(), draw(), draw(), draw()};
    do begin
      @(posedge clk);
      waited++;
    end while (part_ready !== 1'b1 && waited < BeatWaitLimit);
    if (part_ready !== 1'b1)
      fail(check, $sformatf("beat not taken in %0d cycles", BeatWaitLimit));
    @(negedge clk);
    part_valid = 1'b0;
    part_first = 1'b0;
    part_last = 1'b0;
  endtask

  task automatic stream_region(input string check, input int home_beats, input int neighbor_beats);
    for (int b = 0; b < home_beats; b++)
      send_beat(check, b == 0, b == home_beats - 1);
    for (int b = 0; b < neighbor_beats; b++)
      send_beat(check, 1'b0, b == neighbor_beats - 1);
  endtask

  // stages
  task automatic both_resets();
    stage = "both resets";
    #(2.0 + (draw() % 18000) * 0.001);
    wait_clear(ResetNs);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    $display("both resets from %0.3f ns to %0.3f ns", $realtime, $realtime + ResetNs);
    #(ResetNs);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    ready_mode = ReadyRandom;

    // idle for a while, so that an unknown left in either side can cross its synchronizers before the first access
    repeat (16)
      @(posedge apb_clk);
    apb_expect(named("registers read their reset values"), 1'b0, RegId, '0, 1'b0, IdValue);
    apb_expect(named("registers read their reset values"), 1'b0, RegCtrl, '0, 1'b0, 32'h0);
    apb_expect(named("registers read their reset values"), 1'b0, RegStatus, '0, 1'b0, 32'h0);
    apb_expect(named("registers read their reset values"), 1'b0, RegDiscardCount, '0, 1'b0, 32'h0);
    apb_expect(named("registers read their reset values"), 1'b0, RegClampCount, '0, 1'b0, 32'h0);
    apb_expect(named("registers read their reset values"), 1'b0, RegStallCount, '0, 1'b0, 32'h0);
    apb_expect(named("registers read their reset values"), 1'b0, RegRegionCount, '0, 1'b0, 32'h0);

    // configuration, kept through the core reset below
    apb_expect(named("configuration written while idle"), 1'b1, RegCutoffLow, 32'h0100_0000, 1'b0, '0);
    apb_expect(named("configuration written while idle"), 1'b1, RegCutoffHigh, 32'h0, 1'b0, '0);
    apb_expect(named("configuration written while idle"), 1'b1, RegTableBase, 32'h8, 1'b0, '0);
  endtask

  task automatic core_reset_alone();
    int waited = 0;
    stage = "core reset";
    ready_mode = ReadyLow;
    apb_expect(named("records held in the output stage before the reset"), 1'b1, RegCtrl, 32'h1, 1'b0, '0);
    stream_region(named("records held in the output stage before the reset"), 1, 1);

    // the next home set is left open, so that the loader is not in its reset state
    send_beat(named("records held in the output stage before the reset"), 1'b1, 1'b0);
    while (force_valid !== 1'b1 && waited < RecordWaitLimit) begin
      @(posedge clk);
      waited++;
    end
    sample(named("records held in the output stage before the reset"));
    if (force_valid !== 1'b1)
      fail(named("records held in the output stage before the reset"),
           $sformatf("force_valid %b after %0d cycles", force_valid, waited));
    repeat (16)
      @(posedge clk);

    wait_clear(ResetNs);
    fork
      begin
        rst_n = 1'b0;
        $display("core reset from %0.3f ns to %0.3f ns with force_valid %b", $realtime, $realtime + ResetNs,
                 force_valid);
        #(ResetNs);
        rst_n = 1'b1;
        watch_dropped = 1'b1;
      end
      begin
        #(30.0);
        apb_expect(named("access started in reset ends with PSLVERR"), 1'b0, RegId, '0, 1'b1, 32'h0);
      end
    join
    ready_mode = ReadyHigh;

    // a home set is due after a core reset
    send_beat(named("a beat without part_first is discarded"), 1'b0, 1'b1);
    apb_expect(named("a beat without part_first is discarded"), 1'b0, RegDiscardCount, '0, 1'b0, 32'h1);

    apb_expect(named("registers read their reset values"), 1'b0, RegCtrl, '0, 1'b0, 32'h0);
    apb_expect(named("registers read their reset values"), 1'b0, RegStatus, '0, 1'b0, 32'h0);
    apb_expect(named("registers read their reset values"), 1'b0, RegRegionCount, '0, 1'b0, 32'h0);
    apb_expect(named("configuration kept"), 1'b0, RegCutoffLow, '0, 1'b0, 32'h0100_0000);
    apb_expect(named("configuration kept"), 1'b0, RegTableBase, '0, 1'b0, 32'h8);
    watch_dropped = 1'b0;
  endtask

  task automatic apb_reset_alone();
    localparam int RecordCount = 6;
    int waited = 0;
    stage = "APB reset";
    ready_mode = ReadyRandom;
    apb_expect(named("core kept running"), 1'b1, RegCtrl, 32'h1, 1'b0, '0);
    records_taken = 0;
    fork
      stream_region(named("core kept running"), 1, 2);
      begin
        logic [31:0] data;
        logic error;
        transfer_outcome outcome;
        fork
          apb_transfer(1'b0, RegStatus, '0, data, error, outcome);
          begin
            @(posedge apb_penable);
            #(draw() % 15000 * 0.001);
            wait_clear(ResetNs);
            apb_rst_n = 1'b0;
            $display("APB reset from %0.3f ns to %0.3f ns, %0d records so far", $realtime, $realtime + ResetNs,
                     records_taken);
            #(ResetNs);
            apb_rst_n = 1'b1;
            $display("APB reset ended with %0d records taken", records_taken);
          end
        join
        $display("access under the APB reset: %s", describe(outcome, data, error));
        apb_expect(named("access in the first cycle after the reset served"), 1'b0, RegId, '0, 1'b0, IdValue);
      end
    join

    while (records_taken < RecordCount && waited < RecordWaitLimit) begin
      @(posedge clk);
      waited++;
    end
    repeat (8)
      @(posedge clk);
    sample(named("core kept running"));
    if (records_taken != RecordCount)
      fail(named("core kept running"), $sformatf("%0d records of %0d", records_taken, RecordCount));
    apb_expect(named("core kept running"), 1'b0, RegRegionCount, '0, 1'b0, 32'h1);
  endtask

  // every check, in the order of the report
  function automatic void declare_checks();
    declare("both resets: part_ready and force_valid low while the core is in reset");
    declare("both resets: apb_pready low while the APB side is in reset");
    declare("both resets: control outputs known");
    declare("both resets: registers read their reset values");
    declare("both resets: configuration written while idle");
    declare("core reset: records held in the output stage before the reset");
    declare("core reset: part_ready and force_valid low while the core is in reset");
    declare("core reset: access started in reset ends with PSLVERR");
    declare("core reset: records waiting at the reset are lost");
    declare("core reset: control outputs known");
    declare("core reset: a beat without part_first is discarded");
    declare("core reset: registers read their reset values");
    declare("core reset: configuration kept");
    declare("APB reset: apb_pready low while the APB side is in reset");
    declare("APB reset: access in the first cycle after the reset served");
    declare("APB reset: core kept running");
    declare("APB reset: control outputs known");
    declare("records: kind, index and zero field known with force_valid");
  endfunction

  task automatic report();
    int passed = 0;
    int failed = 0;
    foreach (check_names[n]) begin
      string name = check_names[n];
      if (check_samples[name] == 0 && check_failures[name] == 0) begin
        $display("FAIL  %s: never checked", name);
        failed++;
      end else if (check_failures[name] != 0) begin
        $display("FAIL  %s: %s (%0d of %0d samples)", name, check_first[name], check_failures[name],
                 check_samples[name]);
        failed++;
      end else begin
        $display("pass  %s (%0d samples)", name, check_samples[name]);
        passed++;
      end
    end
    $display("reset: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "reset_tb: checks failed");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    random_state = seed * 32'h9E37_79B9 + 32'h6D2B_79F5;
    apb_offset_ns = (draw() % 10000) * 0.001;

    declare_checks();
    clocks_on = 1'b1;
    $display("reset_tb: seed %0d, core period %0.3f ns, APB period %0.1f ns, APB clock %0.3f ns behind", seed,
             core_period_ns, ApbPeriodNs, apb_offset_ns);

    both_resets();
    core_reset_alone();
    apb_reset_alone();
    repeat (4)
      @(posedge apb_clk);
    $display("reset_tb: ended at %0.1f ns, %0d records taken in the last stage", $realtime, records_taken);
    report();
  end

  initial begin
    #(RunLimitNs);
    fail("run: ended in time", $sformatf("still running at %0.1f ns", RunLimitNs));
    report();
  end

endmodule
