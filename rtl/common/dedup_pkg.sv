package dedup_pkg;

  // sizes
  localparam int NUM_TAPS      = 8;
  localparam int NUM_PORTS     = 2;
  localparam int LANE_BITS     = 3;
  localparam int SEQ_BITS      = 4;
  localparam int LEN_BITS      = 11;
  localparam int MAX_FRAME_MAX = 2000;
  localparam int MAX_FRAME_MIN = 64;
  localparam int MAX_FRAME_DEF = 1522;
  localparam int MIN_FRAME     = 64;

  // crossing fifo word: {type, data}, byte 0 of the word in data[7:0]
  localparam int WORD_BITS = 35;

  typedef enum logic [2:0] {
    WT_START = 3'd0,
    WT_MID   = 3'd1,
    WT_ERR   = 3'd2,
    WT_MARK  = 3'd3,
    WT_END1  = 3'd4,
    WT_END2  = 3'd5,
    WT_END3  = 3'd6,
    WT_END4  = 3'd7
  } word_type_t;

  typedef struct packed {
    word_type_t  kind;
    logic [31:0] data;
  } fifo_word_t;

  // error word causes, carried in data[2:0] of a WT_ERR word
  localparam logic [2:0] ERR_FCS      = 3'd0;
  localparam logic [2:0] ERR_RX       = 3'd1;
  localparam logic [2:0] ERR_OVERFLOW = 3'd2;
  localparam logic [2:0] ERR_SHORT    = 3'd3;
  localparam logic [2:0] ERR_CUT      = 3'd4;

  // data[0] of a WT_MARK: the frame started while the mac was held
  localparam int MARK_HELD = 0;

  function automatic logic is_end(word_type_t kind);
    return kind[2];
  endfunction

  function automatic logic [2:0] end_bytes(word_type_t kind);
    return {1'b0, kind[1:0]} + 3'd1;
  endfunction

  // signature: CRC-64/ECMA-182, msb first, init 0, no final xor
  localparam logic [63:0] CRC64_POLY = 64'h42F0_E1EB_A9EA_3693;

  // mask register bits
  localparam int MASK_MAC  = 0;
  localparam int MASK_VLAN = 1;
  localparam int MASK_TTL  = 2;
  localparam int MASK_TOS  = 3;
  localparam int MASK_CSUM = 4;
  localparam int MASK_BITS = 5;

  // byte-range blank, as applied; not the register layout
  localparam int NUM_BLANKS   = 2;
  localparam int BLANK_BITS   = 11;

  typedef struct packed {
    logic                  anchor;
    logic [BLANK_BITS-1:0] length;
    logic [BLANK_BITS-1:0] offset;
  } blank_t;

  // table geometry
  localparam int NUM_BANKS   = 8;
  localparam int BUCKET_BITS = 9;
  localparam int WAYS        = 4;
  localparam int TAG_BITS    = 52;
  localparam int EDGE_DEPTH  = 2;
  localparam int TS_BITS     = 16;

  typedef struct packed {
    logic                valid;
    logic [2:0]          zero;
    logic [TAG_BITS-1:0] tag;
    logic [TS_BITS-1:0]  stamp;
  } way_t;

  typedef way_t [WAYS-1:0] bucket_t;

  localparam logic [15:0] WINDOW_MIN = 16'd10;
  localparam logic [15:0] WINDOW_MAX = 16'd30000;
  localparam logic [15:0] WINDOW_DEF = 16'd250;
  localparam logic [15:0] RETIRE_AGE = 16'h8000;

  function automatic logic [2:0] sig_bank(logic [63:0] sig);
    return sig[2:0];
  endfunction

  function automatic logic [BUCKET_BITS-1:0] sig_bucket(logic [63:0] sig);
    return sig[11:3];
  endfunction

  function automatic logic [TAG_BITS-1:0] sig_tag(logic [63:0] sig);
    return sig[63:12];
  endfunction

  // probe and result
  typedef struct packed {
    logic [63:0]         sig;
    logic [SEQ_BITS-1:0] seq;
  } probe_t;

  typedef enum logic [1:0] {
    EV_NONE    = 2'd0,
    EV_EXPIRED = 2'd1,
    EV_LIVE    = 2'd2
  } evict_t;

  typedef struct packed {
    logic [LANE_BITS-1:0] lane;
    logic [SEQ_BITS-1:0]  seq;
    logic                 hit;
    evict_t               evict;
  } result_t;

  // queue and transmit fifo words use fifo_word_t with WT_START, WT_MID,
  // WT_END1..4, and WT_ERR to abort a frame with TX_ER

  // counters: lane l at l*16 + c, port p at 128 + p*16 + c, table at 160 + c
  localparam int NUM_COUNTERS = 176;

  localparam int CNT_RX_GOOD      = 0;
  localparam int CNT_FCS_ERROR    = 1;
  localparam int CNT_RX_ERROR     = 2;
  localparam int CNT_RUNT         = 3;
  localparam int CNT_OVERSIZE     = 4;
  localparam int CNT_PARTIAL      = 5;
  localparam int CNT_CLOCK_LOSS   = 6;
  localparam int CNT_FIFO_OVERRUN = 7;
  localparam int CNT_BUFFER_FULL  = 8;
  localparam int CNT_DUPLICATE    = 9;
  localparam int CNT_FORWARDED    = 10;
  localparam int CNT_RESET_DROP   = 11;
  localparam int CNT_HELD_DROP    = 12;
  localparam int LANE_EVENTS      = 13;

  localparam int CNT_TX_FRAMES    = 0;
  localparam int CNT_QUEUE_FULL   = 1;
  localparam int CNT_PORT_DOWN    = 2;
  localparam int CNT_TX_CUT       = 3;
  localparam int CNT_TX_ABORT     = 4;
  localparam int CNT_LANE_RESET   = 5;
  localparam int CNT_OFFERED      = 6;
  localparam int PORT_EVENTS      = 7;

  localparam int CNT_LIVE_EVICT    = 0;
  localparam int CNT_EXPIRED_EVICT = 1;
  localparam int CNT_RETIRED       = 2;
  localparam int CNT_PROBES        = 3;
  localparam int TABLE_EVENTS      = 4;

  localparam int PORT_COUNTER_BASE  = 128;
  localparam int TABLE_COUNTER_BASE = 160;

  // register map, 16-bit address of a 32-bit register
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_STATUS      = 16'h0001;
  localparam logic [15:0] REG_RESET       = 16'h0002;
  localparam logic [15:0] REG_WINDOW      = 16'h0003;
  localparam logic [15:0] REG_MAX_FRAME   = 16'h0004;
  localparam logic [15:0] REG_LANE_ENABLE = 16'h0005;
  localparam logic [15:0] REG_TIME        = 16'h0006;
  localparam logic [15:0] REG_BLANK_APPLY = 16'h0007;
  localparam logic [15:0] REG_MDIO_CMD    = 16'h0008;
  localparam logic [15:0] REG_MDIO_STATUS = 16'h0009;
  localparam logic [15:0] REG_PHY_RESET   = 16'h000A;
  localparam logic [15:0] REG_EVENTS      = 16'h000B;
  localparam logic [15:0] REG_IRQ_ENABLE  = 16'h000C;
  localparam logic [15:0] REG_LINK_SOURCE = 16'h000D;
  localparam logic [15:0] REG_TOOL_PHY    = 16'h000E;
  localparam logic [15:0] REG_SCRATCH     = 16'h000F;
  localparam logic [15:0] REG_LANE_BASE   = 16'h0100;
  localparam logic [15:0] REG_COUNTER_BASE = 16'h1000;

  localparam int LANE_REG_MASK   = 0;
  localparam int LANE_REG_EGRESS = 1;
  localparam int LANE_REG_BLANK_A   = 2;
  localparam int LANE_REG_BLANK_B   = 3;
  localparam int LANE_REG_APPLIED_A = 4;
  localparam int LANE_REG_APPLIED_B = 5;

  localparam logic [31:0] ID_VALUE = 32'h4A44_0104;

  // tool-port link source, two bits a port
  localparam logic [1:0] LINK_INBAND = 2'd0;
  localparam logic [1:0] LINK_FORCED = 2'd1;
  localparam logic [1:0] LINK_POLLED = 2'd2;

  localparam logic [3:0]  LINK_SOURCE_DEF = {LINK_POLLED, LINK_POLLED};
  localparam logic [12:0] TOOL_PHY_DEF    = 13'h0908;

  // qspi commands and status
  localparam logic [7:0] QSPI_CMD_WRITE = 8'h02;
  localparam logic [7:0] QSPI_CMD_READ  = 8'h0B;
  localparam int         QSPI_DUMMY     = 8;

  localparam logic [7:0] ST_OK       = 8'h5A;
  localparam logic [7:0] ST_IN_RESET = 8'hE1;
  localparam logic [7:0] ST_TIMEOUT  = 8'hE2;
  localparam logic [7:0] ST_RANGE    = 8'hE3;
  localparam logic [7:0] ST_COMMAND  = 8'hE4;
  localparam logic [7:0] ST_ADDRESS  = 8'hE5;

  // core register bus status, returned with the acknowledge
  typedef enum logic [1:0] {
    BUS_OK      = 2'd0,
    BUS_RANGE   = 2'd1,
    BUS_ADDRESS = 2'd2
  } bus_status_t;

endpackage
