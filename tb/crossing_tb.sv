// Reset crossing check

`timescale 1ns / 1ps

module crossing_tb;

  localparam real DEFAULT_PERIOD_NS = 10.0;
  localparam int POWER_ON_CYCLES = 16;
  localparam int STEPS = 16;
  localparam int EXTRA_CYCLES = 2;
  localparam real GUARD_NS = 0.15;
  localparam real SKEW_NS = 0.3;
  localparam real RESTORE_NS = 0.001;
  localparam int RESET_CYCLES = 4;
  localparam int RELEASE_CYCLES = 4;
  localparam int RESPONSE_EDGES = 40;
  localparam int QUIET_EDGES = 8;
  localparam int ACCESS_EDGES = 64;
  localparam int WATCHDOG_CYCLES = 2000000;
  localparam real AXIL_STEP_NS = 0.5;
  localparam int AXIL_LOW_PERIODS = 2;
  localparam int DROPS = 4;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_TEMPLATE0 = 12'h040;
  localparam logic [31:0] WORD = 32'h9E37_79B9;
  localparam logic [31:0] TRIAL_WORD = 32'h6C8E_9CF5;
  localparam logic [31:0] CHECK_WORD = 32'h0F1E_2D3C;

  // Skew patterns
  // Each pattern names the bits whose clear arrives SKEW_NS after the pin falls. The
  // others clear as the pin falls. Write trials take the first WRITE_PATTERNS, because
  // the read word has no bearing on a write.
  localparam int PATTERNS = 10;
  localparam int WRITE_PATTERNS = 4;

  string pattern_name [PATTERNS] = '{"together", "toggle late", "copy late", "toggle and copy late",
                                     "odd word bits late", "high word half late",
                                     "toggle and low word half late", "copy and odd word bits late",
                                     "all late", "word late"};
  bit toggle_late [PATTERNS] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
  bit copy_late [PATTERNS] = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
  logic [31:0] word_late [PATTERNS] = '{32'h0, 32'h0, 32'h0, 32'h0, 32'hAAAA_AAAA, 32'hFFFF_0000,
                                        32'h0000_FFFF, 32'hAAAA_AAAA, 32'hFFFF_FFFF, 32'hFFFF_FFFF};

  // Delays from the fall of axil_rst_n to the master's valids falling
  real drop_ns [DROPS] = '{0.0, 1.0, 3.0, 5.0};

  `include "saft_ports.svh"

  `include "saft_instance.svh"

  real period_ns = 0.0;

  // Generate both clocks from one process, so every axil_clk edge falls on a clk rising edge
  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = DEFAULT_PERIOD_NS;
    end
    if (period_ns <= 2.0 * STEPS * GUARD_NS) begin
      $error("crossing: +period_ns must give a clk period above %0.1f ns", 2.0 * STEPS * GUARD_NS);
      $finish;
    end
    $display("crossing: clk period %0.3f ns, axil_clk period %0.3f ns", period_ns, 2.0 * period_ns);
    forever begin
      #(period_ns / 2.0 * 1ns);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0 * 1ns);
      clk = 1'b0;
    end
  end

  // Count core cycles and stop a hung run
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= WATCHDOG_CYCLES) begin
      $error("crossing: watchdog after %0d cycles", cycle);
      $display("0 passed, 1 failed");
      $finish;
    end
  end

  // Port monitor
  // It counts handshakes and responses at every axil_clk edge. The master clears the
  // counts at a drive point and reads them at later drive points.
  int axil_edges = 0;
  int aw_fired = 0;
  int w_fired = 0;
  int ar_fired = 0;
  int b_taken = 0;
  int r_taken = 0;
  int first_response_edge = -1;
  int handshake_edge = -1;
  int r_wait = 0;
  int b_wait = 0;
  bit r_pending = 1'b0;
  logic [31:0] r_pending_data = '0;
  logic [31:0] r_data = '0;
  logic [1:0] r_resp = '0;
  logic [1:0] b_resp = '0;
  int unstable = 0;
  int dropped = 0;
  int unknown = 0;
  int ready_in_reset = 0;
  int response_in_reset = 0;
  int valid_in_reset = 0;

  always @(posedge axil_clk) begin
    axil_edges++;
    if (axil_rst_n === 1'b0) begin
      ready_in_reset += (s_axil_awready === 1'b1 || s_axil_wready === 1'b1 || s_axil_arready === 1'b1);
      response_in_reset += (s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1);
      valid_in_reset += (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid);
    end
    if ((s_axil_awvalid && s_axil_awready === 1'b1) || (s_axil_wvalid && s_axil_wready === 1'b1)
        || (s_axil_arvalid && s_axil_arready === 1'b1)) begin
      handshake_edge = axil_edges;
    end
    aw_fired += (s_axil_awvalid && s_axil_awready === 1'b1);
    w_fired += (s_axil_wvalid && s_axil_wready === 1'b1);
    ar_fired += (s_axil_arvalid && s_axil_arready === 1'b1);
    if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid})) begin
      unknown++;
    end

    if (s_axil_bvalid === 1'b1) begin
      if (s_axil_bready) begin
        b_taken++;
        b_resp = s_axil_bresp;
        b_wait = 0;
        if (first_response_edge < 0) begin
          first_response_edge = axil_edges;
        end
      end else begin
        b_wait++;
      end
    end else begin
      b_wait = 0;
    end

    if (s_axil_rvalid === 1'b1) begin
      if (r_pending && s_axil_rdata !== r_pending_data) begin
        unstable++;
      end
      if (s_axil_rready) begin
        r_taken++;
        r_data = s_axil_rdata;
        r_resp = s_axil_rresp;
        r_pending = 1'b0;
        r_wait = 0;
        if (first_response_edge < 0) begin
          first_response_edge = axil_edges;
        end
      end else begin
        r_pending = 1'b1;
        r_pending_data = s_axil_rdata;
        r_wait++;
      end
    end else begin
      if (r_pending) begin
        dropped++;
      end
      r_pending = 1'b0;
      r_wait = 0;
    end
  end

  function automatic void clear_counts();
    aw_fired = 0;
    w_fired = 0;
    ar_fired = 0;
    b_taken = 0;
    r_taken = 0;
    first_response_edge = -1;
    handshake_edge = -1;
    unstable = 0;
    dropped = 0;
    unknown = 0;
    ready_in_reset = 0;
    response_in_reset = 0;
    valid_in_reset = 0;
  endfunction

  // Wait for the AXI4-Lite drive point, the clk falling edge in the high phase of axil_clk
  task automatic axil_tick();
    do begin
      @(negedge clk);
    end while (!axil_clk);
  endtask

  // Take every response at the second edge that offers it, so an offered response
  // stays on the ports across one edge
  initial begin : ready
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    forever begin
      axil_tick();
      s_axil_bready = (b_wait > 0);
      s_axil_rready = (r_wait > 0);
    end
  end

  // Offer one access and drop each valid after its handshake
  task automatic offer(input bit write, input logic [11:0] addr, input logic [31:0] data, output bit ok);
    int edges = 0;
    s_axil_awaddr = addr;
    s_axil_araddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = write;
    s_axil_wvalid = write;
    s_axil_arvalid = !write;
    do begin
      axil_tick();
      edges++;
      if (aw_fired > 0) begin
        s_axil_awvalid = 1'b0;
      end
      if (w_fired > 0) begin
        s_axil_wvalid = 1'b0;
      end
      if (ar_fired > 0) begin
        s_axil_arvalid = 1'b0;
      end
    end while ((s_axil_awvalid || s_axil_wvalid || s_axil_arvalid) && edges < ACCESS_EDGES);
    ok = !(s_axil_awvalid || s_axil_wvalid || s_axil_arvalid);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
  endtask

  // Run one access to its response
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] value, output bit ok);
    int edges = 0;
    clear_counts();
    offer(write, addr, data, ok);
    while (ok && b_taken + r_taken == 0 && edges < ACCESS_EDGES) begin
      axil_tick();
      edges++;
    end
    value = r_data;
    ok = ok && (write ? (b_taken == 1 && r_taken == 0 && b_resp == 2'b00)
                      : (r_taken == 1 && b_taken == 0 && r_resp == 2'b00));
  endtask

  // Trial bookkeeping
  logic [31:0] id_word = '0;
  int trials = 0;
  int failed_trials = 0;
  int word_returned = 0;
  int zero_returned = 0;
  int straddled [PATTERNS];
  int stale_held = 0;
  string failures [$];
  bit reset_done = 1'b0;
  bit offered_at_fall = 1'b0;

  task automatic power_on();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (POWER_ON_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (POWER_ON_CYCLES) @(negedge clk);
  endtask

  // Wait for the handshake edge of the access that the master offers
  task automatic wait_handshake(input bit write, output realtime at);
    bit aw_done = !write;
    bit w_done = !write;
    bit ar_done = write;
    do begin
      @(posedge axil_clk);
      aw_done |= (s_axil_awvalid && s_axil_awready === 1'b1);
      w_done |= (s_axil_wvalid && s_axil_wready === 1'b1);
      ar_done |= (s_axil_arvalid && s_axil_arready === 1'b1);
    end while (!(aw_done && w_done && ar_done));
    at = $realtime;
  endtask

  // Assert the core reset with skewed clears
  // The pin clears the three registers at once. The bench then writes the late bits
  // back to their old values 1 ps later and clears them SKEW_NS after the fall. No
  // clock edge lies within 1 ps of a fall, so no flop sees the early clear of a late bit.
  task automatic skewed_reset(input bit write, input int position, input int pattern);
    realtime handshake_at;
    realtime fall_at;
    logic old_toggle;
    logic old_copy;
    logic [31:0] old_word;
    longint cycle_at_fall;
    bit held;

    wait_handshake(write, handshake_at);
    fall_at = handshake_at + position * period_ns / STEPS - GUARD_NS;
    #((fall_at - $realtime) * 1ns);

    old_toggle = dut.u_axil.req_toggle_q;
    old_copy = dut.u_csr.req_seen_q;
    old_word = dut.u_csr.rdata_q;
    offered_at_fall = (s_axil_rvalid === 1'b1);
    cycle_at_fall = cycle;
    rst_n = 1'b0;

    // Hold the late bits
    #(RESTORE_NS * 1ns);
    if (toggle_late[pattern]) begin
      dut.u_axil.req_toggle_q = old_toggle;
    end
    if (copy_late[pattern]) begin
      dut.u_csr.req_seen_q = old_copy;
    end
    dut.u_csr.rdata_q = old_word & word_late[pattern];
    held = (toggle_late[pattern] && old_toggle) || (copy_late[pattern] && old_copy)
        || ((old_word & word_late[pattern]) != 32'd0);

    // Clear them
    #((SKEW_NS - RESTORE_NS) * 1ns);
    if (toggle_late[pattern]) begin
      dut.u_axil.req_toggle_q = 1'b0;
    end
    if (copy_late[pattern]) begin
      dut.u_csr.req_seen_q = 1'b0;
    end
    dut.u_csr.rdata_q = 32'd0;
    if (held && cycle != cycle_at_fall) begin
      straddled[pattern]++;
    end

    // Count the falls that leave only the read word set at the first clk edge of the wait
    if (!write && !toggle_late[pattern] && !copy_late[pattern] && word_late[pattern] == '1 && old_word != 32'd0
        && fall_at < handshake_at + period_ns && fall_at + SKEW_NS > handshake_at + period_ns) begin
      stale_held++;
    end

    // Release the pin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (RELEASE_CYCLES) @(posedge clk);
    reset_done = 1'b1;
  endtask

  // Judge the access of a trial
  function automatic string judge_access(input bit write);
    string seen = "";
    int taken = write ? b_taken : r_taken;
    int other = write ? r_taken : b_taken;
    logic [1:0] resp = write ? b_resp : r_resp;
    string kind = write ? "write" : "read";
    if (taken == 0) begin
      seen = {seen, $sformatf(" no %s response within %0d axil_clk edges;", kind, RESPONSE_EDGES)};
    end else if (taken > 1) begin
      seen = {seen, $sformatf(" %0d %s responses;", taken, kind)};
    end else if (first_response_edge - handshake_edge > RESPONSE_EDGES) begin
      seen = {seen, $sformatf(" response %0d axil_clk edges after the handshake;",
                              first_response_edge - handshake_edge)};
    end
    if (other > 0) begin
      seen = {seen, $sformatf(" %0d %s responses;", other, write ? "read" : "write")};
    end
    if (taken > 0 && resp !== 2'b00) begin
      seen = {seen, $sformatf(" response %b, not OKAY;", resp)};
    end
    if (!write && r_taken > 0) begin
      if (r_data === id_word) begin
        seen = {seen, $sformatf(" RDATA 0x%08h from the read before the access;", r_data)};
      end else if (r_data !== WORD && r_data !== 32'd0) begin
        seen = {seen, $sformatf(" RDATA 0x%08h neither the word nor 0;", r_data)};
      end else if (offered_at_fall && r_data !== WORD) begin
        seen = {seen, $sformatf(" RDATA 0x%08h, not the word, in a response offered at the fall;", r_data)};
      end
    end
    if (unstable > 0) begin
      seen = {seen, " RDATA changed while RVALID was high;"};
    end
    if (dropped > 0) begin
      seen = {seen, " offered response dropped;"};
    end
    if (unknown > 0) begin
      seen = {seen, " ready or valid unknown;"};
    end
    return seen;
  endfunction

  // Check what the reset left in the register and that it works again
  task automatic check_after(input logic [31:0] expected, output string seen);
    logic [31:0] value;
    bit ok;
    seen = "";
    access(1'b0, ADDR_TEMPLATE0, '0, value, ok);
    if (!ok) begin
      seen = {seen, " read after the reset failed;"};
    end else if (value !== expected) begin
      seen = {seen, $sformatf(" TEMPLATE0 read 0x%08h after the reset, not 0x%08h;", value, expected)};
    end
    access(1'b1, ADDR_TEMPLATE0, CHECK_WORD, value, ok);
    if (!ok) begin
      seen = {seen, " write after the reset failed;"};
    end
    access(1'b0, ADDR_TEMPLATE0, '0, value, ok);
    if (!ok) begin
      seen = {seen, " read back after the reset failed;"};
    end else if (value !== CHECK_WORD) begin
      seen = {seen, $sformatf(" TEMPLATE0 read back 0x%08h after the reset, not 0x%08h;", value, CHECK_WORD)};
    end
  endtask

  // Run one trial
  // Every reset leaves the request toggle at 0, and a trial makes seven accesses, so the
  // trial's own access always sets the toggle and each clear changes its register.
  task automatic trial(input bit write, input int position, input int pattern);
    logic [31:0] value;
    bit ok;
    int edges;
    string seen = "";
    string after;
    string where;

    // Write the word that the last reset cleared and read it back
    access(1'b1, ADDR_TEMPLATE0, WORD, value, ok);
    if (!ok) begin
      seen = {seen, " write of the word before the access failed;"};
    end
    access(1'b0, ADDR_TEMPLATE0, '0, value, ok);
    if (!ok || value !== WORD) begin
      seen = {seen, " read of the word before the access failed;"};
    end

    // Read ID last, so the register file's samples hold a word other than the trial's
    // A slave that answers from the samples at the first edge of the wait returns ID.
    access(1'b0, ADDR_ID, '0, value, ok);
    if (!ok || value !== id_word) begin
      seen = {seen, " read of ID before the access failed;"};
    end
    axil_tick();

    // Offer the access and reset the core behind it
    clear_counts();
    reset_done = 1'b0;
    offered_at_fall = 1'b0;
    fork
      skewed_reset(write, position, pattern);
    join_none
    offer(write, ADDR_TEMPLATE0, TRIAL_WORD, ok);
    if (!ok) begin
      seen = {seen, " access not accepted;"};
      disable fork;
      rst_n = 1'b1;
      reset_done = 1'b1;
    end
    edges = 0;
    while (edges < RESPONSE_EDGES && !(reset_done && b_taken + r_taken > 0)) begin
      axil_tick();
      edges++;
    end
    repeat (QUIET_EDGES) axil_tick();
    wait (reset_done);
    seen = {seen, judge_access(write)};
    if (!write && r_taken == 1) begin
      word_returned += (r_data === WORD);
      zero_returned += (r_data === 32'd0);
    end

    // Access the register again
    check_after(32'd0, after);
    seen = {seen, after};

    trials++;
    if (seen != "") begin
      where = $sformatf("%s, fall %0.2f ns after the handshake (position %0d), %s:", write ? "write" : "read",
                        position * period_ns / STEPS - GUARD_NS, position, pattern_name[pattern]);
      failed_trials++;
      failures.push_back({where, seen});
      $display("crossing: FAIL %s%s", where, seen);

      // Start again from both resets, so one fault does not fail every later trial
      power_on();
      check_after(32'd0, after);
    end
  endtask

  // AXI4-Lite reset bookkeeping
  int axil_trials [2];
  int axil_accepted [2];
  int axil_ready_cut [2];
  int axil_valid_late [2];
  int axil_open [2];
  bit axil_reset_done = 1'b0;
  bit ready_at_fall = 1'b0;
  bit [2:0] fired_at_fall = '0;

  // Reset the slave behind an offered access
  // The pin falls between clock edges, and the master drops its valids some time after
  // it, as a master reset by the same net does.
  task automatic axil_reset(input int position, input int drop);
    #((position * AXIL_STEP_NS - GUARD_NS) * 1ns);
    fired_at_fall = {aw_fired > 0, w_fired > 0, ar_fired > 0};
    ready_at_fall = (s_axil_awready === 1'b1 || s_axil_wready === 1'b1 || s_axil_arready === 1'b1);
    axil_rst_n = 1'b0;

    // Drop the valids
    #(drop_ns[drop] * 1ns);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;

    // Release the pin at the integration notes' shortest low time
    #((AXIL_LOW_PERIODS * 2.0 * period_ns - drop_ns[drop]) * 1ns);
    axil_rst_n = 1'b1;
    axil_reset_done = 1'b1;
  endtask

  function automatic string edge_count(input int edges);
    return edges == 1 ? "an axil_clk edge" : $sformatf("%0d axil_clk edges", edges);
  endfunction

  // Run one AXI4-Lite reset trial
  task automatic axil_trial(input bit write, input int position, input int drop);
    logic [31:0] value;
    logic [31:0] expected;
    bit ok;
    bit accepted;
    string seen = "";
    string after;
    string where;

    // Write the old value
    access(1'b1, ADDR_TEMPLATE0, WORD, value, ok);
    if (!ok) begin
      seen = {seen, " write of the word before the access failed;"};
    end

    // Offer the access and reset the slave behind it
    axil_tick();
    clear_counts();
    axil_reset_done = 1'b0;
    fork
      axil_reset(position, drop);
    join_none
    offer(write, ADDR_TEMPLATE0, TRIAL_WORD, ok);
    wait (axil_reset_done);

    // Judge the ports through the reset
    if (ready_in_reset > 0) begin
      seen = {seen, $sformatf(" ready high at %s with axil_rst_n low;", edge_count(ready_in_reset))};
    end
    if (response_in_reset > 0) begin
      seen = {seen, $sformatf(" BVALID or RVALID high at %s with axil_rst_n low;", edge_count(response_in_reset))};
    end
    if ({aw_fired > 0, w_fired > 0, ar_fired > 0} != fired_at_fall) begin
      seen = {seen, " handshake at an edge after the fall;"};
    end
    if (write && fired_at_fall[2] != fired_at_fall[1]) begin
      seen = {seen, " AW and W handshakes at different edges;"};
    end
    if (b_taken + r_taken > 0) begin
      seen = {seen, " response to the access that the reset cut;"};
    end
    if (unknown > 0) begin
      seen = {seen, " ready or valid unknown;"};
    end

    // Count what the trial reached
    accepted = write ? fired_at_fall[2] && fired_at_fall[1] : fired_at_fall[0];
    axil_trials[write]++;
    axil_accepted[write] += accepted;
    axil_ready_cut[write] += ready_at_fall;
    axil_valid_late[write] += (valid_in_reset > 0);
    axil_open[write] += (ready_at_fall && valid_in_reset > 0);

    // Read the register from the first edge after the reset
    // A write whose handshakes completed before the fall is carried out, and any other is lost.
    expected = (write && accepted) ? TRIAL_WORD : WORD;
    check_after(expected, after);
    seen = {seen, after};

    trials++;
    if (seen != "") begin
      where = $sformatf("%s, axil_rst_n fall %0.2f ns after the valids, valids dropped %0.0f ns after it:",
                        write ? "write" : "read", position * AXIL_STEP_NS - GUARD_NS, drop_ns[drop]);
      failed_trials++;
      failures.push_back({where, seen});
      $display("crossing: FAIL %s%s", where, seen);

      // Start again from both resets
      power_on();
      check_after(32'd0, after);
    end
  endtask

  // Measure an offered access from its valids to its handshakes
  task automatic measure_offer(input bit write, output realtime lag);
    realtime offered_at;
    realtime handshake_at;
    logic [31:0] value;
    bit ok;
    axil_tick();
    offered_at = $realtime;
    fork
      access(write, ADDR_TEMPLATE0, WORD, value, ok);
    join_none
    wait_handshake(write, handshake_at);
    wait fork;
    lag = handshake_at - offered_at;
    $display("crossing: an offered %s completes its handshakes %0.2f ns after its valids rise",
             write ? "write" : "read", lag);
  endtask

  // Measure an access from its handshake to its response
  task automatic measure(input bit write, output int cycles);
    logic [31:0] value;
    bit ok;
    access(write, ADDR_TEMPLATE0, WORD, value, ok);
    if (!ok) begin
      $display("crossing: FAIL the %s before any trial got no response", write ? "write" : "read");
      $error("crossing: the register does not work after power-on");
      $display("0 passed, 1 failed");
      $finish;
    end
    cycles = 2 * (first_response_edge - handshake_edge);
    $display("crossing: a %s takes %0d clk cycles from its handshake to its response", write ? "write" : "read",
             cycles);
  endtask

  // Sweep a core reset and then an AXI4-Lite reset across an access
  // The core reset sweep runs from the handshake past the edge that takes the response,
  // and the AXI4-Lite reset sweep from the valids to one axil_clk period after the handshakes.
  initial begin : run
    string after;
    int sweep_failed;
    int patterns;
    int cycles [2];
    int positions [2];
    realtime lags [2];
    int axil_positions [2];
    int planned;
    bit ok;

    sweep_failed = 0;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      straddled[pattern] = 0;
    end
    for (int write = 0; write < 2; write++) begin
      axil_trials[write] = 0;
      axil_accepted[write] = 0;
      axil_ready_cut[write] = 0;
      axil_valid_late[write] = 0;
      axil_open[write] = 0;
    end
    power_on();
    measure(1'b0, cycles[0]);
    measure(1'b1, cycles[1]);
    measure_offer(1'b0, lags[0]);
    measure_offer(1'b1, lags[1]);

    // Take the ID word that each read trial reads last before its own read
    access(1'b0, ADDR_ID, '0, id_word, ok);
    $display("crossing: ID reads 0x%08h", id_word);
    if (!ok || id_word === 32'd0 || id_word === WORD) begin
      $display("crossing: FAIL ID must read a word other than 0 and 0x%08h", WORD);
      $error("crossing: no word to tell a stale answer by");
      $display("0 passed, 1 failed");
      $finish;
    end

    // Start the sweeps from both resets
    power_on();
    check_after(32'd0, after);
    if (after != "") begin
      $display("crossing: FAIL before any trial:%s", after);
      $error("crossing: the register does not work after power-on");
      $display("0 passed, 1 failed");
      $finish;
    end
    for (int write = 0; write < 2; write++) begin
      positions[write] = STEPS * (cycles[write] + EXTRA_CYCLES);
    end
    planned = positions[0] * PATTERNS + positions[1] * WRITE_PATTERNS;
    $display("crossing: %0d core reset trials planned, falls %0.3f ns apart from %0.2f ns after the handshake, skew %0.2f ns",
             planned, period_ns / STEPS, period_ns / STEPS - GUARD_NS, SKEW_NS);

    // Plan the AXI4-Lite reset sweep
    for (int write = 0; write < 2; write++) begin
      axil_positions[write] = int'($floor((lags[write] + 2.0 * period_ns) / AXIL_STEP_NS));
      planned += axil_positions[write] * DROPS;
    end
    $display("crossing: %0d AXI4-Lite reset trials planned, falls %0.2f ns apart from %0.2f ns after the valids",
             (axil_positions[0] + axil_positions[1]) * DROPS, AXIL_STEP_NS, AXIL_STEP_NS - GUARD_NS);
    $display("crossing: %0d trials planned", planned);

    // Sweep the core reset
    for (int write = 0; write < 2; write++) begin
      patterns = write ? WRITE_PATTERNS : PATTERNS;
      for (int position = 1; position <= positions[write]; position++) begin
        for (int pattern = 0; pattern < patterns; pattern++) begin
          trial(write, position, pattern);
        end
        if (position % STEPS == 0) begin
          $display("crossing: %s trials to %0d clk cycles after the handshake done, %0d failed so far",
                   write ? "write" : "read", position / STEPS, failed_trials);
        end
      end
    end

    // Sweep the AXI4-Lite reset
    for (int write = 0; write < 2; write++) begin
      for (int drop = 0; drop < DROPS; drop++) begin
        for (int position = 1; position <= axil_positions[write]; position++) begin
          axil_trial(write, position, drop);
        end
        $display("crossing: AXI4-Lite reset %s trials with the valids dropped %0.0f ns after the fall done, %0d failed so far",
                 write ? "write" : "read", drop_ns[drop], failed_trials);
      end
    end

    // Check that the sweep reached what it is meant to show
    $display("crossing: read trials returned the word %0d times and 0 %0d times", word_returned, zero_returned);
    if (word_returned == 0 || zero_returned == 0) begin
      $display("crossing: FAIL the read trials did not return both the word and 0");
      sweep_failed++;
    end
    for (int pattern = 1; pattern < PATTERNS; pattern++) begin
      $display("crossing: pattern %s held a set bit across a clock edge in %0d trials",
               pattern_name[pattern], straddled[pattern]);
      if (straddled[pattern] == 0) begin
        $display("crossing: FAIL pattern %s never held a set bit across a clock edge", pattern_name[pattern]);
        sweep_failed++;
      end
    end
    $display("crossing: read trials that held the whole read word across the first clk edge after the handshake: %0d",
             stale_held);
    if (stale_held == 0) begin
      $display("crossing: FAIL no read trial held the whole read word across the first clk edge after the handshake");
      sweep_failed++;
    end
    for (int write = 0; write < 2; write++) begin
      $display("crossing: AXI4-Lite reset %s trials: %0d of %0d accepted before the fall, %0d falls with a ready high, %0d with a valid at an edge after the fall, %0d with both",
               write ? "write" : "read", axil_accepted[write], axil_trials[write], axil_ready_cut[write],
               axil_valid_late[write], axil_open[write]);
      if (axil_accepted[write] == 0) begin
        $display("crossing: FAIL no AXI4-Lite reset %s trial had its handshakes before the fall", write ? "write" : "read");
        sweep_failed++;
      end
      if (axil_open[write] == 0) begin
        $display("crossing: FAIL no AXI4-Lite reset %s trial had a valid high at an edge after a fall that met a ready",
                 write ? "write" : "read");
        sweep_failed++;
      end
    end
    if (trials != planned) begin
      $display("crossing: FAIL %0d trials ran, %0d planned", trials, planned);
      sweep_failed++;
    end

    // Report
    $display("crossing: %0d trials, %0d failed", trials, failed_trials);
    foreach (failures[index]) begin
      if (index < 20) begin
        $display("crossing: failed %s", failures[index]);
      end
    end
    if (failed_trials > 0 || sweep_failed > 0) begin
      $error("crossing: %0d of %0d trials failed", failed_trials, trials);
      $display("crossing: FAIL");
    end else begin
      $display("crossing: PASS");
    end
    $display("%0d passed, %0d failed", trials - failed_trials, failed_trials + sweep_failed);
    $finish;
  end

endmodule
