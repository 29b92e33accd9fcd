// Macro port clock gate monitor

module gate_monitor (
    input logic clk0,
    input logic csb0,
    input logic web0,
    input logic clk1,
    input logic csb1
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 2;
  localparam int REPORTED_MISSES = 10;

  // The wrapper instance that holds this macro, as the RTL names it
  localparam int MACROS = 10;
  localparam string WRAPPERS[MACROS] = '{
      "u_capture.u_ram0", "u_capture.u_ram1",
      "u_window.u_bank0", "u_window.u_bank1", "u_window.u_bank2", "u_window.u_bank3",
      "u_window.u_bank4", "u_window.u_bank5", "u_window.u_bank6", "u_window.u_bank7"
  };

  string name = "unknown";
  longint edges = 0;
  longint accesses[PORTS] = '{default: 0};
  longint writes[PORTS] = '{default: 0};
  longint clocked[PORTS] = '{default: 0};
  longint missed[PORTS] = '{default: 0};
  longint stray[PORTS] = '{default: 0};
  longint unknown[PORTS] = '{default: 0};
  realtime edge_time = 0.0;
  realtime rise_time[PORTS] = '{default: -1.0};
  logic [PORTS-1:0] select_low = '0;
  logic [PORTS-1:0] select_unknown = '0;
  logic write_low = 1'b0;

  function automatic bit contains(string text, string key);
    for (int i = 0; i + key.len() <= text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Find the wrapper in the instance path, which a flat netlist keeps as one escaped name
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i < MACROS; i++) begin
      if (contains(path, {WRAPPERS[i], ".u_macro"})) begin
        name = WRAPPERS[i];
      end
    end
  end

  // Take the selects as they stood just before each core clock edge
  clocking core @(posedge saft_tb.clk);
    input csb0;
    input csb1;
    input web0;
  endclocking

  always @(core) begin
    edges++;
    edge_time = $realtime;
    select_low = {core.csb1 === 1'b0, core.csb0 === 1'b0};
    select_unknown = {$isunknown(core.csb1), $isunknown(core.csb0)};
    write_low = core.web0 === 1'b0;
  end

  // Stamp each rise of a port clock
  // A rise while the core clock is low cannot come from a latch gate and is counted apart.
  always @(posedge clk0) begin
    stamp(0, clk0);
  end

  always @(posedge clk1) begin
    stamp(1, clk1);
  end

  task automatic stamp(int port, logic level);
    if (level === 1'b1) begin
      rise_time[port] = $realtime;
      if (saft_tb.clk !== 1'b1) begin
        stray[port]++;
      end
    end
  endtask

  // Judge each cycle at the falling core edge
  always @(negedge saft_tb.clk) begin
    if (edges > 0) begin
      for (int port = 0; port < PORTS; port++) begin
        judge(port);
      end
    end
  end

  task automatic judge(int port);
    bit rose;
    rose = rise_time[port] >= edge_time && rise_time[port] < $realtime;
    if (rose) begin
      clocked[port]++;
    end
    if (select_unknown[port] && !rose) begin
      unknown[port]++;
    end
    if (select_low[port]) begin
      accesses[port]++;
      if (port == 0 && write_low) begin
        writes[port]++;
      end
      if (!rose) begin
        missed[port]++;
        if (missed[port] <= REPORTED_MISSES) begin
          $error("gate_check: %s port %0d selected at %0.3f ns without a clock edge", name, port, edge_time);
        end
      end
    end
  endtask

  // Report every port, also when the run stops early
  final begin
    for (int port = 0; port < PORTS; port++) begin
      $display("gate_check: %s port %0d edges %0d accesses %0d writes %0d clocked %0d missed %0d stray %0d unknown %0d",
               name, port, edges, accesses[port], writes[port], clocked[port], missed[port], stray[port],
               unknown[port]);
    end
  end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 gate_monitor u_gate_monitor (
    .clk0(clk0),
    .csb0(csb0),
    .web0(web0),
    .clk1(clk1),
    .csb1(csb1)
);
