module pfe_drain #(
  parameter int LANES = 2,
  parameter int FIFO_BITS = 5
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   home_valid,
  input  logic [6:0]             home_index,
  input  logic [31:0]            home_x,
  input  logic [31:0]            home_y,
  input  logic [31:0]            home_z,

  input  logic                   start,
  input  logic [8:0]             last,
  output logic                   done,

  output logic [LANES-1:0]       read,
  output logic [7:0]             read_k,
  input  logic [LANES-1:0][31:0] read_x,
  input  logic [LANES-1:0][31:0] read_y,
  input  logic [LANES-1:0][31:0] read_z,

  output logic                   fifo_pop,

  output logic                   force_valid,
  output logic [127:0]           force_data,
  input  logic                   force_ready
);

  localparam int FIFO_DEPTH = 1 << FIFO_BITS;
  localparam int LANE_SHIFT = (LANES > 1) ? 1 : 0;
  // a record: LAST, neighbor, index, z, y, x
  localparam int RECORD_BITS = 107;
  localparam int READ_STAGES = 4;

  logic                         running;
  logic [8:0]                   index;
  logic [8:0]                   last_index;
  logic [2:0]                   inflight;
  logic                         room;
  logic                         read_issue;

  logic [READ_STAGES-1:0]       tag_valid;
  logic [READ_STAGES-1:0]       tag_last;
  logic [8:0]                   tag_index [READ_STAGES];
  logic                         tag_lane [READ_STAGES];
  logic                         index_lane;

  logic                         nbr_valid;
  logic                         nbr_last;
  logic [8:0]                   nbr_index;
  logic [31:0]                  nbr_x;
  logic [31:0]                  nbr_y;
  logic [31:0]                  nbr_z;

  logic [RECORD_BITS-1:0]       fifo_mem [FIFO_DEPTH];
  logic [FIFO_BITS-1:0]         write_ptr;
  logic [FIFO_BITS-1:0]         read_ptr;
  logic [FIFO_BITS:0]           fifo_count;
  logic                         push;
  logic                         pop;
  logic [RECORD_BITS-1:0]       push_record;
  logic [RECORD_BITS-1:0]       head;

  logic                         front_clk;
  logic                         back_clk;
  logic                         front_valid;
  logic [RECORD_BITS-1:0]       front;
  logic                         back_valid;
  logic [RECORD_BITS-1:0]       back;
  logic                         stage_full;
  logic                         front_load;
  logic                         back_load;
  logic                         front_valid_next;
  logic                         back_valid_next;

  // neighbor readout, j = LANES * k + lane
  assign index_lane = (LANES > 1) & index[0];

  assign room = (fifo_count + (FIFO_BITS + 1)'(inflight)) < (FIFO_BITS + 1)'(FIFO_DEPTH);
  assign read_issue = running & room;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      index <= 9'd0;
      inflight <= 3'd0;
      read <= '0;
      tag_valid <= '0;
      tag_last <= '0;
      nbr_valid <= 1'b0;
      nbr_last <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
        index <= 9'd0;
      end else if (read_issue) begin
        running <= index != last_index;
        index <= index + 9'd1;
      end
      inflight <= inflight + 3'(read_issue) - 3'(nbr_valid);
      for (int lane = 0; lane < LANES; lane++) begin
        read[lane] <= read_issue & (index_lane == 1'(lane));
      end
      tag_valid <= {tag_valid[READ_STAGES-2:0], read_issue};
      tag_last <= {tag_last[READ_STAGES-2:0], read_issue & (index == last_index)};
      nbr_valid <= tag_valid[READ_STAGES-1];
      nbr_last <= tag_last[READ_STAGES-1];
      done <= nbr_valid & nbr_last;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      last_index <= last;
    read_k <= 8'(index >> LANE_SHIFT);
    tag_index[0] <= index;
    tag_lane[0] <= index_lane;
    for (int stage = 1; stage < READ_STAGES; stage++) begin
      tag_index[stage] <= tag_index[stage-1];
      tag_lane[stage] <= tag_lane[stage-1];
    end
    nbr_index <= tag_index[READ_STAGES-1];
    nbr_x <= read_x[tag_lane[READ_STAGES-1]];
    nbr_y <= read_y[tag_lane[READ_STAGES-1]];
    nbr_z <= read_z[tag_lane[READ_STAGES-1]];
  end

  // output fifo
  // Home records come with a credit taken at issue, so only the readout checks for room.
  assign push = home_valid | nbr_valid;
  // LAST marks the region pair's last neighbor record, which is its last record
  assign push_record = home_valid ? {1'b0, 1'b0, 2'b00, home_index, home_z, home_y, home_x}
                                  : {nbr_last, 1'b1, nbr_index, nbr_z, nbr_y, nbr_x};
  assign pop = (fifo_count != '0) & ~stage_full;
  assign head = fifo_mem[read_ptr];

  always_ff @(posedge clk) begin
    if (push)
      fifo_mem[write_ptr] <= push_record;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fifo_count <= '0;
      fifo_pop <= 1'b0;
    end else begin
      write_ptr <= write_ptr + FIFO_BITS'(push);
      read_ptr <= read_ptr + FIFO_BITS'(pop);
      fifo_count <= fifo_count + (FIFO_BITS + 1)'(push) - (FIFO_BITS + 1)'(pop);
      fifo_pop <= pop;
    end
  end

  // two-entry output stage
  // force_ready reaches only the stage's load enables, which gate its clocks, and the valid flops.
  assign front_load = (~front_valid | force_ready) & (back_valid | pop);
  assign back_load = pop & (back_valid | (front_valid & ~force_ready));
  assign front_valid_next = (front_valid & ~force_ready) | back_valid | pop;
  assign back_valid_next = (front_valid & ~force_ready) ? (back_valid | pop) : (back_valid & pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      front_valid <= 1'b0;
      back_valid <= 1'b0;
      stage_full <= 1'b0;
    end else begin
      front_valid <= front_valid_next;
      back_valid <= back_valid_next;
      stage_full <= front_valid_next & back_valid_next;
    end
  end

  pfe_clock_gate u_front_gate (
    .clk      (clk),
    .enable   (front_load | rst),
    .scan_en  (scan_en),
    .gated_clk(front_clk)
  );

  pfe_clock_gate u_back_gate (
    .clk      (clk),
    .enable   (back_load | rst),
    .scan_en  (scan_en),
    .gated_clk(back_clk)
  );

  always_ff @(posedge front_clk) begin
    front <= back_valid ? back : head;
  end

  always_ff @(posedge back_clk) begin
    back <= head;
  end

  assign force_valid = front_valid;
  assign force_data = {front[105:96], 21'd0, front[106], front[95:0]};

endmodule
