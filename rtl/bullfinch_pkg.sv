// ============================================================================
// bullfinch_pkg.sv
// Sizes and packet codes shared by the units
// ============================================================================

package bullfinch_pkg;

  // Sizing
  localparam int LANES = 4;

  // Packet types
  localparam logic [1:0] CMD_REG_WRITE  = 2'd0;
  localparam logic [1:0] CMD_PATCH_LOAD = 2'd1;
  localparam logic [1:0] CMD_WEIGHT     = 2'd2;
  localparam logic [1:0] CMD_EVALUATE   = 2'd3;

  // Store and tables
  localparam int SLOTS       = 85;
  localparam int LAST_SLOT   = SLOTS - 1;
  localparam int GRID_MAX    = 128;
  localparam int GRID_HALF   = 64;

  // Window
  localparam int WINDOW      = 6;

endpackage
