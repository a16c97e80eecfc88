// Rivanna-SWP shared sizes and register map

package swp_pkg;

  // sizing
  localparam int NUM_VLS = 4;
  localparam int NUM_QUEUES = NUM_VLS + 1;
  localparam int VL15_INDEX = NUM_VLS;
  localparam int NUM_PORTS = 64;
  localparam int PORT_WIDTH = 6;
  localparam int VL_WIDTH = 4;
  localparam int LEN_WIDTH = 7;
  localparam int MAX_PACKET_BLOCKS = 66;
  localparam int CREDIT_WIDTH = 12;

  // blocks and buses
  localparam int BLOCK_BITS = 512;
  localparam int BYTES_WIDTH = 6;
  localparam int SLICE_BITS = 128;
  localparam int NUM_SLICES = 4;

  // VCRC
  localparam int VCRC_LATENCY = 2;

  // receive buffer
  localparam int BUFFER_ROWS = 256;
  localparam int ROW_WIDTH = 8;
  localparam int BUFFER_BLOCKS = 512;
  localparam int POSITION_WIDTH = 9;

  // crossbar contracts
  localparam int RX_TAGS = 16;
  localparam int TAG_WIDTH = 4;
  localparam int TX_QUEUE_DEPTH = 8;

  // forwarding table and map
  localparam int TABLE_ENTRIES = 16384;
  localparam int LID_WIDTH = 16;
  localparam int TABLE_WORD_ADDR_WIDTH = 11;
  localparam int TABLE_DATA_BITS = 32;
  localparam int TABLE_CHECK_BITS = 7;
  localparam int TABLE_WORD_BITS = 39;
  localparam int MAP_ROWS = 64;
  localparam int MAP_BITS = 64;

  // arbitration tables
  localparam int ARB_ENTRIES = 32;
  localparam int ARB_INDEX_WIDTH = 5;
  localparam int WEIGHT_WIDTH = 8;

  // memory BIST
  localparam int NUM_MACROS = 11;
  localparam int BIST_ADDR_WIDTH = 11;

  // scan
  localparam int CLK_CHAINS = 16;
  localparam int SCAN_CHAINS = CLK_CHAINS + 1;

  // JTAG identification
  localparam logic [31:0] IDCODE = 32'h1535_0001;

endpackage
