module pfe_fp_csa_tree #(
  parameter int ROWS     = 24,
  parameter int WIDTH    = 48,
  parameter int OUT_ROWS = 2
) (
  input  logic [WIDTH-1:0] rows_in  [ROWS],
  output logic [WIDTH-1:0] rows_out [OUT_ROWS]
);

  // rows left after each level of 3:2 compressors
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      if (count > OUT_ROWS)
        count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > OUT_ROWS) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] level [LEVELS+1][ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign level[0][r] = rows_in[r];
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = COUNT - GROUPS;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      assign x = level[l][3*g];
      assign y = level[l][3*g+1];
      assign z = level[l][3*g+2];
      assign level[l+1][2*g] = x ^ y ^ z;
      assign level[l+1][2*g+1] = {(x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]), 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign level[l+1][r-GROUPS] = level[l][r];
    end

    for (genvar r = NEXT; r < ROWS; r++) begin : g_unused
      assign level[l+1][r] = '0;
    end
  end

  for (genvar r = 0; r < OUT_ROWS; r++) begin : g_output
    if (r < rows_after(LEVELS)) begin : g_row
      assign rows_out[r] = level[LEVELS][r];
    end else begin : g_zero
      assign rows_out[r] = '0;
    end
  end

endmodule
