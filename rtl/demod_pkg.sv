// Demodulator constants
package demod_pkg;

  // link and subcarrier map
  localparam int LINK_WIDTH = 12;
  localparam int USED_SUBCARRIERS = 3076;
  localparam int SCATTERED_PILOTS = 384;
  localparam int CONTINUAL_PILOTS = 82;
  localparam int DATA_PER_SYMBOL = 2610;
  localparam int SYMBOLS_PER_SLOT = 53;
  localparam int SLOTS_PER_FRAME = 40;

  // sample formats
  localparam int Y_WIDTH = 13;
  localparam int GRID_WIDTH = 16;
  localparam int COEFF_WIDTH = 10;
  localparam int Z_WIDTH = 32;
  localparam int P_WIDTH = 33;

  // modulation codes of MOD_NEXT
  localparam logic [1:0] MOD_BPSK = 2'd0;
  localparam logic [1:0] MOD_QPSK = 2'd1;
  localparam logic [1:0] MOD_QAM16 = 2'd2;

  // deinterleaver block and tiles
  localparam int BLOCK_SOFT_BITS = 138240;
  localparam int TILE_ROWS = 96;
  localparam int TILE_COLUMNS = 90;
  localparam int BODY_TILES = 8448;
  localparam int BODY_MODULUS = 8447;
  localparam int HEAD_BASE = 8448;
  localparam int BANK_COUNT = 5;
  localparam int BANK_WORDS = 2048;
  localparam int WORD_ADDR_WIDTH = 14;
  localparam int BANK_ADDR_WIDTH = 11;

  // bank of a deinterleaver word
  function automatic logic [2:0] bank_of(input logic [WORD_ADDR_WIDTH-1:0] word);
    int unsigned quotient;
    int unsigned remainder;
    quotient = word / 5;
    remainder = word % 5;
    bank_of = 3'((remainder + quotient % 5) % 5);
  endfunction

  // index of a deinterleaver word inside its bank
  function automatic logic [BANK_ADDR_WIDTH-1:0] bank_index(input logic [WORD_ADDR_WIDTH-1:0] word);
    bank_index = BANK_ADDR_WIDTH'(word / 5);
  endfunction

  // deinterleaver scheduling
  localparam int HEAD_AREA_WORDS = 192;
  localparam int BANK_LATENCY = 7;
  localparam int WRITE_QUEUE_DEPTH = 4;
  localparam int LLR_BUFFER_ENTRIES = 16;

  // memory test
  localparam int BIST_MEMORIES = 10;
  localparam int BIST_ADDR_WIDTH = 11;

  // Bit 0 of data and mask stands for the even bits of a word, bit 1 for the odd bits.
  typedef struct packed {
    logic                       test_mode_sync;
    logic                       hold;
    logic                       enable;
    logic                       write;
    logic                       read;
    logic                       compare;
    logic                       clear;
    logic [BIST_ADDR_WIDTH-1:0] address;
    logic [1:0]                 data;
    logic [1:0]                 mask;
  } bist_bus_t;

endpackage
