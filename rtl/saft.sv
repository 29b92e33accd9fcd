// Linville-SAFT top level

module saft #(
  parameter int APERTURE = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] s_axis_tdata,
  input  logic [15:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic [15:0] m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        axil_clk,
  input  logic        axil_rst_n,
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

  output logic        mbist_done,
  output logic        mbist_fail,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic axil_sync_rst_n;
  logic axil_resp_rst_n;

  reset_sync #(
    .SYNC_ASSERT (0)
  ) u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync #(
    .SYNC_ASSERT (1)
  ) u_rst_axil (
    .clk       (axil_clk),
    .rst_in_n  (axil_rst_n),
    .test_mode (test_mode),
    .rst_out_n (axil_sync_rst_n)
  );

  // Hold the slave's responses from the fall of the pin to an axil_clk edge
  reset_sync #(
    .SYNC_ASSERT (0)
  ) u_rst_axil_resp (
    .clk       (axil_clk),
    .rst_in_n  (axil_rst_n),
    .test_mode (test_mode),
    .rst_out_n (axil_resp_rst_n)
  );

  // Scan chains are stitched in layout
  assign scan_out = scan_in & {8{test_mode}};

  // Configuration and status
  logic         cfg_enable;
  logic [9:0]   cfg_gate_start;
  logic [7:0]   cfg_gate_length;
  logic [127:0] cfg_template;
  logic [15:0]  cfg_half_sep;
  logic [9:0]   cfg_depth_step;
  logic [15:0]  cfg_line_length;
  logic [191:0] cfg_lane;
  logic         err_overlong;
  logic         err_held;
  logic         err_peak;
  logic         err_gate;
  logic         t0_update;
  logic [15:0]  t0_value;
  logic         stat_scan_pulse;
  logic         stat_column_pulse;
  logic         front_active;
  logic         back_active;
  logic         mbist_start;
  logic         mbist_busy;
  logic [9:0]   mbist_fail_bits;

  // Self-test bus
  logic         bist_flush;
  logic         bist_busy;
  logic         bist_sel;
  logic         bist_en;
  logic         bist_we;
  logic [8:0]   bist_addr;
  logic         bist_wbit;
  logic         bist_check;
  logic         bist_ebit;
  logic         bist_clear;
  logic [9:0]   bist_fail;

  // Register crossing
  logic         req_toggle;
  logic         req_write;
  logic [9:0]   req_addr;
  logic [31:0]  req_wdata;
  logic [3:0]   req_wstrb;
  logic         req_waiting;
  logic         ack_done;
  logic         ack_steady;
  logic [31:0]  ack_rdata;

  // Ingest to capture and tracker
  logic         beat_valid;
  logic         beat_ready;
  logic [11:0]  beat_sample;
  logic [9:0]   beat_index;
  logic         beat_first;
  logic         beat_last;
  logic         beat_store;
  logic [15:0]  beat_tuser;
  logic [127:0] beat_template;
  logic [9:0]   beat_gate_start;
  logic [7:0]   beat_gate_length;
  logic         ingest_active;

  // Capture to linearizer
  logic         buffer_valid;
  logic [10:0]  buffer_length;
  logic [15:0]  buffer_t0;
  logic [15:0]  buffer_tuser;
  logic         buffer_release;
  logic         read_en;
  logic [8:0]   read_addr0;
  logic [8:0]   read_addr1;
  logic [31:0]  read_data0;
  logic [31:0]  read_data1;
  logic         linearizer_active;

  // Linearizer to window
  logic         lin_valid;
  logic         lin_ready;
  logic [31:0]  lin_word;
  logic [6:0]   lin_index;
  logic         lin_last;
  logic [15:0]  lin_tuser;

  // Window to engine
  logic            write_request;
  logic [2:0]      write_bank;
  logic [8:0]      write_address;
  logic            write_grant;
  logic            scan_done;
  logic            line_end;
  logic            column_done;
  logic            line_drained;
  logic [4:0]      tuser_index;
  logic [15:0]     tuser_value;
  logic            window_busy;
  logic [7:0]      bank_en0;
  logic [7:0]      bank_we0;
  logic [7:0][8:0] bank_addr0;
  logic [7:0]      bank_en1;
  logic [7:0][8:0] bank_addr1;
  logic [7:0][31:0] bank_rdata0;
  logic [7:0][31:0] bank_rdata1;

  // Engine to output
  logic         output_room;
  logic         pixel_issue;
  logic         pixel_valid;
  logic [23:0]  pixel_data;
  logic [15:0]  column_tuser;
  logic         engine_busy;

  // Front end
  axis_ingest u_ingest (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .cfg_enable      (cfg_enable),
    .cfg_template    (cfg_template),
    .cfg_gate_start  (cfg_gate_start),
    .cfg_gate_length (cfg_gate_length),
    .err_overlong    (err_overlong),
    .err_held        (err_held),
    .stat_scan_pulse (stat_scan_pulse),
    .ingest_active   (ingest_active),
    .bist_busy       (bist_busy),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_sample     (beat_sample),
    .beat_index      (beat_index),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_store      (beat_store),
    .beat_tuser      (beat_tuser),
    .beat_template   (beat_template),
    .beat_gate_start (beat_gate_start),
    .beat_gate_length(beat_gate_length)
  );

  capture_buffer u_capture (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_sample       (beat_sample),
    .beat_index        (beat_index),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_store        (beat_store),
    .beat_tuser        (beat_tuser),
    .ingest_active     (ingest_active),
    .t0_update         (t0_update),
    .t0_value          (t0_value),
    .buffer_valid      (buffer_valid),
    .buffer_length     (buffer_length),
    .buffer_t0         (buffer_t0),
    .buffer_tuser      (buffer_tuser),
    .buffer_release    (buffer_release),
    .read_en           (read_en),
    .read_addr0        (read_addr0),
    .read_addr1        (read_addr1),
    .read_data0        (read_data0),
    .read_data1        (read_data1),
    .linearizer_active (linearizer_active),
    .front_active      (front_active),
    .bist_flush        (bist_flush),
    .bist_busy         (bist_busy),
    .bist_sel          (bist_sel),
    .bist_en           (bist_en),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wbit         (bist_wbit),
    .bist_check        (bist_check),
    .bist_ebit         (bist_ebit),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[1:0])
  );

  lateral_tracker u_tracker (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_sample     (beat_sample),
    .beat_index      (beat_index),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_store      (beat_store),
    .beat_template   (beat_template),
    .beat_gate_start (beat_gate_start),
    .beat_gate_length(beat_gate_length),
    .bist_flush      (bist_flush),
    .t0_update       (t0_update),
    .t0_value        (t0_value),
    .err_peak        (err_peak),
    .err_gate        (err_gate)
  );

  depth_linearizer u_linearizer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_half_sep      (cfg_half_sep),
    .cfg_depth_step    (cfg_depth_step),
    .buffer_valid      (buffer_valid),
    .buffer_length     (buffer_length),
    .buffer_t0         (buffer_t0),
    .buffer_tuser      (buffer_tuser),
    .buffer_release    (buffer_release),
    .read_en           (read_en),
    .read_addr0        (read_addr0),
    .read_addr1        (read_addr1),
    .read_data0        (read_data0),
    .read_data1        (read_data1),
    .linearizer_active (linearizer_active),
    .lin_valid         (lin_valid),
    .lin_ready         (lin_ready),
    .lin_word          (lin_word),
    .lin_index         (lin_index),
    .lin_last          (lin_last),
    .lin_tuser         (lin_tuser),
    .bist_flush        (bist_flush)
  );

  // Back end
  window_writer u_window (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lin_valid       (lin_valid),
    .lin_ready       (lin_ready),
    .lin_word        (lin_word),
    .lin_index       (lin_index),
    .lin_last        (lin_last),
    .lin_tuser       (lin_tuser),
    .cfg_line_length (cfg_line_length),
    .write_request   (write_request),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_grant     (write_grant),
    .scan_done       (scan_done),
    .line_end        (line_end),
    .column_done     (column_done),
    .line_drained    (line_drained),
    .tuser_index     (tuser_index),
    .tuser_value     (tuser_value),
    .window_busy     (window_busy),
    .bank_en0        (bank_en0),
    .bank_we0        (bank_we0),
    .bank_addr0      (bank_addr0),
    .bank_en1        (bank_en1),
    .bank_addr1      (bank_addr1),
    .bank_rdata0     (bank_rdata0),
    .bank_rdata1     (bank_rdata1),
    .bist_flush      (bist_flush),
    .bist_busy       (bist_busy),
    .bist_sel        (bist_sel),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wbit       (bist_wbit),
    .bist_check      (bist_check),
    .bist_ebit       (bist_ebit),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[9:2])
  );

  das_engine #(
    .APERTURE (APERTURE)
  ) u_engine (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_lane      (cfg_lane),
    .bist_flush    (bist_flush),
    .bist_busy     (bist_busy),
    .write_request (write_request),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_grant   (write_grant),
    .scan_done     (scan_done),
    .line_end      (line_end),
    .column_done   (column_done),
    .line_drained  (line_drained),
    .tuser_index   (tuser_index),
    .tuser_value   (tuser_value),
    .bank_en0      (bank_en0),
    .bank_we0      (bank_we0),
    .bank_addr0    (bank_addr0),
    .bank_en1      (bank_en1),
    .bank_addr1    (bank_addr1),
    .bank_rdata0   (bank_rdata0),
    .bank_rdata1   (bank_rdata1),
    .output_room   (output_room),
    .pixel_issue   (pixel_issue),
    .pixel_valid   (pixel_valid),
    .pixel_data    (pixel_data),
    .column_tuser  (column_tuser),
    .engine_busy   (engine_busy)
  );

  image_output u_output (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .pixel_issue       (pixel_issue),
    .pixel_valid       (pixel_valid),
    .pixel_data        (pixel_data),
    .column_tuser      (column_tuser),
    .output_room       (output_room),
    .window_busy       (window_busy),
    .engine_busy       (engine_busy),
    .bist_flush        (bist_flush),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tready     (m_axis_tready),
    .stat_column_pulse (stat_column_pulse),
    .back_active       (back_active)
  );

  // Self-test and registers
  mbist_controller u_mbist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .mbist_start     (mbist_start),
    .bist_flush      (bist_flush),
    .bist_busy       (bist_busy),
    .bist_sel        (bist_sel),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wbit       (bist_wbit),
    .bist_check      (bist_check),
    .bist_ebit       (bist_ebit),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail),
    .mbist_busy      (mbist_busy),
    .mbist_done      (mbist_done),
    .mbist_fail_bits (mbist_fail_bits),
    .mbist_fail      (mbist_fail)
  );

  axil_slave u_axil (
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_sync_rst_n),
    .resp_rst_n     (axil_resp_rst_n),
    .core_rst_n     (core_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .req_waiting    (req_waiting),
    .ack_done       (ack_done),
    .ack_steady     (ack_steady),
    .ack_rdata      (ack_rdata)
  );

  csr u_csr (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .req_toggle        (req_toggle),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_wstrb         (req_wstrb),
    .req_waiting       (req_waiting),
    .ack_done          (ack_done),
    .ack_steady        (ack_steady),
    .ack_rdata         (ack_rdata),
    .cfg_enable        (cfg_enable),
    .cfg_gate_start    (cfg_gate_start),
    .cfg_gate_length   (cfg_gate_length),
    .cfg_template      (cfg_template),
    .cfg_half_sep      (cfg_half_sep),
    .cfg_depth_step    (cfg_depth_step),
    .cfg_line_length   (cfg_line_length),
    .cfg_lane          (cfg_lane),
    .err_overlong      (err_overlong),
    .err_held          (err_held),
    .err_peak          (err_peak),
    .err_gate          (err_gate),
    .t0_update         (t0_update),
    .t0_value          (t0_value),
    .stat_scan_pulse   (stat_scan_pulse),
    .stat_column_pulse (stat_column_pulse),
    .front_active      (front_active),
    .back_active       (back_active),
    .mbist_start       (mbist_start),
    .mbist_busy        (mbist_busy),
    .mbist_done        (mbist_done),
    .mbist_fail_bits   (mbist_fail_bits)
  );

endmodule
