module pfe_nbr_accum (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        lane_valid,
  input  logic [7:0]  lane_k,
  input  logic        lane_zero,
  input  logic        lane_kept,
  input  logic [31:0] lane_x,
  input  logic [31:0] lane_y,
  input  logic [31:0] lane_z,

  input  logic        drain_read,
  input  logic [7:0]  drain_k,
  output logic [31:0] drain_x,
  output logic [31:0] drain_y,
  output logic [31:0] drain_z,

  output logic        busy,

  // a clamp in the read-modify-write loop stage of a slot that writes back, one edge after the loop stage
  output logic        saturate_event
);

  logic        read_valid;
  logic        read_drain;
  logic [7:0]  read_k;
  logic        read_zero;
  logic        read_kept;
  logic [31:0] read_x;
  logic [31:0] read_y;
  logic [31:0] read_z;

  logic        pending_valid;
  logic [7:0]  pending_k;
  logic        pending_zero;
  logic        pending_kept;
  logic [31:0] pending_x;
  logic [31:0] pending_y;
  logic [31:0] pending_z;

  logic        operand_valid;
  logic [7:0]  operand_k;
  logic [2:0]  operand_forward;
  logic        operand_current;
  logic        operand_written;
  logic        forward;
  logic [31:0] operand_old_x;
  logic [31:0] operand_old_y;
  logic [31:0] operand_old_z;
  logic [31:0] operand_x;
  logic [31:0] operand_y;
  logic [31:0] operand_z;

  logic        write_valid;
  logic        write_written;
  logic        file_read;
  logic        file_write;
  logic [7:0]  write_k;
  logic [31:0] write_x;
  logic [31:0] write_y;
  logic [31:0] write_z;
  logic [31:0] next_x;
  logic [31:0] next_y;
  logic [31:0] next_z;
  logic [31:0] pins_x;
  logic [31:0] pins_y;
  logic [31:0] pins_z;
  logic [63:0] write_mask;

  logic [63:0] file_x;
  logic [63:0] file_y;
  logic [63:0] file_z;

  function automatic logic [31:0] half_select(input logic [63:0] word, input logic odd, input logic zero);
    if (zero)
      return 32'd0;
    else if (odd)
      return word[63:32];
    else
      return word[31:0];
  endfunction

  function automatic logic [31:0] subtract_saturate(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] difference;
    difference = {a[31], a} - {b[31], b};
    if (difference[32] == difference[31])
      return difference[31:0];
    else if (difference[32])
      return 32'h8000_0000;
    else
      return 32'h7fff_ffff;
  endfunction

  function automatic logic subtract_clamps(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] difference;
    difference = {a[31], a} - {b[31], b};
    return difference[32] != difference[31];
  endfunction

  // read address stage, shared with the drain
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_drain <= 1'b0;
    end else begin
      read_valid <= lane_valid;
      read_drain <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    read_k <= lane_valid ? lane_k : drain_k;
    read_zero <= lane_valid & lane_zero;
    read_kept <= lane_kept;
    read_x <= lane_x;
    read_y <= lane_y;
    read_z <= lane_z;
  end

  // the files sample the address
  always_ff @(posedge clk) begin
    if (rst)
      pending_valid <= 1'b0;
    else
      pending_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    pending_k <= read_k;
    pending_zero <= read_zero;
    pending_kept <= read_kept;
    pending_x <= read_x;
    pending_y <= read_y;
    pending_z <= read_z;
  end

  // half select, zero replacement and forward compare
  // a slot that neither reads nor writes leaves garbage in the write stage, so the next slot forwards only from a
  // slot whose value is current: written, or itself forwarded from a current one
  assign forward = pending_valid & ~pending_zero & operand_valid & operand_current & (pending_k == operand_k);

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_forward <= 3'd0;
      operand_current <= 1'b0;
      operand_written <= 1'b0;
    end else begin
      operand_valid <= pending_valid;
      operand_forward <= {3{forward}};
      operand_current <= pending_valid & (pending_kept | pending_zero | forward);
      operand_written <= pending_valid & (pending_kept | pending_zero);
    end
  end

  always_ff @(posedge clk) begin
    operand_k <= pending_k;
    operand_old_x <= half_select(file_x, pending_k[0], pending_zero);
    operand_old_y <= half_select(file_y, pending_k[0], pending_zero);
    operand_old_z <= half_select(file_z, pending_k[0], pending_zero);
    operand_x <= pending_x;
    operand_y <= pending_y;
    operand_z <= pending_z;
  end

  assign drain_x = operand_old_x;
  assign drain_y = operand_old_y;
  assign drain_z = operand_old_z;

  // read-modify-write loop, with the forward bit once per component for fan-out
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_written <= 1'b0;
    end else begin
      write_valid <= operand_valid;
      write_written <= operand_written;
    end
  end

  assign next_x = operand_forward[0] ? subtract_saturate(write_x, operand_x) : subtract_saturate(operand_old_x, operand_x);
  assign next_y = operand_forward[1] ? subtract_saturate(write_y, operand_y) : subtract_saturate(operand_old_y, operand_y);
  assign next_z = operand_forward[2] ? subtract_saturate(write_z, operand_z) : subtract_saturate(operand_old_z, operand_z);

  logic clamp_x;
  logic clamp_y;
  logic clamp_z;

  assign clamp_x = subtract_clamps(operand_forward[0] ? write_x : operand_old_x, operand_x);
  assign clamp_y = subtract_clamps(operand_forward[1] ? write_y : operand_old_y, operand_y);
  assign clamp_z = subtract_clamps(operand_forward[2] ? write_z : operand_old_z, operand_z);

  always_ff @(posedge clk)
    saturate_event <= operand_written & (clamp_x | clamp_y | clamp_z);

  always_ff @(posedge clk) begin
    write_k <= operand_k;
    write_x <= next_x;
    write_y <= next_y;
    write_z <= next_z;
  end

  // a copy of the write stage drives the register file pins, so that their hold buffers stay out of the loop
  always_ff @(posedge clk) begin
    pins_x <= next_x;
    pins_y <= next_y;
    pins_z <= next_z;
  end

  assign write_mask = write_k[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // only a kept slot past the zero replacement reads, and only a kept or zero-replaced slot writes
  assign file_read = (read_valid & read_kept & ~read_zero) | read_drain;
  assign file_write = write_written;

  pfe_rf_128x64 u_rfx (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (file_read),
    .read_address (read_k[7:1]),
    .read_data    (file_x),
    .write_enable (file_write),
    .write_address(write_k[7:1]),
    .write_data   ({pins_x, pins_x}),
    .write_mask   (write_mask)
  );

  pfe_rf_128x64 u_rfy (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (file_read),
    .read_address (read_k[7:1]),
    .read_data    (file_y),
    .write_enable (file_write),
    .write_address(write_k[7:1]),
    .write_data   ({pins_y, pins_y}),
    .write_mask   (write_mask)
  );

  pfe_rf_128x64 u_rfz (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (file_read),
    .read_address (read_k[7:1]),
    .read_data    (file_z),
    .write_enable (file_write),
    .write_address(write_k[7:1]),
    .write_data   ({pins_z, pins_z}),
    .write_mask   (write_mask)
  );

  assign busy = read_valid | pending_valid | operand_valid | write_valid;

endmodule
