// Four-state reset check

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real DEFAULT_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int SELFTEST_CYCLES = 6000;
  localparam int OUTPUTS = 11;
  localparam int SCANS = 17;
  localparam int COLUMN_CYCLES = 4000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_GATE = 12'h014;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h024;
  localparam logic [11:0] ADDR_LANE0 = 12'h080;

  `include "saft_ports.svh"

  `include "saft_instance.svh"

  real period_ns = 0.0;

  // Generate both clocks from one process, so every axil_clk edge falls on a clk rising edge
  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = DEFAULT_PERIOD_NS;
    end
    if (period_ns <= 0.0) begin
      $error("xcheck: +period_ns must give a clk period above 0 ns");
      report();
      $finish;
    end
    $display("xcheck: clk period %0.3f ns, axil_clk period %0.3f ns", period_ns, 2.0 * period_ns);
    forever begin
      #(period_ns / 2.0 * 1ns);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0 * 1ns);
      clk = 1'b0;
    end
  end

  // Count core cycles and stop a hung run
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= WATCHDOG_CYCLES) begin
      $error("xcheck: watchdog after %0d cycles", cycle);
      report();
      $finish;
    end
  end

  // Watch the control outputs from the end of reset
  bit checking = 1'b0;
  int checked = 0;
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready",
                             "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid",
                             "mbist_done", "mbist_fail", "scan_out"};

  function automatic logic [7:0] output_value(int index);
    case (index)
      0: return {7'b0, s_axis_tready};
      1: return {7'b0, m_axis_tvalid};
      2: return {7'b0, m_axis_tlast};
      3: return {7'b0, s_axil_awready};
      4: return {7'b0, s_axil_wready};
      5: return {7'b0, s_axil_bvalid};
      6: return {7'b0, s_axil_arready};
      7: return {7'b0, s_axil_rvalid};
      8: return {7'b0, mbist_done};
      9: return {7'b0, mbist_fail};
      default: return scan_out;
    endcase
  endfunction

  // Sample in the middle of the clk cycle, away from both edges
  always @(negedge clk) begin
    logic [7:0] value;
    if (checking) begin
      checked <= checked + 1;
      for (int index = 0; index < OUTPUTS; index++) begin
        value = output_value(index);
        if ($isunknown(value)) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
            if (index == OUTPUTS - 1) begin
              $display("xcheck: %s is %b at %0.1f ns, cycle %0d", names[index], value, $realtime, cycle);
            end else begin
              $display("xcheck: %s is %b at %0.1f ns, cycle %0d", names[index], value[0], $realtime, cycle);
            end
          end
          unknown[index]++;
        end
      end
    end
  end

  // Print one line per output and the totals
  function automatic void report();
    int passed = 0;
    int failed = 0;
    if (checked == 0) begin
      $display("xcheck: no cycle was checked");
      failed++;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0 && checked > 0) begin
        $display("xcheck: PASS %s known in all %0d cycles", names[index], checked);
        passed++;
      end else if (checked > 0) begin
        $display("xcheck: FAIL %s unknown in %0d of %0d cycles, first at %0.1f ns", names[index],
                 unknown[index], checked, first_unknown[index]);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("xcheck: %0d control outputs unknown after reset", failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
  endfunction

  // Wait for the AXI4-Lite drive point, the clk falling edge in the high phase of axil_clk
  task automatic axil_tick();
    do begin
      @(negedge clk);
    end while (!axil_clk);
  endtask

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    axil_tick();
    s_axil_awaddr = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    do begin
      @(posedge axil_clk);
      aw_done |= (s_axil_awready === 1'b1);
      w_done |= (s_axil_wready === 1'b1);
      axil_tick();
      s_axil_awvalid = !aw_done;
      s_axil_wvalid = !w_done;
    end while (!(aw_done && w_done));
    do begin
      @(posedge axil_clk);
    end while (s_axil_bvalid !== 1'b1);
    $display("xcheck: wrote 0x%08h to 0x%03h at cycle %0d", data, addr, cycle);
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data);
    axil_tick();
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge axil_clk);
    end while (s_axil_arready !== 1'b1);
    axil_tick();
    s_axil_arvalid = 1'b0;
    do begin
      @(posedge axil_clk);
    end while (s_axil_rvalid !== 1'b1);
    data = s_axil_rdata;
    $display("xcheck: read 0x%08h from 0x%03h at cycle %0d", data, addr, cycle);
  endtask

  // Count the image beats
  int pixels = 0;
  int columns = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      pixels <= pixels + 1;
      columns <= columns + (m_axis_tlast === 1'b1);
    end
  end

  // Offer one short A-scan at the clk falling edge
  task automatic send_scan(input int samples);
    int sent = 0;
    while (sent < samples) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = 16'(sent * 37 - 400);
      s_axis_tuser = 16'h0123;
      s_axis_tlast = (sent == samples - 1);
      @(posedge clk);
      if (s_axis_tready === 1'b1) begin
        sent++;
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    $display("xcheck: sent an A-scan of %0d samples by cycle %0d", samples, cycle);
  endtask

  // Apply both resets from the unknown start, then run a little traffic
  initial begin : run
    logic [31:0] value;
    bit selftest;
    selftest = $test$plusargs("selftest");
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first_unknown[index] = 0.0;
    end

    $display("xcheck: both resets low for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    $display("xcheck: resets released at cycle %0d", cycle);
    repeat (SETTLE_CYCLES) @(negedge clk);
    checking = 1'b1;
    $display("xcheck: checking control outputs from cycle %0d", cycle);

    repeat (16) @(negedge clk);
    axil_read(ADDR_ID, value);
    axil_write(ADDR_GATE, 32'h0010_0004);
    axil_write(ADDR_LANE0, 32'h0000_0F00);
    axil_write(ADDR_CTRL, 32'h0000_0001);
    for (int scan = 0; scan < SCANS; scan++) begin
      send_scan(48);
    end
    for (int wait_cycles = 0; wait_cycles < COLUMN_CYCLES && columns < SCANS - 15; wait_cycles++) begin
      @(negedge clk);
    end
    $display("xcheck: %0d pixels in %0d columns by cycle %0d", pixels, columns, cycle);
    axil_read(ADDR_STATUS, value);

    if (selftest) begin
      axil_write(ADDR_COMMAND, 32'h0000_0001);
      for (int wait_cycles = 0; wait_cycles < SELFTEST_CYCLES && mbist_done !== 1'b1; wait_cycles++) begin
        @(negedge clk);
      end
      $display("xcheck: self-test done %b fail %b at cycle %0d", mbist_done, mbist_fail, cycle);
      axil_read(ADDR_MBIST_STATUS, value);
    end

    repeat (64) @(negedge clk);
    report();
    $finish;
  end

endmodule
