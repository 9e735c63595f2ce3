module pfe_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // neighbor buffer writes from the loader
  input  logic         nbr_write,
  input  logic         nbr_write_half,
  input  logic [7:0]   nbr_write_addr,
  input  logic [63:0]  nbr_write_data,

  // slots from the issue sequencer
  input  logic         slot_valid,
  input  logic         slot_half,
  input  logic [7:0]   slot_k,
  input  logic [6:0]   slot_i,
  input  logic [63:0]  slot_home,
  input  logic         slot_self,
  input  logic         slot_first,
  input  logic         slot_last,
  input  logic         slot_zero,

  input  logic [41:0]  cutoff,
  input  logic [5:0]   table_base,

  // table window
  input  logic         table_write,
  input  logic         table_read,
  input  logic [1:0]   table_select,
  input  logic [5:0]   table_entry,
  input  logic [255:0] table_write_data,
  output logic [255:0] table_read_data,

  output logic         out_valid,
  output logic [31:0]  out_x,
  output logic [31:0]  out_y,
  output logic [31:0]  out_z,
  output logic [7:0]   out_k,
  output logic [6:0]   out_i,
  output logic         out_first,
  output logic         out_last,
  output logic         out_zero,
  output logic         out_clamp,
  output logic         out_kept,
  output logic         out_saturate,
  output logic         busy
);

  // stage counts; stage 1 holds the slot, 2 the neighbor record, 7 the table index, 9 the function entry
  localparam int MUL_STAGES = 2;
  localparam int ADD_STAGES = 3;
  localparam int VALUE_STAGE = 9 + MUL_STAGES + ADD_STAGES;
  localparam int REPULSION_STAGES = 4 * MUL_STAGES + 2 * ADD_STAGES + 2;
  localparam int LATENCY = VALUE_STAGE + REPULSION_STAGES + 2 * ADD_STAGES + MUL_STAGES + 1;

  localparam int INDEX_STAGE = 7;
  localparam int SPECIES_STAGE = VALUE_STAGE - 2;

  logic lane_clk;
  logic active;
  logic read_pending;

  assign active = slot_valid | busy | table_read | read_pending;

  pfe_clock_gate u_gate (
    .clk      (clk),
    .enable   (active | rst),
    .scan_en  (scan_en),
    .gated_clk(lane_clk)
  );

  // slot tags and valid bits
  logic [LATENCY-1:0] valid_pipe;
  logic [17:0]        tag_pipe [LATENCY];
  logic [63:0]        home_1;
  logic               half_1;
  logic               self_1;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      valid_pipe <= '0;
      busy <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], slot_valid};
      busy <= slot_valid | (valid_pipe[LATENCY-2:0] != '0);
    end
  end

  always_ff @(posedge lane_clk) begin
    tag_pipe[0] <= {slot_k, slot_i, slot_first, slot_last, slot_zero};
    for (int s = 1; s < LATENCY; s++)
      tag_pipe[s] <= tag_pipe[s-1];
    home_1 <= slot_home;
    half_1 <= slot_half;
    self_1 <= slot_self;
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign {out_k, out_i, out_first, out_last, out_zero} = tag_pipe[LATENCY-1];

  // kept bits by stage, from the cutoff compare in stage 6 to the output
  localparam int KEPT_STAGE = 6;

  logic                          kept;
  logic                          kept_entry;
  logic [LATENCY:KEPT_STAGE+1]   kept_pipe;

  assign kept_entry = valid_pipe[KEPT_STAGE-1] & kept;

  always_ff @(posedge lane_clk) begin
    if (rst)
      kept_pipe <= '0;
    else
      kept_pipe <= {kept_pipe[LATENCY-1:KEPT_STAGE+1], kept_entry};
  end

  assign out_kept = kept_pipe[LATENCY];

  // stage gates, each opened by the kept bit of the slot that enters its stage
  // a window read opens the segment lookup stage as well, because the window reads the fraction table through it
  localparam int SEGMENT_STAGE = VALUE_STAGE + MUL_STAGES + 2;

  logic [LATENCY:KEPT_STAGE]    kept_stage;
  logic [LATENCY-1:INDEX_STAGE] stage_clk;

  assign kept_stage = {kept_pipe, kept_entry};

  for (genvar s = INDEX_STAGE; s < LATENCY; s++) begin : g_stage
    pfe_clock_gate u_gate (
      .clk      (clk),
      .enable   (kept_stage[s-1] | rst | (s == SEGMENT_STAGE && table_read)),
      .scan_en  (scan_en),
      .gated_clk(stage_clk[s])
    );
  end

  // neighbor buffers
  logic        write0;
  logic        write1;
  logic [63:0] neighbor0;
  logic [63:0] neighbor1;

  assign write0 = nbr_write & !nbr_write_half;
  assign write1 = nbr_write & nbr_write_half;

  pfe_sram_256x64 u_nbr0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_enable (write0 | (slot_valid & !slot_half)),
    .write_enable(write0),
    .address     (write0 ? nbr_write_addr : slot_k),
    .write_data  (nbr_write_data),
    .read_data   (neighbor0)
  );

  pfe_sram_256x64 u_nbr1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_enable (write1 | (slot_valid & slot_half)),
    .write_enable(write1),
    .address     (write1 ? nbr_write_addr : slot_k),
    .write_data  (nbr_write_data),
    .read_data   (neighbor1)
  );

  // pair unit
  logic [5:0]  species_index;
  logic [5:0]  table_index;
  logic [255:0] function_entry;
  logic [20:0] delta_x;
  logic [20:0] delta_y;
  logic [20:0] delta_z;
  logic        clamp;
  logic [31:0] value_c;
  logic [31:0] value_d;
  logic [31:0] value_r;
  logic [31:0] value_q;

  pfe_pair #(
    .LANE      (LANE),
    .LANES     (LANES),
    .MUL_STAGES(MUL_STAGES),
    .ADD_STAGES(ADD_STAGES)
  ) u_pair (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .enable       (active),
    .stage_clk    (stage_clk[VALUE_STAGE:INDEX_STAGE]),
    .home         (home_1),
    .half         (half_1),
    .self_pair    (self_1),
    .slot         (tag_pipe[0][17:10]),
    .home_index   (tag_pipe[0][9:3]),
    .neighbor0    (neighbor0),
    .neighbor1    (neighbor1),
    .cutoff       (cutoff),
    .table_base   (table_base),
    .species_index(species_index),
    .table_index  (table_index),
    .kept         (kept),
    .table_entry  (function_entry),
    .delta_x      (delta_x),
    .delta_y      (delta_y),
    .delta_z      (delta_z),
    .clamp        (clamp),
    .value_c      (value_c),
    .value_d      (value_d),
    .value_r      (value_r),
    .value_q      (value_q)
  );

  // function and species tables, read by the slots or by the window
  logic         function_command;
  logic         species_command;
  logic [5:0]   species_pipe [2:SPECIES_STAGE];
  logic [255:0] species_entry;
  logic [159:0] species_words;

  assign function_command = (table_write | table_read) & (table_select == 2'd0);
  assign species_command = (table_write | table_read) & (table_select == 2'd1);

  pfe_sram_64x256 u_func (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_enable (kept_pipe[INDEX_STAGE] | function_command),
    .write_enable(table_write & (table_select == 2'd0)),
    .address     (function_command ? table_entry : table_index),
    .write_data  (table_write_data),
    .read_data   (function_entry)
  );

  // species index from the neighbor record to the species table address
  assign species_pipe[2] = species_index;

  for (genvar s = 3; s <= SPECIES_STAGE; s++) begin : g_species
    logic [5:0] held;

    if (s < INDEX_STAGE) begin : g_lane
      always_ff @(posedge lane_clk)
        held <= species_pipe[s-1];
    end else begin : g_gated
      always_ff @(posedge stage_clk[s])
        held <= species_pipe[s-1];
    end

    assign species_pipe[s] = held;
  end

  pfe_sram_64x256 u_species (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_enable (kept_pipe[SPECIES_STAGE] | species_command),
    .write_enable(table_write & (table_select == 2'd1)),
    .address     (species_command ? table_entry : species_pipe[SPECIES_STAGE]),
    .write_data  (table_write_data),
    .read_data   (species_entry)
  );

  // words QQ, AR, K, C6 and FS as operands, exponent 255 taken as the largest finite value
  logic [159:0] species_finite;

  for (genvar w = 0; w < 5; w++) begin : g_finite
    pfe_fp_finite u_finite (
      .value (species_entry[32*w +: 32]),
      .finite(species_finite[32*w +: 32])
    );
  end

  always_ff @(posedge stage_clk[VALUE_STAGE])
    species_words <= species_finite;

  // repulsion unit
  logic [63:0] fraction_word;
  logic [31:0] repulsion;

  pfe_repulsion #(
    .MUL_STAGES (MUL_STAGES),
    .ADD_STAGES (ADD_STAGES),
    .VALUE_STAGE(VALUE_STAGE)
  ) u_repulsion (
    .clk             (clk),
    .scan_en         (scan_en),
    .stage_clk       (stage_clk[VALUE_STAGE+REPULSION_STAGES:VALUE_STAGE+1]),
    .value_r         (value_r),
    .value_q         (value_q),
    .word_ar         (species_words[63:32]),
    .word_k          (species_words[95:64]),
    .word_fs         (species_words[159:128]),
    .table_write     (table_write & (table_select == 2'd2)),
    .table_read      (table_read),
    .table_entry     (table_entry[4:0]),
    .table_write_data(table_write_data[63:0]),
    .table_read_data (fraction_word),
    .repulsion       (repulsion)
  );

  // force unit
  pfe_force #(
    .MUL_STAGES      (MUL_STAGES),
    .ADD_STAGES      (ADD_STAGES),
    .REPULSION_STAGES(REPULSION_STAGES),
    .DELTA_STAGE     (INDEX_STAGE),
    .VALUE_STAGE     (VALUE_STAGE)
  ) u_force (
    .clk      (lane_clk),
    .event_clk(clk),
    .stage_clk(stage_clk[LATENCY-1:INDEX_STAGE+1]),
    .kept     (kept_pipe[LATENCY-1]),
    .value_c  (value_c),
    .value_d  (value_d),
    .word_qq  (species_words[31:0]),
    .word_c6  (species_words[127:96]),
    .repulsion(repulsion),
    .delta_x  (delta_x),
    .delta_y  (delta_y),
    .delta_z  (delta_z),
    .force_x  (out_x),
    .force_y  (out_y),
    .force_z  (out_z),
    .saturate_event(out_saturate)
  );

  // clamp flag follows the slot from the table index on, and counts only for a kept pair
  logic clamp_pipe [INDEX_STAGE:LATENCY];

  assign clamp_pipe[INDEX_STAGE] = clamp;

  for (genvar s = INDEX_STAGE + 1; s <= LATENCY; s++) begin : g_clamp
    logic held;

    if (s < LATENCY) begin : g_gated
      always_ff @(posedge stage_clk[s])
        held <= clamp_pipe[s-1];
    end else begin : g_lane
      always_ff @(posedge lane_clk)
        held <= clamp_pipe[s-1];
    end

    assign clamp_pipe[s] = held;
  end

  assign out_clamp = clamp_pipe[LATENCY] & out_kept;

  // window readback, from the macros' held outputs or the fraction lookup register
  logic [1:0] read_select;

  always_ff @(posedge lane_clk) begin
    if (rst)
      read_pending <= 1'b0;
    else
      read_pending <= table_read & (table_select != 2'd3);
  end

  always_ff @(posedge lane_clk) begin
    read_select <= table_select;
    if (read_pending) begin
      if (read_select == 2'd0)
        table_read_data <= function_entry;
      else if (read_select == 2'd1)
        table_read_data <= species_entry;
      else
        table_read_data <= {192'd0, fraction_word};
    end
  end

endmodule
