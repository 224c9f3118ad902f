// Shared sizes and token codes of the Lamoni-PRS switch.
package lamoni_pkg;

  // SIZES
  localparam int NPORTS     = 32;
  localparam int PORT_W     = 5;
  localparam int TOK_W      = 9;
  localparam int FIFO_DEPTH = 2;   // crossing FIFO depth, 2 to 6; 2 is nearest the planned size
  localparam int NGROUPS    = 8;
  localparam int NENGINES   = 2;
  localparam int QUEUE_WORDS = 128;

  // CORE TOKENS
  localparam logic [8:0] TOK_EOP       = 9'h100;
  localparam logic [8:0] TOK_EOM       = 9'h101;
  localparam logic [8:0] TOK_EEP       = 9'h102;
  localparam logic [8:0] TOK_LINK_UP   = 9'h104;  // receive FIFO only
  localparam logic [8:0] TOK_LINK_DOWN = 9'h105;  // receive FIFO only

  // LINK CODES
  localparam logic [1:0] CODE_FCT = 2'd0;
  localparam logic [1:0] CODE_EOP = 2'd1;
  localparam logic [1:0] CODE_EOM = 2'd2;
  localparam logic [1:0] CODE_ESC = 2'd3;

  // TABLE ENTRY
  localparam int ENTRY_W = 22;     // limit[15:0], port[20:16], discard[21]

  // CHIP ID
  // Releases 1.0 and 1.1 have base revisions 1 and 2.
  localparam logic [15:0] PART_NUMBER    = 16'h4C32;
  localparam logic [7:0]  BASE_REVISION  = 8'h03;
  localparam logic [3:0]  METAL_REVISION = 4'h0;   // set by a metal-only change

endpackage
