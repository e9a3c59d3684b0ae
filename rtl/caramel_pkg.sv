// Shared sizes, reset constants and register addresses of Caramel-RX.
package caramel_pkg;

  // CIC SIZING
  parameter int CIC_ORDER = 3;
  parameter int CIC_WIDTH = 14 + 3*CIC_ORDER;

  // SKEW BUFFER DEPTH
  // The base product has 512-word skew buffers and delays to 480 samples. The
  // deep-buffer derivative, whose design description defines CARAMEL_DEEP,
  // has 1024-word buffers and delays to 960 samples. Nothing else differs
  // between the two, but the INFO register's depth field.
`ifdef CARAMEL_DEEP
  localparam int SKEW_WORDS = 1024;
`else
  localparam int SKEW_WORDS = 512;
`endif
  localparam int SKEW_ADDR_W = $clog2(SKEW_WORDS);
  localparam int DELAY_W     = SKEW_ADDR_W;
  localparam logic [DELAY_W-1:0] DELAY_MAX   = DELAY_W'(SKEW_WORDS - SKEW_WORDS / 16);
  localparam logic [DELAY_W-1:0] WRITTEN_MAX = DELAY_MAX + 1'b1;
  localparam logic [3:0]         DEPTH_CODE  = 4'(SKEW_ADDR_W - 9);

  // DPLL
  localparam logic [31:0] DPLL_F0 = 32'd44739243;

  // IDENTIFICATION
  localparam logic [15:0] CHIP_ID  = 16'hCA12;
  localparam logic [3:0]  REVISION = 4'd2;
  localparam logic [3:0]  CHANNELS = 4'd8;

  // REGISTER ADDRESSES
  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_INFO        = 7'h01;
  localparam logic [6:0] REG_CTRL        = 7'h02;
  localparam logic [6:0] REG_CH_EN       = 7'h03;
  localparam logic [6:0] REG_STATUS      = 7'h04;
  localparam logic [6:0] REG_LANE_STATUS = 7'h05;
  localparam logic [6:0] REG_NCO_MULT    = 7'h06;
  localparam logic [6:0] REG_CIC_SHIFT   = 7'h07;
  localparam logic [6:0] REG_DPLL_GAIN   = 7'h08;
  localparam logic [6:0] REG_TRACK       = 7'h09;
  localparam logic [6:0] REG_RX_CFG_LO   = 7'h0A;
  localparam logic [6:0] REG_RX_CFG_HI   = 7'h0B;
  localparam logic [6:0] REG_SRAM_ADDR   = 7'h0C;
  localparam logic [6:0] REG_SRAM_WDATA  = 7'h0D;
  localparam logic [6:0] REG_SRAM_CMD    = 7'h0E;
  localparam logic [6:0] REG_SRAM_RDATA  = 7'h0F;
  localparam logic [6:0] REG_DELAY0      = 7'h10;
  localparam logic [6:0] REG_DELAY7      = 7'h17;
  localparam logic [6:0] REG_SCRATCH     = 7'h18;

  // REGISTER RESET VALUES
  localparam logic [15:0] INFO_VALUE       = {DEPTH_CODE, REVISION, CHANNELS, 4'(CIC_ORDER)};
  localparam logic [5:0]  NCO_MULT_RESET   = 6'd4;
  localparam logic [4:0]  CIC_SHIFT_RESET  = 5'(3*CIC_ORDER - 2);
  localparam logic [4:0]  KP_RESET         = 5'd1;
  localparam logic [4:0]  KI_RESET         = 5'd10;
  localparam logic [2:0]  TRACK_WIN_RESET  = 3'd2;
  localparam logic [1:0]  TRACK_HYST_RESET = 2'd2;

endpackage
