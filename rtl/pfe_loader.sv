module pfe_loader #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   part_valid,
  input  logic [127:0]           part_data,
  input  logic                   part_first,
  input  logic                   part_last,
  input  logic                   part_self,
  output logic                   part_ready,

  input  logic                   start,
  output logic                   loaded,
  output logic                   loaded_half,
  output logic [6:0]             loaded_home_last,
  output logic [7:0]             loaded_nbr_last,
  output logic                   loaded_self,

  input  logic                   home_read,
  input  logic                   home_read_half,
  input  logic [6:0]             home_read_addr,
  output logic [63:0]            home_read_data,

  output logic [LANES-1:0]       nbr_write,
  output logic                   nbr_write_half,
  output logic [7:0]             nbr_write_addr,
  output logic [LANES-1:0][63:0] nbr_write_data,

  output logic                   discard_event,
  output logic                   overrun_event
);

  localparam int NBR_BEATS = 256 * LANES / 2;

  localparam logic [1:0] PHASE_DUE  = 2'd0;
  localparam logic [1:0] PHASE_HOME = 2'd1;
  localparam logic [1:0] PHASE_NBR  = 2'd2;

  logic         write_clk;
  logic         accept;

  logic [130:0] queue [2];
  logic [1:0]   queue_count;
  logic [1:0]   queue_count_next;
  logic         queue_write_ptr;
  logic         queue_read_ptr;

  logic [130:0] head;
  logic [127:0] head_data;
  logic         head_first;
  logic         head_last;
  logic         head_self;

  logic [1:0]   phase;
  logic [6:0]   home_count;
  logic [8:0]   nbr_count;
  logic         region_self;
  logic         fill_half;
  logic         step;
  logic [2:0]   finish;

  logic         hold;
  logic         advance;
  logic         home_beat;
  logic         nbr_beat;
  logic         stray_beat;
  logic [6:0]   home_index;
  logic         home_store;
  logic         nbr_store;
  logic         store;
  logic         two_cycle;
  logic         pop;
  logic [6:0]   home_total;
  logic [8:0]   nbr_total;

  logic         home_write;
  logic [6:0]   home_write_addr;
  logic [63:0]  home_write_data;
  logic         read_half_q;
  logic [1:0]   home_chip_enable;
  logic [1:0]   home_write_enable;
  logic [6:0]   home_address [2];
  logic [63:0]  home_words [2];

  // input queue with a skid entry
  assign accept = part_valid & part_ready;
  assign queue_count_next = queue_count + 2'(accept) - 2'(pop);

  // each entry's clock runs only for the beat it takes
  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic         entry_clk;
    logic [130:0] entry;

    pfe_clock_gate u_gate (
      .clk      (clk),
      .enable   ((accept & (queue_write_ptr == 1'(e))) | rst),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {part_self, part_last, part_first, part_data};
    end

    assign queue[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      queue_write_ptr <= 1'b0;
      queue_read_ptr <= 1'b0;
      part_ready <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      queue_write_ptr <= queue_write_ptr ^ accept;
      queue_read_ptr <= queue_read_ptr ^ pop;
      part_ready <= queue_count_next != 2'd2;
    end
  end

  assign head = queue[queue_read_ptr];
  assign head_data = head[127:0];
  assign head_first = head[128];
  assign head_last = head[129];
  assign head_self = head[130];

  // framing
  assign hold = loaded | (finish != 3'd0);
  assign advance = (queue_count != 2'd0) & ~hold;

  assign home_beat = head_first | (phase == PHASE_HOME);
  assign nbr_beat = ~head_first & (phase == PHASE_NBR);
  assign stray_beat = ~head_first & (phase == PHASE_DUE);

  assign home_index = head_first ? 7'd0 : home_count;
  assign home_store = ~home_index[6];
  assign nbr_store = nbr_count < 9'(NBR_BEATS);
  assign store = home_beat ? home_store : (nbr_beat & nbr_store);
  assign two_cycle = store & (home_beat | (LANES == 1));
  assign pop = advance & (~two_cycle | step);

  assign home_total = home_store ? home_index + 7'd1 : home_index;
  assign nbr_total = nbr_store ? nbr_count + 9'd1 : nbr_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_DUE;
      home_count <= 7'd0;
      nbr_count <= 9'd0;
      region_self <= 1'b0;
      step <= 1'b0;
      finish <= 3'd0;
      loaded <= 1'b0;
      fill_half <= 1'b0;
      loaded_home_last <= 7'd0;
      loaded_nbr_last <= 8'd0;
      loaded_self <= 1'b0;
      discard_event <= 1'b0;
      overrun_event <= 1'b0;
    end else begin
      step <= advance & two_cycle & ~step;
      finish <= {finish[1:0], pop & nbr_beat & head_last};
      discard_event <= pop & stray_beat;
      overrun_event <= pop & ~stray_beat & ~store;

      if (pop & home_beat) begin
        home_count <= home_total;
        if (head_first) begin
          region_self <= head_self;
          nbr_count <= 9'd0;
        end
        if (head_last)
          phase <= PHASE_NBR;
        else
          phase <= PHASE_HOME;
      end

      // a complete region pair
      if (pop & nbr_beat) begin
        nbr_count <= nbr_total;
        if (head_last) begin
          phase <= PHASE_DUE;
          loaded_home_last <= {home_count[5:0] - 6'd1, 1'b1};
          if (LANES == 1)
            loaded_nbr_last <= {nbr_total[6:0] - 7'd1, 1'b1};
          else
            loaded_nbr_last <= 8'(nbr_total - 9'd1);
          loaded_self <= region_self;
        end
      end

      // the filled half waits until the lanes start on it
      if (finish[2])
        loaded <= 1'b1;
      else if (start)
        loaded <= 1'b0;
      if (start)
        fill_half <= ~fill_half;
    end
  end

  assign loaded_half = fill_half;

  // buffer writes
  always_ff @(posedge clk) begin
    if (rst) begin
      home_write <= 1'b0;
      nbr_write <= '0;
    end else begin
      home_write <= advance & store & home_beat;
      nbr_write <= {LANES{advance & store & nbr_beat}};
    end
  end

  pfe_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (advance | rst),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    home_write_addr <= {home_index[5:0], step};
    home_write_data <= step ? head_data[127:64] : head_data[63:0];
    if (LANES == 1)
      nbr_write_addr <= {nbr_count[6:0], step};
    else
      nbr_write_addr <= nbr_count[7:0];
    for (int lane = 0; lane < LANES; lane++) begin
      nbr_write_data[lane] <= step ? head_data[127:64] : head_data[64*lane +: 64];
    end
  end

  assign nbr_write_half = fill_half;

  // home buffers, one a half
  always_ff @(posedge clk) begin
    if (home_read)
      read_half_q <= home_read_half;
  end

  for (genvar h = 0; h < 2; h++) begin : g_home
    assign home_write_enable[h] = home_write & (fill_half == 1'(h));
    assign home_chip_enable[h] = home_write_enable[h] | (home_read & (home_read_half == 1'(h)));
    assign home_address[h] = home_write_enable[h] ? home_write_addr : home_read_addr;
  end

  pfe_sram_128x64 u_home0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_enable (home_chip_enable[0]),
    .write_enable(home_write_enable[0]),
    .address     (home_address[0]),
    .write_data  (home_write_data),
    .read_data   (home_words[0])
  );

  pfe_sram_128x64 u_home1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_enable (home_chip_enable[1]),
    .write_enable(home_write_enable[1]),
    .address     (home_address[1]),
    .write_data  (home_write_data),
    .read_data   (home_words[1])
  );

  assign home_read_data = read_half_q ? home_words[1] : home_words[0];

endmodule
