// Shared sizes and field positions of Hopkinsia-RFE
package rfe_pkg;

  // sizing
  localparam int NUM_BANKS = 8;
  localparam int NUM_SLICES = 4;
  localparam int NUM_LANES = 8;
  localparam int NUM_SLOTS = 16;
  localparam int SLOT_BITS = 4;
  localparam int BIN_BITS = 10;
  localparam int WEIGHT_BITS = 16;
  localparam int QUEUE_DEPTH = 4;
  localparam int BEATS_PER_HISTOGRAM = 64;

  // scan chains per level
  localparam int SLICE_SCAN_CHAINS = 32;
  localparam int EXPANDER_SCAN_CHAINS = 16;
  localparam int SPINE_SCAN_CHAINS = 24;
  localparam int TOP_SCAN_CHAINS = SPINE_SCAN_CHAINS + EXPANDER_SCAN_CHAINS + NUM_SLICES * SLICE_SCAN_CHAINS;

  // input word kinds, hit_data[127:126]
  localparam logic [1:0] KIND_HIT = 2'd0;
  localparam logic [1:0] KIND_TABLE_WRITE = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // hit word fields
  localparam int HIT_POSITION_LSB = 0;
  localparam int HIT_POSITION_BITS = 24;
  localparam int HIT_DOCUMENT_LSB = 24;
  localparam int HIT_DOCUMENT_BITS = 32;
  localparam int HIT_FIELD_LSB = 56;
  localparam int HIT_FIELD_BITS = 3;
  localparam int HIT_TERM_LSB = 59;
  localparam int HIT_TERM_BITS = 4;
  localparam int HIT_LAST_BIT = 63;
  localparam int HIT_KIND_LSB = 126;

  // table write header fields
  localparam int TW_ROW_LSB = 0;
  localparam int TW_TABLE_BIT = 8;

  // expansion record, 32 bits per lane
  localparam int REC_WEIGHT_LSB = 0;
  localparam int REC_BASE_LSB = 16;
  localparam int REC_SELECT_LSB = 26;
  localparam int REC_VALID_BIT = 31;
  localparam logic [1:0] SELECT_NONE = 2'd0;
  localparam logic [1:0] SELECT_POSITION = 2'd1;
  localparam logic [1:0] SELECT_DISTANCE = 2'd2;
  localparam logic [1:0] SELECT_TERM = 2'd3;

  // one lane of inc_data between spine and slice
  localparam int INC_BITS = 29;
  localparam int INC_LOW_LSB = 0;       // bin[1:0]
  localparam int INC_HIGH_LSB = 2;      // bin[9:4]
  localparam int INC_WEIGHT_LSB = 8;
  localparam int INC_SLOT_LSB = 24;
  localparam int INC_MARKER_BIT = 28;

  // status record, low 128 bits of the beat
  localparam int STATUS_BITS = 128;
  localparam int STAT_KIND_LSB = 0;
  localparam int STAT_ERROR_BIT = 2;
  localparam int STAT_ROW_LSB = 8;
  localparam int STAT_TABLE_BIT = 16;
  localparam int STAT_HITS_LSB = 32;
  localparam int STAT_DOCS_LSB = 64;
  localparam int STAT_OPEN_LSB = 24;
  localparam int STAT_PACKETS_LSB = 96;

  // cycles from the release of the core reset to the rise of hit_ready
  localparam int CLEAR_CYCLES = 160;

endpackage
