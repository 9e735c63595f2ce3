module pfe_apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  input  logic        ack,
  input  logic [31:0] resp_rdata,
  input  logic        resp_err,
  input  logic        core_rst
);

  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_REQUEST = 2'd1;
  localparam logic [1:0] STATE_DONE    = 2'd2;
  localparam logic [1:0] STATE_RELEASE = 2'd3;

  logic       psel_q;
  logic       penable_q;
  logic       bus_access;
  logic       access;
  logic [1:0] state;
  logic       ack_sync;
  logic       core_rst_sync;

  pfe_sync u_ack_sync (
    .clk(apb_clk),
    .d  (ack),
    .q  (ack_sync)
  );

  pfe_sync u_core_rst_sync (
    .clk(apb_clk),
    .d  (core_rst),
    .q  (core_rst_sync)
  );

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  // An access is taken only at an edge where the bus still shows the access phase that was registered at the edge
  // before, and the command words are loaded only from a bus that shows an access phase, so a request always carries
  // the transfer that the master issued, never what an idle bus holds.
  assign bus_access = apb_psel & apb_penable;
  assign access = psel_q & penable_q & bus_access;

  // held for the core while the request is up
  always_ff @(posedge apb_clk) begin
    if ((state == STATE_IDLE) & ~apb_rst & bus_access) begin
      req_addr <= apb_paddr;
      req_wdata <= apb_pwdata;
      req_write <= apb_pwrite;
    end
  end

  // four-phase handshake
  // The release state after a response also passes over the registered access of the finished transfer.
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      state <= STATE_IDLE;
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (access & core_rst_sync) begin
            state <= STATE_DONE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (access & ~ack_sync) begin
            state <= STATE_REQUEST;
            req <= 1'b1;
          end
        end
        STATE_REQUEST: begin
          if (ack_sync) begin
            state <= STATE_DONE;
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= resp_err;
          end else if (core_rst_sync) begin
            state <= STATE_DONE;
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end
        STATE_DONE: begin
          state <= STATE_RELEASE;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
        end
        default: begin
          if (~ack_sync)
            state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge apb_clk) begin
    if ((state == STATE_REQUEST) & ack_sync)
      apb_prdata <= resp_rdata;
    else if (core_rst_sync & ((state == STATE_REQUEST) | ((state == STATE_IDLE) & access)))
      apb_prdata <= 32'd0;
  end

endmodule
