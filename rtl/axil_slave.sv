// AXI4-Lite slave

module axil_slave (
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        resp_rst_n,
  input  logic        core_rst_n,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        req_toggle,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  output logic        req_waiting,
  input  logic        ack_done,
  input  logic        ack_steady,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t      state_q;
  logic        write_q;
  logic        awvalid_q;
  logic        wvalid_q;
  logic        arvalid_q;
  logic [9:0]  awaddr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic [9:0]  araddr_q;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        req_toggle_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;

  logic        ready_rst_n;
  logic        waited_q;
  logic        respond;
  logic        accepted;
  logic        open_write;
  logic        open_read;
  logic [3:0]  unused_offset;

  // Register the valid inputs
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q  <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= s_axil_awvalid;
      wvalid_q  <= s_axil_wvalid;
      arvalid_q <= s_axil_arvalid;
    end
  end

  // Ignore the byte offsets
  assign unused_offset = {s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  // Capture address and data at the handshake
  // These also hold the request for the core, because the ready outputs stay low until it is answered.
  always_ff @(posedge axil_clk) begin
    if (awready_q) begin
      awaddr_q <= s_axil_awaddr[11:2];
    end
    if (wready_q) begin
      wdata_q <= s_axil_wdata;
      wstrb_q <= s_axil_wstrb;
    end
    if (arready_q) begin
      araddr_q <= s_axil_araddr[11:2];
    end
  end

  // Open a channel only for a valid seen while every ready was low
  // The core must have answered the last request, which an AXI4-Lite reset can leave behind.
  assign open_write  = (state_q == IDLE) && ack_done && awvalid_q && wvalid_q;
  assign open_read   = (state_q == IDLE) && ack_done && !(awvalid_q && wvalid_q) && arvalid_q;

  // Hold the ready outputs low through either reset
  // The response hold drops them as axil_rst_n falls, because the slave's own reset
  // comes two edges later and a master's valids can still reach the pins until then.
  assign ready_rst_n = axil_rst_n && core_rst_n && resp_rst_n;

  always_ff @(posedge axil_clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= open_write;
      wready_q  <= open_write;
      arready_q <= open_read;
    end
  end

  // Take the handshake only with the valids still high at the ready edge
  // A master in reset drops its valids before the slave's own reset arrives, so a valid
  // registered at the edge before does not make the ready pulse a transfer.
  assign accepted = write_q ? (awready_q && s_axil_awvalid && s_axil_wvalid) : (arready_q && s_axil_arvalid);

  // Keep the direction with the request
  // Neither reset may change it, because the core can still be taking the request and an accepted transaction still gets its own kind of response.
  always_ff @(posedge axil_clk) begin
    if (open_write || open_read) begin
      write_q <= open_write;
    end
  end

  // Note the edges at which the slave has already waited
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      waited_q <= 1'b0;
    end else begin
      waited_q <= state_q == WAIT_ACK;
    end
  end

  // Answer once the core is done and the response hold is released
  // The core reset clears the acknowledge and the read word between edges, so the slave
  // takes both from the register file's samples, which must agree at two clk edges in a
  // row. At the first edge of a wait the older sample still shows the last answer, and a
  // reset that cleared the toggle before the newer one would pass the last word.
  assign respond = (state_q == WAIT_ACK) && waited_q && ack_done && ack_steady && resp_rst_n;
  assign req_waiting = state_q == WAIT_ACK;

  // Run one transaction at a time
  // RESPOND also ends with neither valid high, which the response hold leaves behind
  // when it clears an offered response ahead of the slave's own reset.
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (open_write || open_read) begin
            state_q <= OPEN;
          end
        end

        OPEN: begin
          if (accepted) begin
            state_q <= WAIT_ACK;
          end else begin
            state_q <= IDLE;
          end
        end

        WAIT_ACK: begin
          if (respond) begin
            state_q <= RESPOND;
          end
        end

        RESPOND: begin
          if ((bvalid_q && s_axil_bready) || (rvalid_q && s_axil_rready) || !(bvalid_q || rvalid_q)) begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Clear the response valids as the pin falls
  // The AXI4-Lite protocol wants both low during reset. The response hold asserts with
  // the pin and releases at an axil_clk edge, and nothing else in the slave clears early.
  always_ff @(posedge axil_clk or negedge resp_rst_n) begin
    if (!resp_rst_n) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      if (respond) begin
        bvalid_q <= write_q;
        rvalid_q <= !write_q;
      end
      if ((state_q == RESPOND) && bvalid_q && s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
      if ((state_q == RESPOND) && rvalid_q && s_axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // Send the request to the core
  // Only the core reset clears the toggle, so that a reset of this side alone can never replay a request.
  always_ff @(posedge axil_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_toggle_q <= 1'b0;
    end else if ((state_q == OPEN) && accepted) begin
      req_toggle_q <= !req_toggle_q;
    end
  end

  // Load the read data with the response
  always_ff @(posedge axil_clk) begin
    if (respond && !write_q) begin
      rdata_q <= ack_rdata;
    end
  end

  assign req_toggle = req_toggle_q;
  assign req_write  = write_q;
  assign req_addr   = write_q ? awaddr_q : araddr_q;
  assign req_wdata  = wdata_q;
  assign req_wstrb  = wstrb_q;

  assign s_axil_awready = awready_q;
  assign s_axil_wready  = wready_q;
  assign s_axil_arready = arready_q;
  assign s_axil_bvalid  = bvalid_q;
  assign s_axil_bresp   = 2'b00;
  assign s_axil_rvalid  = rvalid_q;
  assign s_axil_rdata   = rdata_q;
  assign s_axil_rresp   = 2'b00;

endmodule
