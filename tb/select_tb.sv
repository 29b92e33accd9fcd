// Self-test select switch check

`timescale 1ns / 1ps

module select_tb;

  localparam real DEFAULT_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 16;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int SELFTEST_CYCLES = 5500;
  localparam int IDLE_CYCLES = 4000;
  localparam int SCAN_SAMPLES = 48;
  localparam int READ_START_PIXELS = 300;
  localparam int WRITE_START_PIXELS = 100;
  localparam int COLUMN_BEATS = 256;
  localparam int MACROS = 10;
  localparam int WORDS = 512;
  localparam int PORTS = 2 * MACROS;
  localparam int REPORT_LIMIT = 4;
  localparam int FALLING_PLANT_TEST = 2;
  localparam int RISING_PLANT_TEST = 3;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_GATE = 12'h014;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h024;
  localparam logic [11:0] ADDR_LANE0 = 12'h080;
  localparam logic [31:0] STATUS_ACTIVE = 32'h4;
  localparam logic [31:0] MBIST_DONE_BIT = 32'h1_0000;
  localparam logic [31:0] MBIST_BUSY_BIT = 32'h2_0000;

  `include "saft_ports.svh"

  `include "saft_instance.svh"

  // Macro pins, C0, C1 and B0 to B7, assigned in the probe include
  wire [MACROS-1:0]      pin_csb0;
  wire [MACROS-1:0]      pin_web0;
  wire [MACROS-1:0][8:0] pin_addr0;
  wire [MACROS-1:0]      pin_csb1;
  wire [MACROS-1:0][8:0] pin_addr1;

  // Probe, plant and pin access of the check script
  `include "select_probe.svh"

  // Check totals
  int passed = 0;
  int failed = 0;

  // Clock period and the delays that scale with it
  // The probe and every plant that acts in the high phase of clk must finish before the
  // falling edge, at which the macros act, so their delays are fractions of the period.
  real period_ns = 0.0;
  realtime clock_period;
  realtime probe_delay;
  realtime settle_delay;
  realtime plant_delay;
  realtime plant_hold;

  // Generate both clocks from one process, so every axil_clk edge falls on a clk rising edge
  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = DEFAULT_PERIOD_NS;
    end
    if (period_ns <= 0.0) begin
      $display("select_tb: FAIL +period_ns must give a clk period above 0 ns");
      failed++;
      report();
      $finish;
    end
    clock_period = period_ns * 1ns;
    probe_delay = clock_period / 10.0;
    settle_delay = clock_period / 10.0;
    plant_delay = clock_period / 20.0;
    plant_hold = clock_period * 0.4;
    $display("select_tb: clk period %0.3f ns, axil_clk period %0.3f ns", period_ns, 2.0 * period_ns);
    forever begin
      #(clock_period / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(clock_period / 2.0);
      clk = 1'b0;
    end
  end

  // Count core cycles and stop a hung run
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= WATCHDOG_CYCLES) begin
      $display("select_tb: FAIL watchdog after %0d cycles", cycle);
      failed++;
      report();
      $finish;
    end
  end

  string macro_names [MACROS] = '{"u_capture.u_ram0", "u_capture.u_ram1", "u_window.u_bank0",
                                  "u_window.u_bank1", "u_window.u_bank2", "u_window.u_bank3",
                                  "u_window.u_bank4", "u_window.u_bank5", "u_window.u_bank6",
                                  "u_window.u_bank7"};

  // Name a port, port 0 of each macro at the even index
  function automatic string port_name(int port);
    return $sformatf("%s port %0d", macro_names[port / 2], port % 2);
  endfunction

  function automatic logic [PORTS-1:0] chip_selects();
    logic [PORTS-1:0] selects;
    for (int macro = 0; macro < MACROS; macro++) begin
      selects[2 * macro] = pin_csb0[macro];
      selects[2 * macro + 1] = pin_csb1[macro];
    end
    return selects;
  endfunction

  // List the ports that a chip-select vector leaves selected
  function automatic string selected_ports(logic [PORTS-1:0] selects);
    string text = "";
    for (int port = 0; port < PORTS; port++) begin
      if (selects[port] !== 1'b1) begin
        text = {text, (text == "") ? "" : ", ", port_name(port), $sformatf(" csb = %b", selects[port])};
      end
    end
    return text;
  endfunction

  // Self-test bookkeeping
  int tests_started = 0;
  int traffic_starts = 0;
  int idle_starts = 0;
  int rising_checked = 0;
  int falling_checked = 0;
  int stray_reads = 0;
  int stray_writes = 0;
  int plants = 0;
  bit traffic_start [int];
  bit test_running = 1'b0;

  // Per self-test bookkeeping, cleared at its rising switch
  bit [WORDS-1:0] written [MACROS];
  int selftest_reads = 0;
  int selftest_writes = 0;
  int order_failures = 0;
  int pipeline_cycles = 0;
  int pipeline_failures = 0;
  int test_beats = 0;
  int late_beats = 0;
  bit cut_closed = 1'b0;

  // Check every select switch
  // No sign-off mode times the select through the multiplexers, because each holds it
  // by case analysis, so at the edge after a switch every macro pin may take its value
  // under either select. The bench asserts, in the two cycles after the switch, that no
  // such mix can be observed.
  // Probe in the high phase of clk, in which no flop captures and the clock-gate
  // latches are closed. The macros act at the falling edge on what they took at the
  // rising edge, so forcing the select back for a moment changes only combinational
  // nets. The force is released well before the falling edge.
  initial begin : probe
    logic previous;
    logic now;
    int compare_due;
    previous = 1'bx;
    compare_due = 0;
    forever begin
      @(posedge clk);
      #(probe_delay);
      now = select_value();
      if (compare_due > 0) begin
        check_compare(3 - compare_due);
        compare_due--;
      end
      if (test_running) begin
        check_pipeline();
      end
      if ((now === 1'b0 || now === 1'b1) && (previous === 1'b0 || previous === 1'b1) && now !== previous) begin
        if (now) begin
          check_rising();
          compare_due = 2;
        end else begin
          check_falling();
        end
      end
      previous = now;
    end
  end

  // Force the select back to its old value and sample the pins under it
  task automatic sample_old(input logic old_value, input string kind, input int number,
                            output logic [PORTS-1:0] selects, output logic [MACROS-1:0] write_enables);
    logic restored;
    force_select(old_value);
    #(settle_delay);
    selects = chip_selects();
    write_enables = ~pin_web0;
    release_select();
    #0;
    restored = select_value();
    if (restored !== !old_value || clk !== 1'b1) begin
      $display("select_tb: FAIL %s switch %0d at cycle %0d: the probe left the select at %b with clk at %b",
               kind, number, cycle, restored, clk);
      failed++;
    end
  endtask

  // Rising switch
  // The self-test side must be idle under the new select. The functional side may make
  // an access under the old one, which is counted here and harmless because the test
  // writes every word before reading it, no checker checks its data in the two cycles
  // after the switch, the flush empties the engine's pixel pipeline, and the test passes.
  task automatic check_rising();
    logic [PORTS-1:0] new_selects;
    logic [PORTS-1:0] old_selects;
    logic [MACROS-1:0] old_writes;
    logic enable;
    logic flush;
    int number;
    int reads;
    int writes;
    bit write;
    bit ok;
    string accesses;
    number = tests_started;
    new_selects = chip_selects();
    enable = selftest_enable();
    flush = flush_value();
    sample_old(1'b0, "rising", number, old_selects, old_writes);
    $display("select_tb: rising switch %0d at cycle %0d", number, cycle);
    rising_checked++;
    ok = 1'b1;

    // Require the self-test side idle
    if (new_selects !== '1) begin
      $display("select_tb: FAIL rising switch %0d at cycle %0d: selected with the select at its new value 1: %s",
               number, cycle, selected_ports(new_selects));
      ok = 1'b0;
    end
    if (enable !== 1'b0) begin
      $display("select_tb: FAIL rising switch %0d at cycle %0d: the self-test side is not idle, bist_en = %b",
               number, cycle, enable);
      ok = 1'b0;
    end

    // Require the flush of the engine and the capture path
    if (flush !== 1'b1) begin
      $display("select_tb: FAIL rising switch %0d at cycle %0d: bist_flush = %b in the switch cycle",
               number, cycle, flush);
      ok = 1'b0;
    end

    // Count the functional accesses under the old select
    reads = 0;
    writes = 0;
    accesses = "";
    for (int port = 0; port < PORTS; port++) begin
      if (old_selects[port] !== 1'b1) begin
        write = port % 2 == 0 && old_writes[port / 2] === 1'b1;
        if (write) begin
          writes++;
        end else begin
          reads++;
        end
        accesses = {accesses, (accesses == "") ? "" : ", ", port_name(port), write ? " write" : " read"};
      end
    end
    stray_reads += reads;
    stray_writes += writes;
    $display("select_tb: rising switch %0d: %0d functional reads and %0d writes under the old select%s%s",
             number, reads, writes, (accesses == "") ? "" : ": ", accesses);
    if (traffic_start.exists(number) && traffic_start[number] && reads + writes == 0) begin
      $display("select_tb: FAIL self-test %0d started in mid-traffic, but no functional access was seen under the old select",
               number);
      ok = 1'b0;
    end

    if (ok) begin
      $display("select_tb: PASS rising switch %0d, self-test side idle and bist_flush high", number);
      passed++;
    end else begin
      failed++;
    end

    // Open the bookkeeping of this self-test
    for (int macro = 0; macro < MACROS; macro++) begin
      written[macro] = '0;
    end
    selftest_reads = 0;
    selftest_writes = 0;
    order_failures = 0;
    pipeline_cycles = 0;
    pipeline_failures = 0;
    test_beats = 0;
    late_beats = 0;
    cut_closed = 1'b0;
    test_running = 1'b1;
  endtask

  // Check the two cycles after a rising switch
  // The data of a stray read is out in the first and in the checkers' byte flags in the
  // second, and a flag reaches a sticky bit only while bist_check is high.
  task automatic check_compare(input int after);
    logic compare;
    compare = check_value();
    if (compare !== 1'b0) begin
      $display("select_tb: FAIL rising switch %0d at cycle %0d: bist_check = %b in cycle %0d after the switch",
               tests_started, cycle, compare, after);
      failed++;
    end else begin
      passed++;
    end
  endtask

  // Require the engine's pixel pipeline empty from the cycle after a start to the end
  task automatic check_pipeline();
    logic [7:0] pipeline;
    pipeline = pixel_pipeline();
    pipeline_cycles++;
    if (pipeline !== '0) begin
      pipeline_failures++;
      if (pipeline_failures <= REPORT_LIMIT) begin
        $display("select_tb: FAIL self-test %0d at cycle %0d: the engine's pixel pipeline holds %b",
                 tests_started, cycle, pipeline);
      end
    end
  endtask

  // Falling switch
  // Every port must be deselected under both values of the select.
  task automatic check_falling();
    logic [PORTS-1:0] new_selects;
    logic [PORTS-1:0] old_selects;
    logic [MACROS-1:0] old_writes;
    int number;
    int words;
    bit ok;
    number = tests_started;
    new_selects = chip_selects();
    sample_old(1'b1, "falling", number, old_selects, old_writes);
    $display("select_tb: falling switch %0d at cycle %0d", number, cycle);
    falling_checked++;
    test_running = 1'b0;
    ok = 1'b1;
    if (new_selects !== '1) begin
      $display("select_tb: FAIL falling switch %0d at cycle %0d: selected with the select at its new value 0: %s",
               number, cycle, selected_ports(new_selects));
      ok = 1'b0;
    end
    if (old_selects !== '1) begin
      $display("select_tb: FAIL falling switch %0d at cycle %0d: selected with the select forced back to 1: %s",
               number, cycle, selected_ports(old_selects));
      ok = 1'b0;
    end
    if (ok) begin
      $display("select_tb: PASS falling switch %0d, all %0d ports deselected under both values of the select",
               number, PORTS);
      passed++;
    end else begin
      failed++;
    end

    // Close the word order check
    ok = order_failures == 0 && selftest_reads > 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      words = $countones(written[macro]);
      if (words != WORDS) begin
        $display("select_tb: FAIL self-test %0d wrote %0d of the %0d words of %s", number, words, WORDS,
                 macro_names[macro]);
        ok = 1'b0;
      end
    end
    if (ok) begin
      $display("select_tb: PASS self-test %0d wrote every word before reading it, %0d writes and %0d reads at the pins",
               number, selftest_writes, selftest_reads);
      passed++;
    end else begin
      $display("select_tb: FAIL self-test %0d: %0d reads of unwritten words among %0d reads", number,
               order_failures, selftest_reads);
      failed++;
    end

    // Close the pipeline check
    if (pipeline_failures == 0 && pipeline_cycles > 0) begin
      $display("select_tb: PASS self-test %0d, engine pixel pipeline empty for %0d cycles", number, pipeline_cycles);
      passed++;
    end else begin
      $display("select_tb: FAIL self-test %0d: engine pixel pipeline busy in %0d of %0d cycles", number,
               pipeline_failures, pipeline_cycles);
      failed++;
    end

    // Close the image stream check
    if (late_beats == 0) begin
      $display("select_tb: PASS self-test %0d, %0d image beats while it ran, none after the cut column's TLAST",
               number, test_beats);
      passed++;
    end else begin
      $display("select_tb: FAIL self-test %0d: %0d image beats after the cut column's TLAST", number, late_beats);
      failed++;
    end
  endtask

  // Check the order of self-test accesses at the macro pins
  // The pins are sampled at the falling edge, which is what each macro takes at the
  // next rising edge. Reads are checked ahead of the write of the same cycle.
  task automatic check_read(input int macro, input int port, input logic [8:0] address);
    selftest_reads++;
    if ($isunknown(address) || !written[macro][address]) begin
      order_failures++;
      if (order_failures <= REPORT_LIMIT) begin
        $display("select_tb: FAIL self-test %0d at cycle %0d: %s port %0d reads word %0d before the self-test wrote it",
                 tests_started, cycle, macro_names[macro], port, address);
      end
    end
  endtask

  always @(negedge clk) begin
    if (test_running && select_value() === 1'b1) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (pin_csb0[macro] !== 1'b1 && pin_web0[macro] !== 1'b0) begin
          check_read(macro, 0, pin_addr0[macro]);
        end
        if (pin_csb1[macro] !== 1'b1) begin
          check_read(macro, 1, pin_addr1[macro]);
        end
      end
      for (int macro = 0; macro < MACROS; macro++) begin
        if (pin_csb0[macro] !== 1'b1 && pin_web0[macro] === 1'b0) begin
          selftest_writes++;
          if (!$isunknown(pin_addr0[macro])) begin
            written[macro][pin_addr0[macro]] = 1'b1;
          end
        end
      end
    end
  end

  // Count the image beats and check the column framing
  // A start in mid-column still sends the beats already queued and pads the cut column
  // with zeros, so beats leave while the test runs, but none after that column's TLAST.
  int pixels = 0;
  int column_beats = 0;
  int framing_failures = 0;

  always @(negedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      pixels++;
      column_beats++;
      if (test_running) begin
        test_beats++;
        if (cut_closed) begin
          late_beats++;
          if (late_beats <= REPORT_LIMIT) begin
            $display("select_tb: FAIL self-test %0d at cycle %0d: an image beat after the cut column's TLAST",
                     tests_started, cycle);
          end
        end
        if (m_axis_tlast === 1'b1) begin
          cut_closed = 1'b1;
        end
      end
      if (m_axis_tlast === 1'b1 || column_beats == COLUMN_BEATS) begin
        if (m_axis_tlast !== 1'b1 || column_beats != COLUMN_BEATS) begin
          framing_failures++;
          if (framing_failures <= REPORT_LIMIT) begin
            $display("select_tb: FAIL column of %0d beats at cycle %0d, TLAST %b", column_beats, cycle, m_axis_tlast);
          end
        end
        column_beats = 0;
      end
    end
  end

  // Plant one breach of the condition
  // Each plant lies on a switch that passes without it, so the check is seen to catch it.
  task automatic wait_switch(input logic value, input int number);
    logic previous;
    logic now;
    previous = 1'bx;
    forever begin
      @(posedge clk);
      #(plant_delay);
      now = select_value();
      if (previous === !value && now === value && tests_started == number) begin
        return;
      end
      previous = now;
    end
  endtask

  function automatic void plant_note(input string kind, input string text);
    $display("select_tb: plant %s %s at cycle %0d", kind, text, cycle);
    plants++;
  endfunction

  initial begin : plant
    string kind;
    if ($value$plusargs("plant=%s", kind)) begin
      case (kind)
        "falling-enable": begin
          wait_switch(1'b0, FALLING_PLANT_TEST);
          plant_note(kind, $sformatf("forces bist_en high after falling switch %0d", FALLING_PLANT_TEST));
          force_enable_high();
          #(plant_hold);
          release_enable();
        end
        "rising-enable": begin
          wait_switch(1'b1, RISING_PLANT_TEST);
          plant_note(kind, $sformatf("forces bist_en high after rising switch %0d", RISING_PLANT_TEST));
          force_enable_high();
          #(plant_hold);
          release_enable();
        end
        "rising-check": begin
          // Force it in the cycle in which the byte flags hold a stray read's data
          wait_switch(1'b1, RISING_PLANT_TEST);
          @(posedge clk);
          #(plant_delay);
          @(posedge clk);
          #(plant_delay);
          plant_note(kind, $sformatf("forces bist_check high in cycle 2 after rising switch %0d",
                                     RISING_PLANT_TEST));
          force_check_high();
          #(plant_hold);
          release_check();
        end
        "rising-flush": begin
          // Hold the flush low across the next edge, so that no unit is flushed
          wait_switch(1'b1, RISING_PLANT_TEST);
          plant_note(kind, $sformatf("holds bist_flush low after rising switch %0d", RISING_PLANT_TEST));
          force_flush_low();
          #(clock_period);
          release_flush();
        end
        "rising-order": begin
          // Turn the first write of the test into a read at the macros
          wait_switch(1'b1, RISING_PLANT_TEST);
          do begin
            @(posedge clk);
            #(plant_delay);
          end while (selftest_enable() !== 1'b1);
          plant_note(kind, $sformatf("holds bist_we low in the first March cycle of self-test %0d", RISING_PLANT_TEST));
          force_write_low();
          #(clock_period);
          release_write();
        end
        default: begin
          $display("select_tb: FAIL no plant named %s", kind);
          failed++;
        end
      endcase
    end
  end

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
  endtask

  // Stream A-scans back to back while streaming is set
  bit streaming = 1'b0;
  int scans = 0;

  initial begin : stream
    int sent;
    forever begin
      wait (streaming);
      sent = 0;
      while (sent < SCAN_SAMPLES) begin
        @(negedge clk);
        s_axis_tvalid = 1'b1;
        s_axis_tdata = 16'(sent * 53 - 700 + scans * 11);
        s_axis_tuser = 16'(scans);
        s_axis_tlast = (sent == SCAN_SAMPLES - 1);
        @(posedge clk);
        if (s_axis_tready === 1'b1) begin
          sent++;
        end
      end
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      scans++;
    end
  end

  // Start one self-test and check that it passes
  task automatic run_selftest(input bit traffic);
    logic [31:0] value;
    int waited;
    bit ok;
    tests_started++;
    traffic_start[tests_started] = traffic;
    if (traffic) begin
      traffic_starts++;
    end else begin
      idle_starts++;
    end
    $display("select_tb: self-test %0d started %s at cycle %0d, %0d pixels out", tests_started,
             traffic ? "in mid-traffic" : "from idle", cycle, pixels);
    axil_write(ADDR_COMMAND, 32'h0000_0001);
    waited = 0;
    while (waited < SELFTEST_CYCLES && mbist_done !== 1'b1) begin
      @(negedge clk);
      waited++;
    end
    axil_read(ADDR_MBIST_STATUS, value);
    ok = mbist_done === 1'b1 && mbist_fail === 1'b0 && value[9:0] === 10'd0
         && (value & MBIST_DONE_BIT) != 0 && (value & MBIST_BUSY_BIT) == 0;
    if (ok) begin
      $display("select_tb: PASS self-test %0d done after %0d cycles, MBIST_STATUS 0x%08h", tests_started, waited, value);
      passed++;
    end else begin
      $display("select_tb: FAIL self-test %0d: mbist_done %b, mbist_fail %b, MBIST_STATUS 0x%08h after %0d cycles",
               tests_started, mbist_done, mbist_fail, value, waited);
      failed++;
    end
  endtask

  // Wait until the engine is in the middle of a column
  task automatic wait_pixels(input int count);
    int target;
    target = pixels + count;
    while (pixels < target) begin
      @(negedge clk);
    end
  endtask

  // Stop the stream and wait until nothing is in flight
  task automatic drain();
    logic [31:0] value;
    int waited;
    streaming = 1'b0;
    waited = 0;
    do begin
      repeat (64) @(negedge clk);
      waited += 64;
      axil_read(ADDR_STATUS, value);
    end while ((value & STATUS_ACTIVE) != 0 && waited < IDLE_CYCLES);
    repeat (64) @(negedge clk);
    $display("select_tb: idle at cycle %0d, STATUS 0x%08h", cycle, value);
  endtask

  // Print the totals
  function automatic void report();
    $display("select_tb: checked %0d rising and %0d falling switches of %0d self-tests, %0d started in mid-traffic and %0d from idle",
             rising_checked, falling_checked, tests_started, traffic_starts, idle_starts);
    $display("select_tb: %0d functional reads and %0d functional writes seen under the old select", stray_reads,
             stray_writes);
    if (rising_checked < tests_started || falling_checked < tests_started) begin
      $display("select_tb: FAIL fewer switches checked than self-tests started");
      failed++;
    end else begin
      passed++;
    end
    if (traffic_starts < 2 || idle_starts < 1) begin
      $display("select_tb: FAIL two starts in mid-traffic and one from idle are needed");
      failed++;
    end
    if (framing_failures > 0) begin
      $display("select_tb: FAIL %0d columns without TLAST on their 256th beat", framing_failures);
      failed++;
    end else begin
      passed++;
    end
    if ($test$plusargs("plant")) begin
      $display("select_tb: %0d plants applied", plants);
    end
    if (failed > 0) begin
      $error("select_tb: %0d checks failed", failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
  endfunction

  // Run a self-test in mid-traffic, one from idle and one more in mid-traffic
  initial begin : run
    $display("select_tb: both resets low for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (16) @(negedge clk);

    // Configure every lane with a weight, so that all 16 bank ports read
    axil_write(ADDR_GATE, 32'h0010_0004);
    for (int lane = 0; lane < 16; lane++) begin
      axil_write(ADDR_LANE0 + 12'(4 * lane), {20'd0, 4'(lane % 15 + 1), 8'(2 * lane)});
    end
    axil_write(ADDR_CTRL, 32'h0000_0001);
    $display("select_tb: configured at cycle %0d", cycle);

    streaming = 1'b1;
    wait_pixels(READ_START_PIXELS);
    run_selftest(1'b1);

    repeat (256) @(negedge clk);
    drain();
    run_selftest(1'b0);

    // Start the third test early in the first column of the new line, where its start
    // cycle carries a window write, so that a write is seen under the old select too
    streaming = 1'b1;
    wait_pixels(WRITE_START_PIXELS);
    run_selftest(1'b1);
    drain();

    report();
    $finish;
  end

endmodule
