// Register map

package saft_pkg;

  localparam logic [31:0] ID_VALUE = 32'h5AF7_0104;

  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CTRL            = 12'h004;
  localparam logic [11:0] ADDR_COMMAND         = 12'h008;
  localparam logic [11:0] ADDR_STATUS          = 12'h00C;
  localparam logic [11:0] ADDR_ERROR           = 12'h010;
  localparam logic [11:0] ADDR_GATE            = 12'h014;
  localparam logic [11:0] ADDR_HALF_SEPARATION = 12'h018;
  localparam logic [11:0] ADDR_DEPTH_STEP      = 12'h01C;
  localparam logic [11:0] ADDR_LINE_LENGTH     = 12'h020;
  localparam logic [11:0] ADDR_MBIST_STATUS    = 12'h024;
  localparam logic [11:0] ADDR_TIME_ORIGIN     = 12'h028;
  localparam logic [11:0] ADDR_SCAN_COUNT      = 12'h02C;
  localparam logic [11:0] ADDR_COLUMN_COUNT    = 12'h030;
  localparam logic [11:0] ADDR_TEMPLATE0       = 12'h040;
  localparam logic [11:0] ADDR_LANE0           = 12'h080;

  localparam int TEMPLATE_WORDS = 4;
  localparam int LANE_WORDS     = 16;

endpackage
