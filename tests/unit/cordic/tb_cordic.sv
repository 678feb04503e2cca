// Unit test of dml_cordic against the reference arithmetic
module tb_cordic;
  import dml_pkg::*;

  localparam int FULL_SCALE = 16380;
  localparam longint DATAPATH_MAX = (64'd1 << 19) - 1;
  localparam longint ANGLE [16] = '{
    8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0
  };

  logic               clk = 1'b0;
  logic signed [15:0] in_i = '0;
  logic signed [15:0] in_q = '0;
  logic        [15:0] out_phase;
  logic        [15:0] out_mag;

  dml_cordic dut (
    .clk      (clk),
    .scan_en  (1'b0),
    .stage_valid('1),
    .in_i     (in_i),
    .in_q     (in_q),
    .out_phase(out_phase),
    .out_mag  (out_mag)
  );

  always #5 clk = ~clk;

  // Reference arithmetic
  // Wide integers, so that an overflow of the 20-bit datapath shows as a
  // mismatch and in the peak values.
  longint peak_x;
  longint peak_y;
  longint peak_product;

  function automatic logic [31:0] reference(input int i, input int q);
    longint x;
    longint y;
    longint z;
    longint x_next;
    longint y_next;
    longint product;
    if (i < 0) begin
      x = -longint'(i);
      y = -longint'(q);
      z = 32768;
    end else begin
      x = longint'(i);
      y = longint'(q);
      z = 0;
    end
    x = x * 4;
    y = y * 4;
    if (x > peak_x) peak_x = x;
    if (y > peak_y) peak_y = y;
    if (-y > peak_y) peak_y = -y;
    for (int k = 0; k < 16; k++) begin
      if (y >= 0) begin
        x_next = x + (y >>> k);
        y_next = y - (x >>> k);
        z = z + ANGLE[k];
      end else begin
        x_next = x - (y >>> k);
        y_next = y + (x >>> k);
        z = z - ANGLE[k];
      end
      x = x_next;
      y = y_next;
      z = z & 64'hFFFF;
      if (x > peak_x) peak_x = x;
      if (-x > peak_x) peak_x = -x;
      if (k < 15 && y > peak_y) peak_y = y;
      if (k < 15 && -y > peak_y) peak_y = -y;
    end
    product = x * 39797;
    if (product > peak_product) peak_product = product;
    return {16'(z), 16'(product >>> 18)};
  endfunction

  // Stimulus and check
  // One vector a cycle, driven and checked at the falling edge. The output of
  // the vector driven in cycle n is checked in cycle n + CORDIC_LATENCY.
  localparam int HISTORY = 64;

  logic [31:0] expected [HISTORY];
  logic [15:0] driven_i [HISTORY];
  logic [15:0] driven_q [HISTORY];
  int          cycle = 0;
  int          checked = 0;
  int          errors = 0;

  task automatic check_output();
    int slot;
    if (cycle < CORDIC_LATENCY) return;
    slot = (cycle - CORDIC_LATENCY) % HISTORY;
    checked++;
    if ({out_phase, out_mag} !== expected[slot]) begin
      errors++;
      if (errors <= 20)
        $display("MISMATCH cycle %0d in (%0d, %0d): phase %0d mag %0d, expected phase %0d mag %0d",
                 cycle, $signed(driven_i[slot]), $signed(driven_q[slot]), out_phase, out_mag,
                 expected[slot][31:16], expected[slot][15:0]);
    end
  endtask

  task automatic apply(input int i, input int q);
    int slot;
    @(negedge clk);
    check_output();
    slot = cycle % HISTORY;
    in_i = 16'(i);
    in_q = 16'(q);
    driven_i[slot] = 16'(i);
    driven_q[slot] = 16'(q);
    expected[slot] = reference(i, q);
    cycle++;
  endtask

  task automatic drain();
    repeat (CORDIC_LATENCY) apply(0, 0);
  endtask

  // Exact latency
  // A lone vector between zeros must show in cycle n + CORDIC_LATENCY and in
  // no other cycle.
  task automatic check_latency();
    logic [31:0] pulse;
    int          seen;
    pulse = reference(12345, -6789);
    repeat (CORDIC_LATENCY + 2) apply(0, 0);
    apply(12345, -6789);
    seen = 0;
    for (int k = 1; k <= CORDIC_LATENCY + 2; k++) begin
      apply(0, 0);
      if ({out_phase, out_mag} === pulse) begin
        seen++;
        if (k != CORDIC_LATENCY) begin
          errors++;
          $display("LATENCY vector seen after %0d cycles", k);
        end
      end
    end
    if (seen == 0) begin
      errors++;
      $display("LATENCY vector not seen");
    end
  endtask

  // Range sweep
  // Runs the reference alone over every input pair in [low, high] on both
  // axes, I split into slices so that several runs can share the work, and
  // reports the peaks against the 20-bit datapath.
  task automatic sweep(input int low, input int high, input int slice, input int slices);
    logic [31:0] unused;
    int          span;
    int          first;
    int          last;
    span = (high - low + slices) / slices;
    first = low + slice * span;
    last = first + span - 1 < high ? first + span - 1 : high;
    peak_x = 0;
    peak_y = 0;
    peak_product = 0;
    for (int i = first; i <= last; i++) begin
      for (int q = low; q <= high; q++) begin
        unused = reference(i, q);
      end
    end
    $display("SWEEP I %0d to %0d, Q %0d to %0d: peak |x| %0d, peak |y| %0d, peak x * 39797 %0d (mag %0d)",
             first, last, low, high, peak_x, peak_y, peak_product, peak_product >>> 18);
    if (peak_x > DATAPATH_MAX || peak_y > DATAPATH_MAX) begin
      errors++;
      $display("SWEEP datapath overflow");
    end
    if (peak_product >= 64'd1 << 34) begin
      errors++;
      $display("SWEEP product overflow");
    end
  endtask

  // Angle table and gain
  task automatic check_constants();
    real gain;
    for (int k = 0; k < 16; k++) begin
      longint angle;
      angle = longint'($atan(2.0 ** (-k)) * 65536.0 / (2.0 * 3.14159265358979323846));
      if (angle != ANGLE[k]) begin
        errors++;
        $display("ANGLE A(%0d) = %0d, formula gives %0d", k, ANGLE[k], angle);
      end
    end
    gain = 1.0;
    for (int k = 0; k < 16; k++) gain = gain * $sqrt(1.0 + 2.0 ** (-2 * k));
    if (int'(65536.0 / gain) != 39797) begin
      errors++;
      $display("GAIN 1/K gives %0d, not 39797", int'(65536.0 / gain));
    end
  endtask

  int     seed;
  int     random_count;
  int     sweep_low;
  int     sweep_high;
  int     slice;
  int     slices;
  int     group_start;

  task automatic report_group(input string name);
    $display("GROUP %-12s %0d vectors, %0d errors so far", name, cycle - group_start, errors);
    group_start = cycle;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("random=%d", random_count)) random_count = 500000;
    void'($urandom(seed));

    if ($test$plusargs("sweep")) begin
      if (!$value$plusargs("sweep_low=%d", sweep_low)) sweep_low = -FULL_SCALE;
      if (!$value$plusargs("sweep_high=%d", sweep_high)) sweep_high = FULL_SCALE;
      if (!$value$plusargs("slice=%d", slice)) slice = 0;
      if (!$value$plusargs("slices=%d", slices)) slices = 1;
      sweep(sweep_low, sweep_high, slice, slices);
      if (errors != 0) $fatal(1, "FAIL sweep");
      $display("PASS sweep");
      $finish;
    end

    check_constants();
    group_start = 0;

    check_latency();
    report_group("latency");

    // Corners
    apply(0, 0);
    for (int i = -1; i <= 1; i++) begin
      for (int q = -1; q <= 1; q++) begin
        apply(i * FULL_SCALE, q * FULL_SCALE);
        apply(i, q);
      end
    end
    report_group("corners");

    // Axes and diagonals at every magnitude, with neighbours one step off
    for (int a = 1; a <= FULL_SCALE; a++) begin
      apply(a, 0);
      apply(-a, 0);
      apply(0, a);
      apply(0, -a);
      apply(a, a);
      apply(a, -a);
      apply(-a, a);
      apply(-a, -a);
      apply(a, 1);
      apply(a, -1);
      apply(-a, 1);
      apply(-a, -1);
      apply(1, a);
      apply(-1, a);
      apply(1, -a);
      apply(-1, -a);
    end
    report_group("axes");

    // Small vectors, all of them
    for (int i = -48; i <= 48; i++) begin
      for (int q = -48; q <= 48; q++) begin
        apply(i, q);
      end
    end
    report_group("small");

    // Random in range
    repeat (random_count) begin
      apply($urandom_range(2 * FULL_SCALE) - FULL_SCALE, $urandom_range(2 * FULL_SCALE) - FULL_SCALE);
    end
    report_group("random");

    // Full 16-bit range, beyond what the accumulators give
    for (int i = -1; i <= 1; i++) begin
      for (int q = -1; q <= 1; q++) begin
        apply(i * 32767, q * 32767);
        apply(i < 0 ? -32768 : i * 32767, q < 0 ? -32768 : q * 32767);
      end
    end
    repeat (random_count / 10) begin
      apply(int'($signed(16'($urandom))), int'($signed(16'($urandom))));
    end
    report_group("full range");

    drain();
    $display("PEAK |x| %0d, |y| %0d over the vectors applied", peak_x, peak_y);
    $display("CHECKED %0d outputs, %0d errors, seed %0d", checked, errors, seed);
    if (errors != 0) $fatal(1, "FAIL dml_cordic");
    $display("PASS dml_cordic");
    $finish;
  end

endmodule
