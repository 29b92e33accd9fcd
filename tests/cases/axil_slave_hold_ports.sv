// Version 1.5 slave under the ports of 1.6

module axil_slave_hold_ports (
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
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata
);

  // Take the valids' pin reset from the response hold input
  axil_slave u_slave (
    .axil_rst_pin_n (resp_rst_n),
    .*
  );

endmodule
