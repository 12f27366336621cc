// Slice parameters and field widths

package tl1_pkg;

  // Sizes
  localparam int MMU_CREDITS    = 2;
  localparam int L2_REQ_CREDITS = 4;
  localparam int FILL_DEPTH     = 4;
  localparam int INV_DEPTH      = 8;
  localparam int REQ_DEPTH      = 4;
  localparam int LINK_HOLD      = 16;
  localparam int RQ_DEPTH       = 128;
  localparam int MQ_DEPTH       = 128;

  // Request opcodes
  localparam logic [1:0] OP_READ       = 2'd0;
  localparam logic [1:0] OP_SET_ENABLE = 2'd1;
  localparam logic [1:0] OP_FLUSH_ALL  = 2'd2;
  localparam logic [1:0] OP_FLUSH_ASID = 2'd3;

  // Field widths
  localparam int LINE_W   = 41;   // VA[47:7]
  localparam int SET_W    = 6;    // VA[12:7]
  localparam int TAG_W    = 35;   // VA[47:13]
  localparam int ASID_W   = 8;
  localparam int VPN_W    = 32;   // VA[47:16]
  localparam int PPN_W    = 24;   // PA[39:16]
  localparam int PLINE_W  = 33;   // PA[39:7]
  localparam int RMTAG_W  = 25;   // PA[39:15]
  localparam int MQ_W     = 57;   // miss FIFO word
  localparam int RQ_W     = 14;   // retire queue entry
  localparam int SECTOR_W = 256;
  localparam int LINE_BITS = 1024;

endpackage
