package ste_pkg;

  // tile size
  parameter int LANES = 4;
  parameter int STE_PIXEL_BITS = 12;
  parameter int STE_OUT_PIXEL_BITS = 16;
  parameter int STE_BLOCK_COLUMNS = 16;
  parameter int STE_BLOCK_ROWS = 4;
  parameter int STE_HALO_COLUMNS = 4;
  parameter int STE_HALO_BITS = STE_HALO_COLUMNS * STE_PIXEL_BITS;
  parameter int STE_OUT_BITS = LANES * STE_OUT_PIXEL_BITS;
  parameter int STE_COEF_BITS = 8;
  parameter int STE_COEF_COUNT = 6;

  // compressed stream
  parameter int STE_BEAT_BITS = 256;
  parameter int STE_WORD_BITS = 32;
  parameter int STE_BEAT_WORDS = STE_BEAT_BITS / STE_WORD_BITS;
  parameter int STE_IBUF_BEATS = 28;
  parameter int STE_IBUF_WORDS = STE_IBUF_BEATS * STE_BEAT_WORDS;
  parameter int STE_HEADER_BITS = 44;
  parameter int STE_MAX_CODE_BITS = 28;
  parameter int STE_MAX_BLOCK_BITS = 812;

  // step schedule
  // Output block row m needs row 1 of block row m+1 from the left neighbour last. Its lane 1 registers
  // column 15 on step 18 + 2 + 15 + 3 = 38 after block row m starts (18-step rows, four lane stages)
  // and loads the halo edge register a cycle later, by step 39 at the latest. The relay, the receiver's
  // port register and the line store take at most 5 more cycles, so the row can be read from step 45,
  // and one step of margin gives a lag of 46.
  // The output register loads on step STE_OUT_STEPS after the window step and out_valid follows it.
  parameter int STE_WIN_LAG = 46;
  parameter int STE_OUT_STEPS = 6;
  parameter int STE_HALO_WRITE_STEP = 12;
  parameter int STE_HALO_READ_STEP = 0;
  parameter int STE_TILE_FLUSH = 8;

endpackage
