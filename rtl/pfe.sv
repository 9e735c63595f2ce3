module pfe #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         part_valid,
  input  logic [127:0] part_data,
  input  logic         part_first,
  input  logic         part_last,
  input  logic         part_self,
  output logic         part_ready,

  output logic         force_valid,
  output logic [127:0] force_data,
  input  logic         force_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // A home record holds its fifo credit from its last slot until it leaves the fifo, the lane latency plus
  // 8 cycles. With m >= 2 a home particle takes at least 4 cycles, so the fifo needs a quarter of that.
  // Keep LANE_LATENCY equal to the lane's. Sixteen entries serve up to 48 cycles and 32 up to 112.
  localparam int LANE_LATENCY = 39;
  localparam int FIFO_NEED = (LANE_LATENCY + 8) / 4 + 2;
  localparam int FIFO_BITS = (FIFO_NEED <= 16) ? 4 : ((FIFO_NEED <= 32) ? 5 : 6);

  logic                   rst;
  logic                   apb_rst;

  logic                   req;
  logic [11:0]            req_addr;
  logic [31:0]            req_wdata;
  logic                   req_write;
  logic                   ack;
  logic [31:0]            resp_rdata;
  logic                   resp_err;

  logic                   enable;
  logic [41:0]            cutoff;
  logic [5:0]             table_base;
  logic                   table_write;
  logic                   table_read;
  logic [1:0]             table_select;
  logic [5:0]             table_entry;
  logic [255:0]           table_write_data;
  logic [255:0]           table_read_data [LANES];

  logic                   start;
  logic                   loaded;
  logic                   loaded_half;
  logic [6:0]             loaded_home_last;
  logic [7:0]             loaded_nbr_last;
  logic                   loaded_self;
  logic                   home_read;
  logic                   home_read_half;
  logic [6:0]             home_read_addr;
  logic [63:0]            home_read_data;
  logic [LANES-1:0]       nbr_write;
  logic                   nbr_write_half;
  logic [7:0]             nbr_write_addr;
  logic [LANES-1:0][63:0] nbr_write_data;
  logic                   discard_event;
  logic                   overrun_event;

  logic                   slot_valid;
  logic                   slot_half;
  logic [7:0]             slot_k;
  logic [6:0]             slot_i;
  logic [63:0]            slot_home;
  logic                   slot_self;
  logic                   slot_first;
  logic                   slot_last;
  logic                   slot_zero;
  logic                   busy;
  logic                   stall_event;
  logic                   region_event;
  logic                   pipe_busy;

  logic [LANES-1:0]       out_valid;
  logic [LANES-1:0][31:0] out_x;
  logic [LANES-1:0][31:0] out_y;
  logic [LANES-1:0][31:0] out_z;
  logic [7:0]             out_k [LANES];
  logic [6:0]             out_i [LANES];
  logic [LANES-1:0]       out_first;
  logic [LANES-1:0]       out_last;
  logic [LANES-1:0]       out_zero;
  logic [LANES-1:0]       out_clamp;
  logic [LANES-1:0]       out_kept;
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       nacc_busy;
  logic [LANES-1:0]       lane_saturate;
  logic [LANES-1:0]       nacc_saturate;
  logic                   hacc_saturate;
  logic                   hacc_busy;

  logic                   home_valid;
  logic [6:0]             home_index;
  logic [31:0]            home_x;
  logic [31:0]            home_y;
  logic [31:0]            home_z;

  logic                   drain_start;
  logic [8:0]             drain_last;
  logic                   drain_done;
  logic [LANES-1:0]       drain_read;
  logic [7:0]             drain_k;
  logic [LANES-1:0][31:0] drain_x;
  logic [LANES-1:0][31:0] drain_y;
  logic [LANES-1:0][31:0] drain_z;
  logic                   fifo_pop;

  // resets
  pfe_reset_sync u_core_reset (
    .clk  (clk),
    .rst_n(rst_n),
    .rst  (rst)
  );

  pfe_reset_sync u_apb_reset (
    .clk  (apb_clk),
    .rst_n(apb_rst_n),
    .rst  (apb_rst)
  );

  // register bridge
  pfe_apb_bridge u_apb (
    .apb_clk    (apb_clk),
    .apb_rst    (apb_rst),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .req        (req),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_write  (req_write),
    .ack        (ack),
    .resp_rdata (resp_rdata),
    .resp_err   (resp_err),
    .core_rst   (rst)
  );

  pfe_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .req             (req),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_write       (req_write),
    .ack             (ack),
    .resp_rdata      (resp_rdata),
    .resp_err        (resp_err),
    .busy            (busy),
    .loaded          (loaded),
    .discard_event   (discard_event),
    .overrun_event   (overrun_event),
    .stall_event     (stall_event),
    .region_event    (region_event),
    .clamp_event     (out_valid & out_clamp),
    .saturate_event  ((|lane_saturate) | (|nacc_saturate) | hacc_saturate),
    .enable          (enable),
    .cutoff          (cutoff),
    .table_base      (table_base),
    .table_write     (table_write),
    .table_read      (table_read),
    .table_select    (table_select),
    .table_entry     (table_entry),
    .table_write_data(table_write_data),
    .table_read_data (table_read_data[0])
  );

  // loader and issue
  pfe_loader #(
    .LANES(LANES)
  ) u_loader (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .part_valid      (part_valid),
    .part_data       (part_data),
    .part_first      (part_first),
    .part_last       (part_last),
    .part_self       (part_self),
    .part_ready      (part_ready),
    .start           (start),
    .loaded          (loaded),
    .loaded_half     (loaded_half),
    .loaded_home_last(loaded_home_last),
    .loaded_nbr_last (loaded_nbr_last),
    .loaded_self     (loaded_self),
    .home_read       (home_read),
    .home_read_half  (home_read_half),
    .home_read_addr  (home_read_addr),
    .home_read_data  (home_read_data),
    .nbr_write       (nbr_write),
    .nbr_write_half  (nbr_write_half),
    .nbr_write_addr  (nbr_write_addr),
    .nbr_write_data  (nbr_write_data),
    .discard_event   (discard_event),
    .overrun_event   (overrun_event)
  );

  assign pipe_busy = slot_valid | (|lane_busy) | (|out_valid) | (|nacc_busy) | hacc_busy;

  pfe_issue #(
    .LANES    (LANES),
    .FIFO_BITS(FIFO_BITS)
  ) u_issue (
    .clk             (clk),
    .rst             (rst),
    .enable          (enable),
    .loaded          (loaded),
    .loaded_half     (loaded_half),
    .loaded_home_last(loaded_home_last),
    .loaded_nbr_last (loaded_nbr_last),
    .loaded_self     (loaded_self),
    .start           (start),
    .home_read       (home_read),
    .home_read_half  (home_read_half),
    .home_read_addr  (home_read_addr),
    .home_read_data  (home_read_data),
    .slot_valid      (slot_valid),
    .slot_half       (slot_half),
    .slot_k          (slot_k),
    .slot_i          (slot_i),
    .slot_home       (slot_home),
    .slot_self       (slot_self),
    .slot_first      (slot_first),
    .slot_last       (slot_last),
    .slot_zero       (slot_zero),
    .pipe_busy       (pipe_busy),
    .fifo_pop        (fifo_pop),
    .drain_start     (drain_start),
    .drain_last      (drain_last),
    .drain_done      (drain_done),
    .busy            (busy),
    .stall_event     (stall_event),
    .region_event    (region_event)
  );

  // pair lanes and their neighbor sums
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pfe_lane #(
      .LANE (lane),
      .LANES(LANES)
    ) u_lane (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .nbr_write       (nbr_write[lane]),
      .nbr_write_half  (nbr_write_half),
      .nbr_write_addr  (nbr_write_addr),
      .nbr_write_data  (nbr_write_data[lane]),
      .slot_valid      (slot_valid),
      .slot_half       (slot_half),
      .slot_k          (slot_k),
      .slot_i          (slot_i),
      .slot_home       (slot_home),
      .slot_self       (slot_self),
      .slot_first      (slot_first),
      .slot_last       (slot_last),
      .slot_zero       (slot_zero),
      .cutoff          (cutoff),
      .table_base      (table_base),
      .table_write     (table_write),
      .table_read      (table_read),
      .table_select    (table_select),
      .table_entry     (table_entry),
      .table_write_data(table_write_data),
      .table_read_data (table_read_data[lane]),
      .out_valid       (out_valid[lane]),
      .out_x           (out_x[lane]),
      .out_y           (out_y[lane]),
      .out_z           (out_z[lane]),
      .out_k           (out_k[lane]),
      .out_i           (out_i[lane]),
      .out_first       (out_first[lane]),
      .out_last        (out_last[lane]),
      .out_zero        (out_zero[lane]),
      .out_clamp       (out_clamp[lane]),
      .out_kept        (out_kept[lane]),
      .out_saturate    (lane_saturate[lane]),
      .busy            (lane_busy[lane])
    );

    pfe_nbr_accum u_nacc (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .lane_valid(out_valid[lane]),
      .lane_k    (out_k[lane]),
      .lane_zero (out_zero[lane]),
      .lane_kept (out_kept[lane]),
      .lane_x    (out_x[lane]),
      .lane_y    (out_y[lane]),
      .lane_z    (out_z[lane]),
      .drain_read(drain_read[lane]),
      .drain_k   (drain_k),
      .drain_x   (drain_x[lane]),
      .drain_y   (drain_y[lane]),
      .drain_z   (drain_z[lane]),
      .busy      (nacc_busy[lane]),
      .saturate_event(nacc_saturate[lane])
    );
  end

  // home sums and output
  pfe_home_accum #(
    .LANES(LANES)
  ) u_hacc (
    .clk       (clk),
    .rst       (rst),
    .lane_valid(out_valid[0]),
    .lane_first(out_first[0]),
    .lane_last (out_last[0]),
    .lane_i    (out_i[0]),
    .lane_x    (out_x),
    .lane_y    (out_y),
    .lane_z    (out_z),
    .home_valid(home_valid),
    .home_index(home_index),
    .home_x    (home_x),
    .home_y    (home_y),
    .home_z    (home_z),
    .busy      (hacc_busy),
    .saturate_event(hacc_saturate)
  );

  pfe_drain #(
    .LANES    (LANES),
    .FIFO_BITS(FIFO_BITS)
  ) u_drain (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .home_valid (home_valid),
    .home_index (home_index),
    .home_x     (home_x),
    .home_y     (home_y),
    .home_z     (home_z),
    .start      (drain_start),
    .last       (drain_last),
    .done       (drain_done),
    .read       (drain_read),
    .read_k     (drain_k),
    .read_x     (drain_x),
    .read_y     (drain_y),
    .read_z     (drain_z),
    .fifo_pop   (fifo_pop),
    .force_valid(force_valid),
    .force_data (force_data),
    .force_ready(force_ready)
  );

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
