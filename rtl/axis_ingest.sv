// Sample stream ingest

module axis_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // sample stream
  input  logic [15:0] s_axis_tdata,
  input  logic [15:0] s_axis_tuser,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // configuration and status
  input  logic        cfg_enable,
  input  logic [127:0] cfg_template,
  input  logic [9:0]  cfg_gate_start,
  input  logic [7:0]  cfg_gate_length,
  output logic        err_overlong,
  output logic        err_held,
  output logic        stat_scan_pulse,
  output logic        ingest_active,

  // self-test
  input  logic        bist_busy,

  // beats to the capture buffer and the tracker
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [11:0] beat_sample,
  output logic [9:0]  beat_index,
  output logic        beat_first,
  output logic        beat_last,
  output logic        beat_store,
  output logic [15:0] beat_tuser,
  output logic [127:0] beat_template,
  output logic [9:0]  beat_gate_start,
  output logic [7:0]  beat_gate_length
);

  localparam int BEAT_BITS = 41;

  logic                 pin_valid;
  logic [11:0]          pin_sample;
  logic [15:0]          pin_tuser;
  logic                 pin_last;

  logic [10:0]          sample_count;
  logic                 scan_open;
  logic                 discard;
  logic                 overlong_seen;

  logic                 pin_take;
  logic                 pin_full;
  logic                 pin_pass;
  logic                 scan_open_next;
  logic [BEAT_BITS-1:0] pin_beat;

  logic [BEAT_BITS-1:0] skid_head;
  logic [BEAT_BITS-1:0] skid_tail;
  logic [1:0]           skid_count;
  logic [1:0]           skid_count_next;
  logic [BEAT_BITS-1:0] out_beat;
  logic                 pop;
  logic                 pop_skid;
  logic                 push;
  logic                 head_from_pin;
  logic                 head_load;
  logic                 tail_load;
  logic                 head_clk;
  logic                 tail_clk;

  logic                 config_load;
  logic                 config_clk;
  logic [127:0]         held_template;
  logic [9:0]           held_gate_start;
  logic [7:0]           held_gate_length;

  logic                 enable_q;

  logic [3:0]           unused_tdata;

  assign unused_tdata = s_axis_tdata[15:12];

  // Register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= s_axis_tvalid && s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    pin_sample <= s_axis_tdata[11:0];
    pin_tuser <= s_axis_tuser;
    pin_last <= s_axis_tlast;
  end

  // Classify the registered beat
  // Beats are dropped while a self-test runs and, after it, up to the TLAST of
  // the A-scan that it cut. Past 1,024 samples only the TLAST beat goes on, as
  // an end marker without a sample.
  assign pin_take = pin_valid && !bist_busy && !discard;
  assign pin_full = sample_count[10];
  assign pin_pass = pin_take && (!pin_full || pin_last);
  assign scan_open_next = pin_valid ? !pin_last : scan_open;

  assign pin_beat = {
    pin_sample,
    pin_full ? 10'd1023 : sample_count[9:0],
    sample_count == 11'd0,
    pin_last,
    !pin_full,
    pin_tuser
  };

  // Count samples and track the scan
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 11'd0;
      scan_open <= 1'b0;
      discard <= 1'b0;
      overlong_seen <= 1'b0;
      err_overlong <= 1'b0;
      stat_scan_pulse <= 1'b0;
    end else begin
      scan_open <= scan_open_next;
      stat_scan_pulse <= pin_valid && pin_last;
      err_overlong <= pin_take && pin_full && !overlong_seen;

      if (bist_busy) begin
        discard <= scan_open_next;
      end else if (pin_valid && pin_last) begin
        discard <= 1'b0;
      end

      if (bist_busy) begin
        sample_count <= 11'd0;
        overlong_seen <= 1'b0;
      end else if (pin_take) begin
        if (pin_last) begin
          sample_count <= 11'd0;
          overlong_seen <= 1'b0;
        end else if (pin_full) begin
          overlong_seen <= 1'b1;
        end else begin
          sample_count <= sample_count + 11'd1;
        end
      end
    end
  end

  // Hand beats on, the skid buffer first
  assign out_beat = (skid_count != 2'd0) ? skid_head : pin_beat;
  assign beat_valid = !bist_busy && (skid_count != 2'd0 || pin_pass);
  assign pop = beat_valid && beat_ready;
  assign pop_skid = pop && skid_count != 2'd0;
  assign push = pin_pass && (skid_count != 2'd0 || !beat_ready);

  assign beat_sample = out_beat[40:29];
  assign beat_index = out_beat[28:19];
  assign beat_first = out_beat[18];
  assign beat_last = out_beat[17];
  assign beat_store = out_beat[16];
  assign beat_tuser = out_beat[15:0];

  // Hold beats in the skid buffer
  // The consumer stops only when the capture buffers are full, which also
  // drops the ready, so at most the two beats in flight land here.
  always_comb begin
    skid_count_next = skid_count;
    if (bist_busy) begin
      skid_count_next = 2'd0;
    end else if (push && !pop_skid) begin
      skid_count_next = skid_count + 2'd1;
    end else if (pop_skid && !push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  assign head_from_pin = push && (skid_count == 2'd0 || (skid_count == 2'd1 && pop_skid));
  assign head_load = head_from_pin || pop_skid;
  assign tail_load = push && skid_count == 2'd1 && !pop_skid;

  clock_gate u_gate_head (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gclk       (head_clk)
  );

  clock_gate u_gate_tail (
    .clk        (clk),
    .enable     (tail_load),
    .test_enable(scan_en),
    .gclk       (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    skid_head <= head_from_pin ? pin_beat : skid_tail;
  end

  always_ff @(posedge tail_clk) begin
    skid_tail <= pin_beat;
  end

  // Keep the configuration of a first beat that waits
  // A beat that passes straight on reaches the tracker with TEMPLATE and GATE as they
  // stand after its handshake edge, and one that waits in the skid buffer takes them
  // along. One copy serves both slots, because two first beats wait together only
  // behind an A-scan of one or two beats, which has no searched position.
  assign config_load = push && pin_beat[18];

  clock_gate u_gate_config (
    .clk        (clk),
    .enable     (config_load),
    .test_enable(scan_en),
    .gclk       (config_clk)
  );

  always_ff @(posedge config_clk) begin
    held_template <= cfg_template;
    held_gate_start <= cfg_gate_start;
    held_gate_length <= cfg_gate_length;
  end

  assign beat_template = (skid_count != 2'd0) ? held_template : cfg_template;
  assign beat_gate_start = (skid_count != 2'd0) ? held_gate_start : cfg_gate_start;
  assign beat_gate_length = (skid_count != 2'd0) ? held_gate_length : cfg_gate_length;

  // Drive the ready from a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= cfg_enable && !bist_busy && beat_ready;
    end
  end

  assign ingest_active = scan_open || pin_valid || skid_count != 2'd0;

  // Keep the enable of the previous edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
    end
  end

  // Report a beat held back while enabled
  // The ready rises one edge after the enable, so a beat waiting at the enabling
  // edge is not held back.
  assign err_held = cfg_enable && enable_q && s_axis_tvalid && !s_axis_tready;

endmodule
