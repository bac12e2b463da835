module xbs_axi_slave (
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic axi_early_n,
  input  logic core_req_n,
  input  logic core_ready,

  input  logic awvalid,
  output logic awready,
  // address bits 1 and 0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic wvalid,
  output logic wready,
  input  logic [3:0] wstrb,
  output logic bvalid,
  input  logic bready,
  output logic [1:0] bresp,
  input  logic arvalid,
  output logic arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic rvalid,
  input  logic rready,
  output logic [31:0] rdata,
  output logic [1:0] rresp,

  output logic cmd_valid,
  output logic cmd_write,
  output logic cmd_strobe,
  output logic [15:2] cmd_addr,
  input  logic cmd_done,
  input  logic [1:0] cmd_resp,
  input  logic [31:0] cmd_rdata
);

  localparam logic [1:0] SLVERR = 2'b10;

  // core reset request and VOQ clearing as seen on axi_clk
  logic core_open;

  always_ff @(posedge axi_clk) begin
    core_open <= core_req_n && core_ready;
  end

  // outputs held low by the resets
  // the synchronizer's output falls with the pin, while the state below is
  // reset only two edges later, or after the clock starts again
  logic axi_open;
  logic accepting;
  logic aw_offer;
  logic w_offer;
  logic ar_offer;
  logic b_pending;
  logic r_pending;

  assign axi_open = axi_early_n && axi_rst_n;
  assign accepting = axi_open && core_open;
  assign awready = aw_offer && accepting;
  assign wready = w_offer && accepting;
  assign arready = ar_offer && accepting;
  assign bvalid = b_pending && axi_open;
  assign rvalid = r_pending && axi_open;

  // one transfer at a time, alternating when both wait
  typedef enum logic [2:0] {
    IDLE,
    WRITE_OFFER,
    READ_OFFER,
    BUSY,
    WRITE_RESP,
    READ_RESP
  } axi_state_t;

  axi_state_t state;
  logic last_read;
  logic take_write;
  logic take_read;

  assign take_write = awvalid && wvalid && (!arvalid || last_read);
  assign take_read = arvalid && !take_write;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      last_read <= 1'b0;
      aw_offer <= 1'b0;
      w_offer <= 1'b0;
      ar_offer <= 1'b0;
      b_pending <= 1'b0;
      r_pending <= 1'b0;
      bresp <= '0;
      rresp <= '0;
      rdata <= '0;
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
      cmd_strobe <= 1'b0;
      cmd_addr <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (core_open && take_write) begin
            state <= WRITE_OFFER;
            aw_offer <= 1'b1;
            w_offer <= 1'b1;
          end else if (core_open && take_read) begin
            state <= READ_OFFER;
            ar_offer <= 1'b1;
          end
        end
        // a transfer taken on the edge at which a core reset takes the
        // readies down is answered SLVERR at once, since the request may be
        // gone again by the next edge
        WRITE_OFFER: begin
          aw_offer <= 1'b0;
          w_offer <= 1'b0;
          if (awready && awvalid && wvalid) begin
            last_read <= 1'b0;
            cmd_write <= 1'b1;
            cmd_strobe <= |wstrb;
            cmd_addr <= awaddr[15:2];
            if (core_req_n) begin
              state <= BUSY;
            end else begin
              state <= WRITE_RESP;
              b_pending <= 1'b1;
              bresp <= SLVERR;
            end
          end else begin
            state <= IDLE;
          end
        end
        READ_OFFER: begin
          ar_offer <= 1'b0;
          if (arready && arvalid) begin
            last_read <= 1'b1;
            cmd_write <= 1'b0;
            cmd_strobe <= 1'b0;
            cmd_addr <= araddr[15:2];
            if (core_req_n) begin
              state <= BUSY;
            end else begin
              state <= READ_RESP;
              r_pending <= 1'b1;
              rresp <= SLVERR;
              rdata <= '0;
            end
          end else begin
            state <= IDLE;
          end
        end
        BUSY: begin
          // a core reset ends an accepted transfer with SLVERR on the
          // same edge that takes the readies down
          if (!core_req_n || (cmd_valid && cmd_done)) begin
            cmd_valid <= 1'b0;
            if (cmd_write) begin
              state <= WRITE_RESP;
              b_pending <= 1'b1;
              bresp <= core_req_n ? cmd_resp : SLVERR;
            end else begin
              state <= READ_RESP;
              r_pending <= 1'b1;
              rresp <= core_req_n ? cmd_resp : SLVERR;
              rdata <= core_req_n ? cmd_rdata : '0;
            end
          end else if (!cmd_done) begin
            cmd_valid <= 1'b1;
          end
        end
        WRITE_RESP: begin
          if (bready) begin
            state <= IDLE;
            b_pending <= 1'b0;
          end
        end
        default: begin
          if (rready) begin
            state <= IDLE;
            r_pending <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
