// Shared sizes, register offsets and context settings of the delay engine.
package fde_pkg;

  // SIZING
  localparam int CONTEXTS = 12;          // contexts per link and direction, 2 to 12
  localparam int CTX_BITS = 4;           // context number on the hop path
  localparam int LINKS = 4;
  localparam int SLOTS = 16;             // 30-bit sample slots per basic frame
  localparam int IQ_WORDS = 15;          // IQ words per basic frame
  localparam int BF_WORDS = 16;
  localparam int HF_BASIC_FRAMES = 256;
  localparam int HF_WORDS = 4096;
  localparam int HF_IQ_WORDS = 3840;
  localparam int FRAME_HFS = 150;
  localparam int SAMPLE_BITS = 30;
  localparam int RING_ADDR_BITS = 9;     // 512 entries per delay-memory bank
  localparam int BUF_ADDR_BITS = 8;      // 256 entries per link buffer
  localparam int TAG_BITS = 3;
  localparam int HOP_FRAME_BITS = 3;     // basic-frame label on the hop path, modulo 8

  // CORE TIMEBASE
  // 10 ms is 1,250,000 core cycles and 150 hyperframes, so a hyperframe is
  // 8,333 1/3 cycles: the strobe follows a count of thirds.
  localparam int HF_THIRDS = 25000;
  localparam int FRAME_CYCLES = 1250000;
  // A basic frame is 3,125 / 96 core cycles (8 ns against 260 5/12 ns).
  localparam int BF_STEP = 96;
  localparam int BF_CYCLE_UNITS = 3125;

  // 8B/10B SPECIAL CHARACTERS
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] D16_2 = 8'h50;

  // REGISTER BLOCKS (reg_addr[15:12])
  localparam logic [3:0] BLOCK_TIMING = 4'd4;
  localparam logic [3:0] BLOCK_DFE = 4'd5;
  localparam logic [3:0] BLOCK_HOP = 4'd6;

  // LINK REGISTERS (reg_addr[11:0])
  localparam logic [11:0] LINK_STATUS = 12'h000;
  localparam logic [11:0] LINK_EVENTS = 12'h001;
  localparam logic [11:0] LINK_IRQ_MASK = 12'h002;
  localparam logic [11:0] RX_DESKEW = 12'h003;
  localparam logic [11:0] TX_FILL = 12'h004;
  localparam logic [11:0] RTD = 12'h005;
  localparam logic [11:0] RX_FILL = 12'h006;
  localparam logic [11:0] DL_CTX_BASE = 12'h100;   // + 4 c: CTRL, POS, RING, DELAY
  localparam logic [11:0] UL_CTX_BASE = 12'h200;
  localparam logic [7:0] TX_FILL_RESET = 8'd16;

  // LINK EVENT BITS
  localparam int EV_SYNC_LOST = 0;
  localparam int EV_RX_OVERFLOW = 1;
  localparam int EV_CODE_ERROR = 2;
  localparam int EV_DISP_ERROR = 3;
  localparam int EV_TX_UNDERFLOW = 4;
  localparam int EV_CTX_UNDERFLOW = 5;
  localparam int EV_CTX_OVERFLOW = 6;
  localparam int LINK_EVENT_BITS = 7;

  // TOP REGISTERS
  localparam logic [11:0] TMG_STATUS = 12'h000;
  localparam logic [11:0] TMG_EVENTS = 12'h001;
  localparam logic [11:0] TMG_IRQ_MASK = 12'h002;
  localparam logic [11:0] TMG_CTRL = 12'h003;
  localparam logic [11:0] DFE_EVENTS = 12'h000;
  localparam logic [11:0] DFE_IRQ_MASK = 12'h001;
  localparam logic [11:0] DROP_COUNT_BASE = 12'h010;
  localparam logic [11:0] HOP_EVENTS = 12'h000;
  localparam logic [11:0] HOP_IRQ_MASK = 12'h001;

  // CONTEXT SETTINGS
  typedef struct packed {
    logic enable;
    logic to_dfe;                        // downlink: read samples go to the DFE
    logic to_hop;                        // downlink: read samples go to the hop switch; uplink: source is hop
    logic [TAG_BITS-1:0] tag;
    logic [1:0] hop_link;
    logic [CTX_BITS-1:0] hop_ctx;
    logic [3:0] first;
    logic [4:0] count;
    logic [RING_ADDR_BITS-1:0] base;
    logic [RING_ADDR_BITS-1:0] len_m1;   // ring length less one
    logic [RING_ADDR_BITS-1:0] delay;
  } ctx_cfg_t;

endpackage
