package dml_pkg;

  // Sizing
  localparam int NCAND = 13;

  // Band geometry
  localparam int COLUMNS = 640;
  localparam int ROWS = 3;
  localparam int PIXELS = ROWS * COLUMNS;
  localparam int PASSES = 12;
  localparam int BEATS_PER_PASS = PIXELS / 2;
  localparam int SLOTS = 3;
  localparam int BANKS = 4;
  localparam int WORDS_PER_BANK = PIXELS / BANKS;

  // Pipeline latencies that other units align to
  localparam int CORDIC_LATENCY = 12;

  // Output FIFO
  localparam int OUT_DEPTH = 64;

  // Register file
  localparam logic [15:0] ID_CODE = 16'h444C;
  localparam logic [7:0] ID_VERSION = 8'h01;

endpackage
