// Sizes and formats shared by the canceller's units.
package ec_pkg;

  // SIZING
  localparam int TAIL_TAPS = 39;            // echo taps 8 .. 7+TAIL_TAPS, range 8 to 56; 39 brings ec_pair nearest 29,000 cells
  localparam int ECHO_TAPS = 8 + TAIL_TAPS;

  // TABLE
  localparam int TABLE_WORDS = 313;         // folded windows of four five-level symbols
  localparam int TABLE_ADDR_W = 9;
  localparam int TABLE_DATA_W = 32;
  localparam int TEST_WORDS = 320;          // the memory test's codes, 256 and 64 words

  // FORMATS
  localparam int SYMBOL_W = 3;
  localparam int SAMPLE_W = 10;
  localparam int OUT_W = 12;
  localparam int ERROR_W = 8;
  localparam int ECHO_COEF_W = 20;          // step u/16
  localparam int NEXT_COEF_W = 14;          // step v/16
  localparam int ECHO_PS_W = 16;            // echo partial sum, step u
  localparam int NEXT_PS_W = 10;            // NEXT partial sum, step v
  localparam int TAIL_SUM_W = 24;
  localparam int ECHO_EST_W = 14;           // step A/4
  localparam int NEXT_EST_W = 10;           // step A/4
  localparam int LOOP_DELAY_W = 5;
  localparam int MU_W = 3;
  localparam int DEAD_ZONE_W = 7;
  localparam int COEF_INDEX_W = 7;
  localparam int COEF_DATA_W = 20;

  // COEFFICIENT INDEX
  localparam int NEXT_INDEX_BASE = 64;      // victim v tap k at 64 + 8(v-1) + k
  localparam int RECORD_INDEX = 120;        // memory test first-fail record at 120 and 121

endpackage
