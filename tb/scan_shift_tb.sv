module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // each chain shifts its length plus a compared window plus slack, so that a longer chain is still measured
  localparam int ChainCount = 16;
  localparam int ShiftSpace = 8192;
  localparam int Window = 256;
  localparam int Slack = 64;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic part_valid = 1'b0;
  logic [127:0] part_data = '0;
  logic part_first = 1'b0;
  logic part_last = 1'b0;
  logic part_self = 1'b0;
  logic part_ready;
  logic force_valid;
  logic [127:0] force_data;
  logic force_ready = 1'b0;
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

  // chain table
  int chains;
  int length [ChainCount];
  string domain [ChainCount];
  int shifts [ChainCount];
  logic observed [ChainCount][ShiftSpace];
  int unsigned seed = 1;
  real period_ns = 10.0;

  // one bit of each chain's pattern, so that chains carry unrelated streams
  function automatic logic pattern_bit(int chain, int index);
    int unsigned state;
    state = seed ^ (chain * 32'h9E37_79B9) ^ (index * 32'h85EB_CA6B);
    state = state ^ (state >> 16);
    state = state * 32'h7FEB_352D;
    state = state ^ (state >> 15);
    state = state * 32'h846C_A68B;
    state = state ^ (state >> 16);
    return state[0];
  endfunction

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic string polarity_name(int inverted);
    if (inverted < 0)
      return "none";
    if (inverted > 0)
      return "inverted";
    return "direct";
  endfunction

  // one shift run of the chains of one clock, the other clock held low
  task automatic shift_domain(string clock_name);
    int count;
    count = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (domain[chain] == clock_name) begin
        shifts[chain] = 0;
        scan_in[chain] = pattern_bit(chain, 0);
        if (length[chain] + Slack + Window > count)
          count = length[chain] + Slack + Window;
      end
    end
    if (count > ShiftSpace)
      $fatal(1, "scan_shift_tb: %0d shifts exceed the record of %0d", count, ShiftSpace);
    #(period_ns / 2.0);

    for (int index = 0; index < count; index++) begin
      if (clock_name == "clk")
        clk = 1'b1;
      else
        apb_clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      apb_clk = 1'b0;
      for (int chain = 0; chain < chains; chain++) begin
        if (domain[chain] == clock_name) begin
          observed[chain][index] = scan_out[chain];
          shifts[chain] = index + 1;
          scan_in[chain] = pattern_bit(chain, index + 1);
        end
      end
      #(period_ns / 2.0);
    end
  endtask

  // first record entry that a chain of the given stages and inversion would not give, or -1
  // a bit shifted in before edge i leaves a chain of n stages after edge i + n - 1
  function automatic int first_miss(int chain, int stages, int inverted);
    for (int index = stages - 1; index < shifts[chain]; index++)
      if (observed[chain][index] !== (pattern_bit(chain, index - stages + 1) ^ inverted[0]))
        return index;
    return -1;
  endfunction

  initial begin
    int passed;
    int failed;
    int length_value;
    string domain_value;

    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > ChainCount)
      $fatal(1, "scan_shift_tb: +chains=N with N from 1 to %0d is required", ChainCount);
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length_value) || length_value < 1)
        $fatal(1, "scan_shift_tb: +length%0d is missing", chain);
      if (!$value$plusargs($sformatf("domain%0d=%%s", chain), domain_value)
          || (domain_value != "clk" && domain_value != "apb_clk"))
        $fatal(1, "scan_shift_tb: +domain%0d must be clk or apb_clk", chain);
      length[chain] = length_value;
      domain[chain] = domain_value;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));

    // shift mode, resets held active, since a synchronous reset must not reach a flop in shift
    scan_en = 1'b1;
    #(period_ns);
    shift_domain("clk");
    shift_domain("apb_clk");

    // judge each chain over every stage count that leaves a full window to compare
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      int measured;
      int inverted;
      int match_count;
      int expected_inverted;
      int miss;
      bit ok;
      string measured_text;
      string extra;

      measured = -1;
      inverted = -1;
      match_count = 0;
      for (int stages = 1; stages <= shifts[chain] - Window + 1; stages++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (first_miss(chain, stages, polarity) < 0) begin
            match_count++;
            if (measured < 0) begin
              measured = stages;
              inverted = polarity;
            end
          end
        end
      end

      // each stage gives only QN, so a chain of odd length inverts
      expected_inverted = length[chain] % 2;
      ok = match_count == 1 && measured == length[chain] && inverted == expected_inverted;

      measured_text = "none";
      if (measured >= 0)
        measured_text = $sformatf("%4d", measured);
      extra = "";
      if (match_count > 1)
        extra = $sformatf(" %0d matches", match_count);
      $display("scan chain %2d domain %s length %4d measured %s polarity %s expected %s %s%s",
               chain, padded(domain[chain], 7), length[chain], measured_text, padded(polarity_name(inverted), 8),
               padded(polarity_name(expected_inverted), 8), ok ? "pass" : "FAIL", extra);
      if (ok) begin
        passed++;
      end else begin
        failed++;
        miss = first_miss(chain, length[chain], expected_inverted);
        if (miss >= 0)
          $display("scan chain %2d first miss at shift %0d: scan_out %b, expected %b", chain, miss + 1,
                   observed[chain][miss], pattern_bit(chain, miss - length[chain] + 1) ^ expected_inverted[0]);
      end
    end

    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "scan_shift_tb: %0d of %0d chains failed", failed, chains);
    $finish;
  end

endmodule
