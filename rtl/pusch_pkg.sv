// Shared sizes, formats and internal stream types of the resource demapper.
package pusch_pkg;

  // CARRIER AND TABLES
  localparam int NUM_UES          = 16;
  localparam int NUM_PRBS         = 273;
  localparam int NUM_SYMBOLS      = 14;
  localparam int NUM_BANKS        = 4;
  localparam int NUM_DESCRIPTORS  = 128;
  localparam int MAX_IDFT_LENGTH  = 3240;
  localparam int NUM_CONTEXTS     = 2 * NUM_UES;   // slot parity x UE

  // LINKS
  localparam int RX_LANES         = 11;
  localparam int TX_LANES         = 18;
  localparam int RX_WORD_BITS     = 4 * RX_LANES;  // 44
  localparam int TX_WORD_BITS     = 4 * TX_LANES;  // 72
  localparam int LLRS_PER_WORD    = 14;
  localparam logic [3:0] IDLE_NIBBLE  = 4'hC;
  localparam logic [3:0] SYNC0_NIBBLE = 4'hF;
  localparam logic [3:0] SYNC1_NIBBLE = 4'h0;
  localparam logic [31:0] CRC_POLY    = 32'h04C1_1DB7;
  localparam logic [3:0]  RX_VERSION  = 4'h1;

  // BASIC FORMATS
  typedef struct packed {
    logic signed [11:0] i;
    logic signed [11:0] q;
  } re_t;

  typedef logic [15:0]       sinr_t;       // linear, 1.0 = 256
  typedef logic signed [4:0] llr_t;        // -15 .. +15
  typedef logic [16:0]       cw_index_t;   // RE index in a UE's slot codeword
  typedef logic [15:0]       timestamp_t;  // time base in 61.44 MHz cycles, wraps

  typedef enum logic [3:0] {
    QM_BPSK   = 4'd1,
    QM_QPSK   = 4'd2,
    QM_QAM16  = 4'd4,
    QM_QAM64  = 4'd6,
    QM_QAM256 = 4'd8
  } qm_t;

  typedef enum logic [3:0] {
    ERR_NONE        = 4'd0,
    ERR_CRC         = 4'd1,
    ERR_LENGTH      = 4'd2,
    ERR_SEQUENCE    = 4'd3,
    ERR_NO_TABLE    = 4'd4,
    ERR_OVERFLOW    = 4'd5,
    ERR_RX_CLOCK    = 4'd6,
    ERR_TIMEOUT     = 4'd7,
    ERR_STORE_FULL  = 4'd8,
    ERR_ALIGN       = 4'd9,
    ERR_ALLOCATION  = 4'd10
  } error_t;

  typedef enum logic [1:0] {
    STREAM_DATA  = 2'd0,
    STREAM_HARQ  = 2'd1,
    STREAM_CSI1  = 2'd2,
    STREAM_CSI2  = 2'd3
  } stream_t;

  typedef enum logic [3:0] {
    KIND_UNUSED     = 4'd0,
    KIND_DMRS       = 4'd1,
    KIND_PTRS       = 4'd2,
    KIND_RESERVED   = 4'd3,
    KIND_PTRS_TP    = 4'd4,
    KIND_HARQ_SET   = 4'd5,
    KIND_HARQ       = 4'd6,
    KIND_CSI1       = 4'd7,
    KIND_CSI2       = 4'd8
  } kind_t;

  // INPUT FRAME HEADER
  typedef struct packed {
    logic [15:0] slot;
    logic [3:0]  symbol;
    logic [3:0]  ue;
    logic [8:0]  prb_start;
    logic [8:0]  prb_count;
    logic        two_layers;
    logic        layer;
  } frame_header_t;

  // UE ENTRY AS HELD BY THE WALKER
  typedef struct packed {
    logic        valid;
    logic        transform_precoding;
    logic        two_layers;
    logic        layer;
    logic [3:0]  qm;
    logic [3:0]  first_symbol;
    logic [3:0]  symbol_count;
    logic [7:0]  llr_scale;
    logic [8:0]  prb_start;
    logic [8:0]  prb_count;
    logic [7:0]  cb_count;
    logic [7:0]  cb_short_count;
    logic [17:0] e_short;
  } ue_entry_t;

  // Per-context configuration. The walker loads every valid UE of a slot at the
  // slot's first frame, and the store reads it.
  typedef struct packed {
    logic        valid;
    logic [3:0]  last_symbol;  // the UE's slot ends with this symbol's token
    logic [15:0] slot;
    logic        two_layers;
    logic [3:0]  qm;
    logic [7:0]  cb_count;
    logic [7:0]  cb_short_count;
    logic [17:0] e_short;
  } context_config_t;

  // RX FIFO WORD, TWO REs OF ONE PRB
  // The frame header crosses once per frame in a FIFO of its own. The last
  // word of a frame carries the verdict, and its SINR field carries the time
  // base at the frame's last word instead, because the word before it holds
  // the same SINR items.
  typedef struct packed {
    logic          sof;         // first word of a frame
    logic          eof;         // last word of a frame, verdict valid
    logic          good;        // verdict with eof
    error_t        error;       // reason when not good
    re_t   [1:0]   re;          // re[0] is the earlier RE
    sinr_t [1:0]   sinr;        // SINR of each RE's PRB and layer, with eof the time in sinr[0]
  } rx_word_t;

  // RX TO WALK, ONE ENTRY PER RX FIFO WORD WITH ITS FRAME'S HEADER
  typedef struct packed {
    logic          sof;         // first entry of a frame, header valid
    logic          eof;         // last entry of a frame, verdict valid
    logic          good;        // verdict with eof
    error_t        error;       // reason when not good
    timestamp_t    timestamp;   // with eof: time base at the frame's last word
    frame_header_t header;
    re_t   [1:0]   re;          // re[0] is the earlier RE
    sinr_t [1:0]   sinr;        // SINR of each RE's PRB and layer
  } rx_entry_t;

  // WALK TO CORE
  // An entry carries up to two kept REs of one frame, or only a token. A good
  // token follows the frame's REs on the frame's own path (IDFT or bypass). A
  // slot abort is sent as two tokens with good = 0, one on each path, and the
  // store acts on the second, so every token of an earlier frame has arrived.
  typedef struct packed {
    logic [1:0]    valid;       // valid[1] only with valid[0]
    re_t   [1:0]   re;
    sinr_t [1:0]   sinr;        // CP-OFDM: per RE; transform precoding: unused
    logic [3:0]    ue;
    logic          parity;      // slot number bit 0
    logic [3:0]    symbol;
    logic          slot_start;  // first entry of the slot for this UE
    logic          first;       // first entry of the frame's kept REs
    logic          last;        // last entry of the frame's kept REs
    logic          token;       // verdict token, valid bits are 0
    logic          good;        // with token: 1 frame good, 0 abort the slot
    timestamp_t    timestamp;   // with token: end of the frame
    // UE configuration, constant over the slot
    logic          transform_precoding;
    logic [3:0]    qm;
    logic [7:0]    llr_scale;
    logic [8:0]    prb_count;   // transform length M = 12 x prb_count
    logic          ptrs_enable; // transform precoding: PTRS samples to remove
    logic [1:0]    ptrs_groups; // code 0, 1, 2 for 2, 4, 8 groups
    logic          ptrs_samples;// code 0, 1 for 2, 4 samples per group
    sinr_t         sinr_min;    // with last: smallest SINR item of the frame
  } walk_entry_t;

  // CORE, INTO THE DEMAPPER
  // IDFT output and CP-OFDM bypass share this format. The layer demap writes
  // CP-OFDM entries and their tokens in this format into the bypass buffer,
  // which never refuses an entry (an overflow is an error, not a stall).
  typedef struct packed {
    logic [1:0]    valid;
    re_t   [1:0]   re;
    sinr_t [1:0]   sinr;
    cw_index_t     cw_index;    // codeword index of re[0]
    logic [3:0]    ue;
    logic          parity;
    logic [3:0]    symbol;
    logic          slot_start;
    logic          token;
    logic          good;
    timestamp_t    timestamp;
    logic [3:0]    qm;
    logic [7:0]    llr_scale;
  } symbol_entry_t;

  // CORE TO WALK, INTO THE STORE
  typedef struct packed {
    logic [1:0]          valid;
    logic [1:0][7:0][4:0] llr; // llr[n][i] is bit i of RE n, zero above Qm
    cw_index_t           cw_index;
    logic [3:0]          ue;
    logic                parity;
    logic [3:0]          symbol;
    logic                slot_start;
    logic                token;
    logic                good;
    timestamp_t          timestamp;
    logic [3:0]          qm;
  } llr_entry_t;

  // STORE TO TX
  typedef struct packed {
    logic [15:0] slot;
    logic [3:0]  ue;
    logic [7:0]  cb;
    stream_t     stream;
    logic [3:0]  qm;
    logic        aborted;
    logic [17:0] e;
    timestamp_t  timestamp;     // end of the frame that completed the CB
  } cb_header_t;

endpackage
