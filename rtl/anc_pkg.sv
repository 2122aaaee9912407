package anc_pkg;

  // queue entry kinds
  localparam logic [1:0] ENTRY_HEAD      = 2'b00;
  localparam logic [1:0] ENTRY_HEAD_LAST = 2'b01;
  localparam logic [1:0] ENTRY_DATA      = 2'b10;
  localparam logic [1:0] ENTRY_DATA_LAST = 2'b11;

  // crossing FIFO tags
  localparam logic [1:0] TAG_ENTRY      = 2'b00;
  localparam logic [1:0] TAG_COMMIT     = 2'b01;
  localparam logic [1:0] TAG_LINE_START = 2'b01;
  localparam logic [1:0] TAG_REWIND     = 2'b10;
  localparam logic [1:0] TAG_LINE       = 2'b11;

  localparam int WORD_WIDTH  = 10;
  localparam int ENTRY_WIDTH = 32;
  localparam int FIFO_WIDTH  = 34;
  localparam int LINE_WIDTH  = 8;

  // link words
  localparam logic [9:0] WORD_BLANK = 10'h200;
  localparam logic [9:0] WORD_ONES  = 10'h3FF;
  localparam logic [9:0] WORD_ZERO  = 10'h000;

  // payload identifier and its channel assignment field
  localparam logic [7:0] PAYLOAD_ID_DID  = 8'h41;
  localparam logic [7:0] PAYLOAD_ID_SDID = 8'h01;
  localparam int         PAYLOAD_ID_LINK_WORD = 3;

  // output line timing in link cycles
  localparam int OUT_OFFSET  = 8;
  localparam int TRS_WORDS   = 4;

  // rule word fields
  localparam int RULE_WIDTH = 23;

endpackage
