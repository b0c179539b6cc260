// Range partitioner package

package rp_pkg;

  // variant selection
`ifdef RP_VARIANT_B
  localparam int VARIANT_ID = 'h0B;
  localparam int KEY_BYTES  = 16;
  localparam int KEY_COLS   = 4;
  localparam int LANES      = 8;
  localparam int ROW_BUFFERS = 2;
`else
  localparam int VARIANT_ID = 'h0A;
  localparam int KEY_BYTES  = 32;
  localparam int KEY_COLS   = 8;
  localparam int LANES      = 4;
  localparam int ROW_BUFFERS = 3;
`endif

  // image version, ID register bits 15:8
  localparam int IMAGE_VERSION = 6;

  localparam int KEY_BITS        = KEY_BYTES * 8;
  localparam int CODEWORDS       = KEY_BITS / 64;
  localparam int SPLITTER_BITS   = CODEWORDS * 72;
  localparam int SPLITTER_WORDS  = KEY_BYTES / 4;
  localparam int LANE_BITS       = $clog2(LANES);
  localparam int RESULT_CREDITS  = 4;

  localparam int LINKS           = 3;
  localparam int MAX_COLUMNS     = 16;
  localparam int MAX_ROW_BYTES   = 256;
  localparam int MAX_ROW_UNITS   = MAX_ROW_BYTES / 8;
  localparam int RANGES          = 512;
  localparam int SPLITTERS       = 511;
  localparam int TREE_LEVELS     = 9;
  localparam int COLLATION_SIZE  = 4096;

  // link framing
  localparam int FRAME_WORDS     = 30;
  localparam int PAYLOAD_WORDS   = 28;
  localparam logic [7:0]  FRAME_SYNC     = 8'hBC;
  localparam logic [31:0] TRAINING_WORD  = 32'h0000_00FF;
  localparam logic [31:0] CRC_POLY       = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT       = 32'hFFFF_FFFF;

  typedef enum logic [1:0] {
    FRAME_TRAINING = 2'd0,
    FRAME_IDLE     = 2'd1,
    FRAME_DATA     = 2'd2,
    FRAME_RESERVED = 2'd3
  } frame_type_e;

  // The result link's parity frames take the type that inbound links reserve
  localparam frame_type_e FRAME_PARITY = FRAME_RESERVED;
  localparam int          BLOCK_FRAMES = 8;

  // ingest buffer and flow control
  localparam int INGEST_WORDS    = 1024;
  localparam int XOFF_ON_WORDS   = 512;
  localparam int XOFF_OFF_WORDS  = 384;

  // column types
  typedef enum logic [3:0] {
    TYPE_INT8    = 4'd0,
    TYPE_INT16   = 4'd1,
    TYPE_INT32   = 4'd2,
    TYPE_INT64   = 4'd3,
    TYPE_FLOAT32 = 4'd4,
    TYPE_FLOAT64 = 4'd5,
    TYPE_DATE    = 4'd6,
    TYPE_DEC64   = 4'd7,
    TYPE_DEC128  = 4'd8,
    TYPE_STR8    = 4'd9,
    TYPE_STR16   = 4'd10,
    TYPE_UUID    = 4'd11
  } column_type_e;

  // schema of one bank
  typedef struct packed {
    logic [3:0] collation;
    logic       nulls_last;
    logic       nullable;
    logic       descending;
    logic [3:0] column;
  } key_desc_t;

  typedef struct packed {
    key_desc_t [KEY_COLS-1:0]    key;
    logic [3:0]                  key_count;
    logic [MAX_COLUMNS-1:0][3:0] column_type;
    logic [4:0]                  column_count;
  } schema_t;

  // row header flags
  localparam int ROW_FLAG_CONTROL     = 0;
  localparam int ROW_FLAG_BATCH_START = 1;

  // row as handed to a lane
  typedef struct packed {
    logic error;
    logic bank;
  } row_info_t;

  // bank tag carried with results: valid, bank
  typedef struct packed {
    logic valid;
    logic bank;
  } bank_tag_t;

  // result word
  typedef struct packed {
    logic [1:0]  link;
    logic        error;
    logic [8:0]  range_index;
    logic [19:0] seq;
  } result_word_t;

  localparam logic [1:0] LINK_NONE      = 2'd3;
  localparam logic [3:0] WORD_PAD       = 4'd0;
  localparam logic [3:0] WORD_LOSS      = 4'd1;

endpackage
