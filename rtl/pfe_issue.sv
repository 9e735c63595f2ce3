module pfe_issue #(
  parameter int LANES = 2,
  parameter int FIFO_BITS = 5
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        enable,
  input  logic        loaded,
  input  logic        loaded_half,
  input  logic [6:0]  loaded_home_last,
  input  logic [7:0]  loaded_nbr_last,
  input  logic        loaded_self,
  output logic        start,

  output logic        home_read,
  output logic        home_read_half,
  output logic [6:0]  home_read_addr,
  input  logic [63:0] home_read_data,

  output logic        slot_valid,
  output logic        slot_half,
  output logic [7:0]  slot_k,
  output logic [6:0]  slot_i,
  output logic [63:0] slot_home,
  output logic        slot_self,
  output logic        slot_first,
  output logic        slot_last,
  output logic        slot_zero,

  input  logic        pipe_busy,
  input  logic        fifo_pop,
  output logic        drain_start,
  output logic [8:0]  drain_last,
  input  logic        drain_done,

  output logic        busy,
  output logic        stall_event,
  output logic        region_event
);

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_RUN   = 2'd1;
  localparam logic [1:0] STATE_FLUSH = 2'd2;
  localparam logic [1:0] STATE_DRAIN = 2'd3;

  localparam int CREDIT_BITS = 11;

  logic [1:0]             state;
  logic                   region_half;
  logic [6:0]             home_last;
  logic [7:0]             nbr_last;
  logic                   region_self;

  logic [6:0]             fetch_index;
  logic                   fetch_done;
  logic                   fetch;
  logic                   read_pending;
  logic [63:0]            home_queue [4];
  logic [2:0]             queue_count;
  logic [1:0]             queue_write_ptr;
  logic [1:0]             queue_read_ptr;
  logic                   queue_pop;

  logic [6:0]             i;
  logic [7:0]             k;
  logic                   k_is_last;
  logic                   i_is_last;
  logic [2:0]             past_valid;
  logic [7:0]             past_k [3];
  logic                   repeat1;
  logic                   repeat2;
  logic                   repeat3;
  logic                   blocked;
  logic                   home_ready;
  logic                   credit_ok;
  logic                   issue;
  logic                   reserve;

  logic signed [CREDIT_BITS-1:0] credits;
  logic                   pop_seen;
  logic                   busy_seen;
  logic [1:0]             settle;
  logic [9:0]             region_total;
  logic                   begin_region;
  logic                   begin_drain;

  assign begin_region = (state == STATE_IDLE) & loaded & enable;
  assign begin_drain = (state == STATE_FLUSH) & (settle == 2'd0) & ~busy_seen;

  // home record prefetch
  assign queue_pop = issue & k_is_last;
  assign fetch = (state == STATE_RUN) & ~fetch_done & ((queue_count + 3'(home_read) + 3'(read_pending)) < 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      home_read <= 1'b0;
      read_pending <= 1'b0;
      fetch_index <= 7'd0;
      fetch_done <= 1'b0;
      queue_count <= 3'd0;
      queue_write_ptr <= 2'd0;
      queue_read_ptr <= 2'd0;
    end else begin
      home_read <= fetch;
      read_pending <= home_read;
      if (begin_region) begin
        fetch_index <= 7'd0;
        fetch_done <= 1'b0;
      end else if (fetch) begin
        fetch_index <= fetch_index + 7'd1;
        fetch_done <= fetch_index == home_last;
      end
      queue_count <= queue_count + 3'(read_pending) - 3'(queue_pop);
      queue_write_ptr <= queue_write_ptr + 2'(read_pending);
      queue_read_ptr <= queue_read_ptr + 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch)
      home_read_addr <= fetch_index;
    if (read_pending)
      home_queue[queue_write_ptr] <= home_read_data;
  end

  assign home_read_half = region_half;

  // stall and credit rules
  // A repeat of the entry issued 2 or 3 cycles earlier waits, unless the slot just before had the same
  // entry and so forwards its newer value.
  assign repeat1 = past_valid[0] & (past_k[0] == k);
  assign repeat2 = past_valid[1] & (past_k[1] == k);
  assign repeat3 = past_valid[2] & (past_k[2] == k);
  assign blocked = (repeat2 | repeat3) & ~repeat1;
  assign home_ready = queue_count != 3'd0;
  assign credit_ok = ~credits[CREDIT_BITS-1] & (credits != '0);
  assign k_is_last = k == nbr_last;
  assign i_is_last = i == home_last;
  assign issue = (state == STATE_RUN) & home_ready & ~blocked & (~k_is_last | credit_ok);
  assign reserve = issue & k_is_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      region_half <= 1'b0;
      home_last <= 7'd0;
      nbr_last <= 8'd0;
      region_self <= 1'b0;
      region_total <= 10'd0;
      i <= 7'd0;
      k <= 8'd0;
      past_valid <= 3'd0;
      settle <= 2'd0;
      start <= 1'b0;
      drain_start <= 1'b0;
      stall_event <= 1'b0;
      region_event <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      start <= begin_region;
      drain_start <= begin_drain;
      stall_event <= (state == STATE_RUN) & home_ready & blocked;
      region_event <= (state == STATE_DRAIN) & drain_done;
      slot_valid <= issue;
      past_valid <= {past_valid[1:0], issue};

      if (issue) begin
        if (k_is_last) begin
          k <= 8'd0;
          i <= i + 7'd1;
        end else begin
          k <= k + 8'd1;
        end
      end

      case (state)
        STATE_IDLE: begin
          if (begin_region) begin
            state <= STATE_RUN;
            region_half <= loaded_half;
            home_last <= loaded_home_last;
            nbr_last <= loaded_nbr_last;
            region_self <= loaded_self;
            region_total <= 10'(LANES * (int'(loaded_nbr_last) + 1));
            i <= 7'd0;
            k <= 8'd0;
          end
        end
        STATE_RUN: begin
          if (reserve & i_is_last) begin
            state <= STATE_FLUSH;
            settle <= 2'd3;
          end
        end
        // wait out the lag of the busy flags, then for the last write-back
        STATE_FLUSH: begin
          if (settle != 2'd0)
            settle <= settle - 2'd1;
          else if (~busy_seen)
            state <= STATE_DRAIN;
        end
        default: begin
          if (drain_done)
            state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    past_k[0] <= k;
    past_k[1] <= past_k[0];
    past_k[2] <= past_k[1];
    slot_k <= k;
    slot_i <= i;
    slot_home <= home_queue[queue_read_ptr];
    slot_first <= k == 8'd0;
    slot_last <= k_is_last;
    slot_zero <= i == 7'd0;
    if (begin_drain)
      drain_last <= 9'(region_total - 10'd1);
  end

  assign slot_half = region_half;
  assign slot_self = region_self;

  // output fifo credits
  // The drain takes its whole share when it starts, and each pop returns one credit.
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(1 << FIFO_BITS);
      pop_seen <= 1'b0;
      busy_seen <= 1'b1;
    end else begin
      pop_seen <= fifo_pop;
      busy_seen <= pipe_busy;
      if (drain_start)
        credits <= credits + CREDIT_BITS'(pop_seen) - CREDIT_BITS'(region_total);
      else if (pop_seen & ~reserve)
        credits <= credits + 1'b1;
      else if (~pop_seen & reserve)
        credits <= credits - 1'b1;
    end
  end

  assign busy = state != STATE_IDLE;

endmodule
