// Image stream output

module image_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // engine
  input  logic        pixel_issue,
  input  logic        pixel_valid,
  input  logic [23:0] pixel_data,
  input  logic [15:0] column_tuser,
  output logic        output_room,
  input  logic        window_busy,
  input  logic        engine_busy,

  // self-test
  input  logic        bist_flush,

  // image stream
  output logic [31:0] m_axis_tdata,
  output logic [15:0] m_axis_tuser,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // status
  output logic        stat_column_pulse,
  output logic        back_active
);

  // Sixteen FIFO entries and two in the output buffer
  localparam logic [4:0] STORAGE = 5'd18;

  logic [4:0] reserved;
  logic [4:0] reserved_kept;
  logic [4:0] reserved_sent;
  logic [3:0] in_flight;
  logic [8:0] pad_left;
  logic [7:0] column_fill;
  logic       column_tag;
  logic [1:0][15:0] tag_tuser;

  logic [15:0][23:0] fifo_data;
  logic [15:0]       fifo_last;
  logic [15:0]       fifo_tag;
  logic [3:0]        write_pointer;
  logic [3:0]        read_pointer;
  logic [4:0]        fifo_count;

  logic        out_valid;
  logic [23:0] out_data;
  logic        out_last;
  logic [15:0] out_tuser;
  logic        skid_valid;
  logic [23:0] skid_data;
  logic        skid_last;
  logic [15:0] skid_tuser;

  logic        sent;
  logic        pad_push;
  logic        push;
  logic [23:0] push_data;
  logic        push_last;
  logic [15:0] push_tuser;
  logic        fifo_empty;
  logic        take;
  logic        bypass;
  logic        fifo_write;
  logic        fifo_read;
  logic [23:0] next_data;
  logic        next_last;
  logic [15:0] next_tuser;

  // Grant credits to the engine
  // Every pixel issued and not yet sent holds one of the 18 places, and the
  // engine waits while a cut column is padded.
  assign sent = out_valid && m_axis_tready;
  assign output_room = reserved < STORAGE && pad_left == 9'd0;

  // Form both counts ahead of m_axis_tready, which then only picks one of them, so
  // that the port reaches the counter through a multiplexer and no adder.
  assign reserved_kept = bist_flush ? reserved - {1'b0, in_flight} : reserved + {4'd0, pixel_issue} + {4'd0, pad_push};
  assign reserved_sent = reserved_kept - 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 5'd0;
      in_flight <= 4'd0;
    end else begin
      reserved <= sent ? reserved_sent : reserved_kept;
      if (bist_flush) begin
        in_flight <= 4'd0;
      end else begin
        in_flight <= in_flight + {3'd0, pixel_issue} - {3'd0, pixel_valid};
      end
    end
  end

  // Push a pixel or a padding zero
  assign fifo_empty = fifo_count == 5'd0;
  assign pad_push = pad_left != 9'd0 && fifo_count != 5'd16 && !bist_flush;
  assign push = (pixel_valid && !bist_flush) || pad_push;
  assign push_data = pad_push ? 24'd0 : pixel_data;
  assign push_last = column_fill == 8'd255;
  assign push_tuser = column_fill == 8'd0 ? column_tuser : tag_tuser[column_tag];

  // Count each column and pad a cut one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_fill <= 8'd0;
      column_tag <= 1'b0;
      pad_left <= 9'd0;
    end else begin
      if (push) begin
        column_fill <= column_fill + 8'd1;
        if (push_last) begin
          column_tag <= !column_tag;
        end
      end

      if (bist_flush) begin
        pad_left <= column_fill == 8'd0 ? 9'd0 : 9'd256 - {1'b0, column_fill};
      end else if (pad_push) begin
        pad_left <= pad_left - 9'd1;
      end
    end
  end

  // Keep the encoder position of the two newest columns
  for (genvar slot = 0; slot < 2; slot++) begin : gen_tag
    logic        tag_clk;
    logic [15:0] tuser;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && column_fill == 8'd0 && column_tag == 1'(slot)),
      .test_enable(scan_en),
      .gclk       (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tuser <= column_tuser;
    end

    assign tag_tuser[slot] = tuser;
  end

  // Bypass an empty FIFO into the output buffer
  assign take = (!fifo_empty || push) && !skid_valid;
  assign bypass = fifo_empty && push;
  assign fifo_read = take && !fifo_empty;
  assign fifo_write = push && !(take && fifo_empty);

  always_comb begin
    if (bypass) begin
      next_data = push_data;
      next_last = push_last;
      next_tuser = push_tuser;
    end else begin
      next_data = fifo_data[read_pointer];
      next_last = fifo_last[read_pointer];
      next_tuser = tag_tuser[fifo_tag[read_pointer]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fifo_count <= 5'd0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 4'd1;
      end
      fifo_count <= fifo_count + {4'd0, fifo_write} - {4'd0, fifo_read};
    end
  end

  // Write each entry behind its own gate
  for (genvar entry = 0; entry < 16; entry++) begin : gen_fifo
    logic        entry_clk;
    logic [23:0] data;
    logic        last;
    logic        tag;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (fifo_write && write_pointer == 4'(entry)),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
      last <= push_last;
      tag <= column_tag;
    end

    assign fifo_data[entry] = data;
    assign fifo_last[entry] = last;
    assign fifo_tag[entry] = tag;
  end

  // Load the output buffer
  // m_axis_tready drives the load enables here directly. Registering it
  // first would lose or repeat a beat when the sink drops it for one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
    end else if (!out_valid || m_axis_tready) begin
      if (skid_valid) begin
        out_valid <= 1'b1;
        out_last <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        out_valid <= take;
        out_last <= take && next_last;
      end
    end else if (take) begin
      skid_valid <= 1'b1;
      skid_last <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || m_axis_tready) begin
      out_data <= skid_valid ? skid_data : next_data;
      out_tuser <= skid_valid ? skid_tuser : next_tuser;
    end else if (take) begin
      skid_data <= next_data;
      skid_tuser <= next_tuser;
    end
  end

  assign m_axis_tdata = {{8{out_data[23]}}, out_data};
  assign m_axis_tuser = out_tuser;
  assign m_axis_tvalid = out_valid;
  assign m_axis_tlast = out_last;

  // Report columns and activity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_column_pulse <= 1'b0;
    end else begin
      stat_column_pulse <= sent && out_last;
    end
  end

  assign back_active = window_busy || engine_busy || reserved != 5'd0 || pad_left != 9'd0;

endmodule
