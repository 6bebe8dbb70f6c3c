// ----------------------------------------------------------------------
// rtr_pkg.sv
// Sizes and codes of the routing switch core
// ----------------------------------------------------------------------

package rtr_pkg;

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  localparam int NUM_PORTS  = 8;
  localparam int PORT_BITS  = 3;
  localparam int NUM_VC     = 2;
  localparam int VC_BITS    = 3;
  localparam int VC_DEPTH   = 256 / NUM_VC;
  localparam int HEAD_DEPTH = 5;
  localparam int WORD_BITS  = 36;
  localparam int CODE_BITS  = 48;
  localparam int FIELD_BITS = 10;
  localparam int SLOT_BITS  = 6;

  // ----------------------------------------------------------------------
  // Ring and registers
  // ----------------------------------------------------------------------

  localparam logic [7:0]  RING_NODE = 8'h01;
  localparam logic [31:0] CORE_ID   = 32'h5254_0100 + NUM_VC;

  localparam logic [3:0] RING_READ       = 4'h1;
  localparam logic [3:0] RING_WRITE      = 4'h2;
  localparam logic [3:0] RING_READ_REPLY = 4'h9;
  localparam logic [3:0] RING_WRITE_REPLY = 4'hA;

  // ----------------------------------------------------------------------
  // Words
  // ----------------------------------------------------------------------

  localparam logic [7:0]  BCAST_TIME = 8'h01;
  localparam logic [35:0] EEP_WORD   = 36'h1_0000_00FE;

endpackage
