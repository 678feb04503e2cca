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
  localparam int UNWRAP_LATENCY = NCAND + 15;

  // Output FIFO
  // A credit is out for 52 cycles at NCAND 13: seven from the grant to the
  // CORDIC inputs, the CORDIC and the unwrapper, two through the prefetch and
  // output registers, and three back to the readout. Eight words on top keep
  // a sink at full rate from ever waiting for a credit.
  localparam int CREDIT_LOOP = 7 + CORDIC_LATENCY + UNWRAP_LATENCY + 5;
  localparam int OUT_DEPTH = CREDIT_LOOP + 8;

  // Register file
  localparam logic [15:0] ID_CODE = 16'h444C;
  localparam logic [7:0] ID_VERSION = 8'h03;

endpackage
