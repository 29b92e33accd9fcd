// Delay-and-sum engine

module das_engine #(
  parameter int APERTURE = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [191:0]     cfg_lane,

  // self-test
  input  logic             bist_flush,
  input  logic             bist_busy,

  // window writer
  input  logic             write_request,
  input  logic [2:0]       write_bank,
  input  logic [8:0]       write_address,
  output logic             write_grant,
  input  logic             scan_done,
  input  logic             line_end,
  output logic             column_done,
  output logic             line_drained,
  output logic [4:0]       tuser_index,
  input  logic [15:0]      tuser_value,

  // bank ports
  output logic [7:0]       bank_en0,
  output logic [7:0]       bank_we0,
  output logic [7:0][8:0]  bank_addr0,
  output logic [7:0]       bank_en1,
  output logic [7:0][8:0]  bank_addr1,
  input  logic [7:0][31:0] bank_rdata0,
  input  logic [7:0][31:0] bank_rdata1,

  // image output
  input  logic             output_room,
  output logic             pixel_issue,
  output logic             pixel_valid,
  output logic [23:0]      pixel_data,
  output logic [15:0]      column_tuser,
  output logic             engine_busy
);

  if (APERTURE < 12 || APERTURE > 16) begin : gen_aperture_check
    $error("das_engine: APERTURE must lie between 12 and 16");
  end

  localparam logic [5:0] APERTURE_SCANS = 6'(APERTURE);
  localparam logic [4:0] CENTRE = 5'(APERTURE / 2);

  // Sequence the columns
  logic       in_column;
  logic [7:0] depth;
  logic [4:0] next_s0;
  logic [4:0] column_s0;
  logic [5:0] lead;
  logic       closing;
  logic [7:0] quota;

  logic halt;
  logic can_start;
  logic column_ready;
  logic issue;
  logic first;
  logic last;
  logic drain;
  logic [8:0] depth_term;

  assign halt = bist_flush || bist_busy;
  assign can_start = lead >= APERTURE_SCANS;
  assign column_ready = in_column || can_start;

  // Arbitrate the write against the reads
  // A pending write wins all bank ports for one cycle. While a column is
  // ready or issuing, quota[7] rises after 128 granted writes and holds the
  // writer until that column has issued its last pixel.
  assign write_grant = write_request && !(column_ready && quota[7]) && !halt;
  assign issue = column_ready && !write_grant && output_room && !halt;
  assign first = issue && !in_column;
  assign last = issue && depth == 8'd255;
  assign drain = closing && !column_ready;

  assign depth_term = {depth + 8'd1, 1'b1};
  assign pixel_issue = issue;
  assign engine_busy = column_ready;
  assign tuser_index = next_s0 + CENTRE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_column <= 1'b0;
      depth <= 8'd0;
      next_s0 <= 5'd0;
      column_s0 <= 5'd0;
      lead <= 6'd0;
      closing <= 1'b0;
      quota <= 8'd0;
      column_done <= 1'b0;
      line_drained <= 1'b0;
    end else if (bist_flush) begin
      in_column <= 1'b0;
      depth <= 8'd0;
      next_s0 <= 5'd0;
      column_s0 <= 5'd0;
      lead <= 6'd0;
      closing <= 1'b0;
      quota <= 8'd0;
      column_done <= 1'b0;
      line_drained <= 1'b0;
    end else begin
      column_done <= last;
      line_drained <= drain;

      if (issue) begin
        depth <= depth + 8'd1;
      end

      if (first) begin
        in_column <= 1'b1;
        column_s0 <= next_s0;
        next_s0 <= next_s0 + 5'd1;
      end else if (last) begin
        in_column <= 1'b0;
      end

      // Count the writes against this column
      if (last) begin
        quota <= 8'd0;
      end else if (write_grant && column_ready) begin
        quota <= quota + 8'd1;
      end

      // Restart the numbering once the line has drained
      if (drain) begin
        lead <= 6'd0;
        next_s0 <= 5'd0;
        closing <= 1'b0;
      end else begin
        lead <= lead + {5'd0, scan_done} - {5'd0, first};
        if (line_end) begin
          closing <= 1'b1;
        end
      end
    end
  end

  // Unpack the lane table
  logic [15:0][7:0] lane_offset;
  logic [15:0][3:0] lane_weight;

  for (genvar lane = 0; lane < 16; lane++) begin : gen_lane
    assign lane_offset[lane] = cfg_lane[12 * lane +: 8];
    if (lane < APERTURE) begin : gen_used
      assign lane_weight[lane] = cfg_lane[12 * lane + 8 +: 4];
    end else begin : gen_unused
      assign lane_weight[lane] = 4'd0;
    end
  end

  // Rotate the lanes onto the banks
  // Bank b holds lane j = (b - s0) mod 8 on port 0 and lane j + 8 on port 1,
  // so the first pixel of a column takes the table rotated by s0. The
  // weights are kept for the rest of the column.
  // Find the slot of the port-0 scan on a bank
  function automatic logic [1:0] bank_slot(input logic [2:0] bank, input logic [4:0] s0);
    return s0[4:3] + {1'b0, bank < s0[2:0]};
  endfunction

  logic [7:0][7:0] first_offset0;
  logic [7:0][7:0] first_offset1;
  logic [7:0][3:0] first_weight0;
  logic [7:0][3:0] first_weight1;
  logic [7:0][1:0] first_slot0;
  logic [7:0][1:0] first_slot1;
  logic [7:0][1:0] column_slot0;
  logic [7:0][1:0] column_slot1;
  logic [7:0][3:0] column_weight0;
  logic [7:0][3:0] column_weight1;

  for (genvar bank = 0; bank < 8; bank++) begin : gen_rotate
    logic [2:0] lane;

    assign lane = 3'(bank) - next_s0[2:0];
    assign first_offset0[bank] = lane_offset[{1'b0, lane}];
    assign first_offset1[bank] = lane_offset[{1'b1, lane}];
    assign first_weight0[bank] = lane_weight[{1'b0, lane}];
    assign first_weight1[bank] = lane_weight[{1'b1, lane}];

    assign first_slot0[bank] = bank_slot(3'(bank), next_s0);
    assign first_slot1[bank] = first_slot0[bank] + 2'd1;
    assign column_slot0[bank] = bank_slot(3'(bank), column_s0);
    assign column_slot1[bank] = column_slot0[bank] + 2'd1;
  end

  logic column_clk;

  clock_gate u_column_gate (
    .clk        (clk),
    .enable     (first),
    .test_enable(scan_en),
    .gclk       (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_weight0 <= first_weight0;
    column_weight1 <= first_weight1;
    column_tuser <= tuser_value;
  end

  // Track each pixel down the pipeline
  // valid[n] marks a pixel n cycles after its addresses reached the macro
  // pins, with the face register at 2 and the pixel register at 7.
  logic [7:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 8'd0;
    end else if (bist_flush) begin
      valid <= 8'd0;
    end else begin
      valid <= {valid[6:0], issue};
    end
  end

  assign pixel_valid = valid[7];

  // Register the write enables at the port-0 pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_we0 <= 8'd0;
    end else begin
      bank_we0 <= write_grant ? 8'd1 << write_bank : 8'd0;
    end
  end

  // Place a read unit on every bank port
  logic [7:0][19:0] product0;
  logic [7:0][19:0] product1;

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    das_read_unit #(
      .WRITE_PORT(1'b1)
    ) u_port0 (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .issue        (issue),
      .first        (first),
      .depth_term   (depth_term),
      .first_offset (first_offset0[bank]),
      .first_weight (first_weight0[bank]),
      .first_slot   (first_slot0[bank]),
      .lane_weight  (column_weight0[bank]),
      .lane_slot    (column_slot0[bank]),
      .write_here   (write_grant && write_bank == 3'(bank)),
      .write_address(write_address),
      .mem_en       (bank_en0[bank]),
      .mem_addr     (bank_addr0[bank]),
      .mem_rdata    (bank_rdata0[bank]),
      .product_load (valid[2]),
      .product      (product0[bank])
    );

    das_read_unit #(
      .WRITE_PORT(1'b0)
    ) u_port1 (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .issue        (issue),
      .first        (first),
      .depth_term   (depth_term),
      .first_offset (first_offset1[bank]),
      .first_weight (first_weight1[bank]),
      .first_slot   (first_slot1[bank]),
      .lane_weight  (column_weight1[bank]),
      .lane_slot    (column_slot1[bank]),
      .write_here   (1'b0),
      .write_address(9'd0),
      .mem_en       (bank_en1[bank]),
      .mem_addr     (bank_addr1[bank]),
      .mem_rdata    (bank_rdata1[bank]),
      .product_load (valid[2]),
      .product      (product1[bank])
    );
  end

  // Sum the products
  das_adder_tree u_tree (
    .clk       (clk),
    .scan_en   (scan_en),
    .stage_load(valid[6:3]),
    .product0  (product0),
    .product1  (product1),
    .pixel     (pixel_data)
  );

endmodule
