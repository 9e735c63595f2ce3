module pfe_regs #(
  parameter int LANES = 2,
  // the lane holds table_read_data until the next command, so one edge past its latency of 4 is safe
  parameter int TABLE_READ_EDGE = 5
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             req,
  input  logic [11:0]      req_addr,
  input  logic [31:0]      req_wdata,
  input  logic             req_write,
  output logic             ack,
  output logic [31:0]      resp_rdata,
  output logic             resp_err,

  input  logic             busy,
  input  logic             loaded,
  input  logic             discard_event,
  input  logic             overrun_event,
  input  logic             stall_event,
  input  logic             region_event,
  input  logic [LANES-1:0] clamp_event,
  input  logic             saturate_event,

  output logic             enable,
  output logic [41:0]      cutoff,
  output logic [5:0]       table_base,
  output logic             table_write,
  output logic             table_read,
  output logic [1:0]       table_select,
  output logic [5:0]       table_entry,
  output logic [255:0]     table_write_data,
  input  logic [255:0]     table_read_data
);

  localparam logic [2:0] STATE_WAIT  = 3'd0;
  localparam logic [2:0] STATE_IDLE  = 3'd1;
  localparam logic [2:0] STATE_EXEC  = 3'd2;
  localparam logic [2:0] STATE_TABLE = 3'd3;
  localparam logic [2:0] STATE_ACK   = 3'd4;

  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_STATUS     = 10'h002;
  localparam logic [9:0] ADDR_CUTOFF_LO  = 10'h003;
  localparam logic [9:0] ADDR_CUTOFF_HI  = 10'h004;
  localparam logic [9:0] ADDR_TABLE_BASE = 10'h005;
  localparam logic [9:0] ADDR_DISCARD    = 10'h006;
  localparam logic [9:0] ADDR_CLAMP      = 10'h007;
  localparam logic [9:0] ADDR_STALL      = 10'h008;
  localparam logic [9:0] ADDR_REGION     = 10'h009;
  localparam logic [9:0] ADDR_WIN_SEL    = 10'h010;
  localparam logic [9:0] ADDR_WIN_CMD    = 10'h011;
  localparam logic [6:0] ADDR_WIN_DATA   = 7'h03;

  // bits 15:8 hold the metal revision, 1 from release 1.4
  localparam logic [31:0] ID_VALUE = 32'h50FE_0100 + 32'(LANES);

  logic [2:0]        state;
  logic              req_sync;
  logic [11:0]       command_addr;
  logic [31:0]       command_wdata;
  logic              command_write;
  logic [9:0]        word;
  logic              aligned;
  logic              idle;
  logic              guarded;
  logic              refused;
  logic              write_now;
  logic              is_command;
  logic              table_valid;
  logic [2:0]        table_wait;
  logic              table_capture;
  logic [7:0]        window_write;
  logic [31:0]       read_value;

  logic              discard_seen;
  logic              overrun_seen;
  logic              stall_seen;
  logic              region_seen;
  logic [LANES-1:0]  clamp_seen;
  logic [1:0]        clamp_amount;
  logic [15:0]       discard_count;
  logic [15:0]       clamp_count;
  logic [15:0]       stall_count;
  logic [15:0]       region_count;
  logic              overrun;
  logic              saturated;
  logic [7:0]        window_select;

  function automatic logic [15:0] count_up(input logic [15:0] count, input logic [1:0] amount);
    logic [16:0] total;
    total = {1'b0, count} + {15'd0, amount};
    if (total[16])
      return 16'hffff;
    else
      return total[15:0];
  endfunction

  pfe_sync u_req_sync (
    .clk(clk),
    .d  (req),
    .q  (req_sync)
  );

  // command taken from the apb side once the request is seen
  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) & req_sync) begin
      command_addr <= req_addr;
      command_wdata <= req_wdata;
      command_write <= req_write;
    end
  end

  assign word = command_addr[11:2];
  assign aligned = command_addr[1:0] == 2'd0;
  assign idle = ~enable & ~busy;
  assign is_command = aligned & (word == ADDR_WIN_CMD) & ((command_wdata == 32'd1) | (command_wdata == 32'd2));
  assign guarded = is_command | (aligned & ((word == ADDR_CUTOFF_LO) | (word == ADDR_CUTOFF_HI)
                                           | (word == ADDR_TABLE_BASE)));
  assign refused = command_write & guarded & ~idle;
  assign write_now = (state == STATE_EXEC) & command_write & aligned & ~refused;
  assign table_valid = window_select[7:6] != 2'd3;
  assign table_capture = (state == STATE_TABLE) & (table_wait == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_WAIT;
      ack <= 1'b0;
      table_write <= 1'b0;
      table_read <= 1'b0;
      table_wait <= 3'd0;
    end else begin
      table_write <= 1'b0;
      table_read <= 1'b0;
      case (state)
        // after a reset the request must be seen low first
        STATE_WAIT: begin
          if (~req_sync)
            state <= STATE_IDLE;
        end
        STATE_IDLE: begin
          if (req_sync)
            state <= STATE_EXEC;
        end
        STATE_EXEC: begin
          if (write_now & (word == ADDR_WIN_CMD) & table_valid & (command_wdata == 32'd1)) begin
            table_write <= 1'b1;
            state <= STATE_ACK;
            ack <= 1'b1;
          end else if (write_now & (word == ADDR_WIN_CMD) & table_valid & (command_wdata == 32'd2)) begin
            table_read <= 1'b1;
            table_wait <= 3'(TABLE_READ_EDGE);
            state <= STATE_TABLE;
          end else begin
            state <= STATE_ACK;
            ack <= 1'b1;
          end
        end
        STATE_TABLE: begin
          table_wait <= table_wait - 3'd1;
          if (table_capture) begin
            state <= STATE_ACK;
            ack <= 1'b1;
          end
        end
        default: begin
          if (~req_sync) begin
            state <= STATE_IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // response, held until the next request
  always_ff @(posedge clk) begin
    if (state == STATE_EXEC) begin
      resp_err <= refused;
      if (command_write)
        resp_rdata <= 32'd0;
      else
        resp_rdata <= read_value;
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (aligned) begin
      case (word)
        ADDR_ID:         read_value = ID_VALUE;
        ADDR_CTRL:       read_value = {31'd0, enable};
        ADDR_STATUS:     read_value = {28'd0, saturated, overrun, loaded, busy};
        ADDR_CUTOFF_LO:  read_value = cutoff[31:0];
        ADDR_CUTOFF_HI:  read_value = {22'd0, cutoff[41:32]};
        ADDR_TABLE_BASE: read_value = {26'd0, table_base};
        ADDR_DISCARD:    read_value = {16'd0, discard_count};
        ADDR_CLAMP:      read_value = {16'd0, clamp_count};
        ADDR_STALL:      read_value = {16'd0, stall_count};
        ADDR_REGION:     read_value = {16'd0, region_count};
        ADDR_WIN_SEL:    read_value = {24'd0, window_select};
        default: begin
          if (word[9:3] == ADDR_WIN_DATA)
            read_value = table_write_data[32*word[2:0] +: 32];
        end
      endcase
    end
  end

  // control and status
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      overrun <= 1'b0;
      saturated <= 1'b0;
    end else begin
      if (write_now & (word == ADDR_CTRL))
        enable <= command_wdata[0];
      if (overrun_seen)
        overrun <= 1'b1;
      else if (write_now & (word == ADDR_STATUS) & command_wdata[2])
        overrun <= 1'b0;
      if (saturate_event)
        saturated <= 1'b1;
      else if (write_now & (word == ADDR_STATUS) & command_wdata[3])
        saturated <= 1'b0;
    end
  end

  // configuration, kept through a core reset
  always_ff @(posedge clk) begin
    if (write_now & (word == ADDR_CUTOFF_LO))
      cutoff[31:0] <= command_wdata;
    if (write_now & (word == ADDR_CUTOFF_HI))
      cutoff[41:32] <= command_wdata[9:0];
    if (write_now & (word == ADDR_TABLE_BASE))
      table_base <= command_wdata[5:0];
    if (write_now & (word == ADDR_WIN_SEL))
      window_select <= command_wdata[7:0];
  end

  assign table_select = window_select[7:6];
  assign table_entry = window_select[5:0];

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      discard_seen <= 1'b0;
      overrun_seen <= 1'b0;
      stall_seen <= 1'b0;
      region_seen <= 1'b0;
      clamp_seen <= '0;
    end else begin
      discard_seen <= discard_event;
      overrun_seen <= overrun_event;
      stall_seen <= stall_event;
      region_seen <= region_event;
      clamp_seen <= clamp_event;
    end
  end

  always_comb begin
    clamp_amount = 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      clamp_amount = clamp_amount + 2'(clamp_seen[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      discard_count <= 16'd0;
      clamp_count <= 16'd0;
      stall_count <= 16'd0;
      region_count <= 16'd0;
    end else begin
      if (write_now & (word == ADDR_DISCARD))
        discard_count <= 16'd0;
      else
        discard_count <= count_up(discard_count, {1'b0, discard_seen});
      if (write_now & (word == ADDR_CLAMP))
        clamp_count <= 16'd0;
      else
        clamp_count <= count_up(clamp_count, clamp_amount);
      if (write_now & (word == ADDR_STALL))
        stall_count <= 16'd0;
      else
        stall_count <= count_up(stall_count, {1'b0, stall_seen});
      if (write_now & (word == ADDR_REGION))
        region_count <= 16'd0;
      else
        region_count <= count_up(region_count, {1'b0, region_seen});
    end
  end

  // table staging registers, one gate a word
  for (genvar w = 0; w < 8; w++) begin : g_window
    logic        window_clk;
    logic [31:0] window_data;

    assign window_write[w] = write_now & (word == {ADDR_WIN_DATA, 3'(w)});

    pfe_clock_gate u_gate (
      .clk      (clk),
      .enable   (window_write[w] | table_capture | rst),
      .scan_en  (scan_en),
      .gated_clk(window_clk)
    );

    always_ff @(posedge window_clk) begin
      if (table_capture)
        window_data <= table_read_data[32*w +: 32];
      else if (window_write[w])
        window_data <= command_wdata;
    end

    assign table_write_data[32*w +: 32] = window_data;
  end

endmodule
