// Pulse simulation of the clock controllers and the hclk test mux
`timescale 1ns / 1ps

module tb_pulse;

  localparam realtime CORE_PERIOD = 8.888;
  localparam realtime FS_PERIOD = 10.0;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime CORE_PHASE = 1.0;
  localparam realtime FS_PHASE = 2.345;
  localparam realtime STEP = 0.25;
  localparam int      SHIFT_PULSES = 3;
  localparam int      HCLK_CAPTURE_PULSES = 2;

  // Tester's spacing: four cycles of both functional clocks before scan_en
  // rises, and scan_en low for eight cycles of the slower one
  localparam realtime GATE_WAIT = 4 * FS_PERIOD;
  localparam realtime CAPTURE_HOLD = 8 * FS_PERIOD;
  localparam realtime SHIFT_TIME = 10.0 + SHIFT_PULSES * SCAN_PERIOD;
  localparam realtime FUNCTIONAL_TIME = 100.0;

  logic core_clk = 1'b0;
  logic fs_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n = 1'b1;
  wire  core_out;
  wire  fs_out;
  wire  hclk_out;

  pulse_dut dut (.*);

  // Netlist runs with delays widen the tolerance (+tolerance=NS) and take
  // each output's insertion delay off its edges (+deskew), measured on the
  // functional clock before the checks start
  realtime tolerance = 0.01;
  bit      deskew = 1'b0;
  realtime latency[3] = '{0.0, 0.0, 0.0};

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0t: %s", $realtime, text);
    end
  endfunction

  // Clocks
  initial begin
    #(CORE_PHASE);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(FS_PHASE);
    forever begin
      fs_clk = 1'b1;
      #(FS_PERIOD / 2);
      fs_clk = 1'b0;
      #(FS_PERIOD / 2);
    end
  end

  // hclk runs free outside the test session; in it the tester gives pulses
  bit hclk_run = 1'b1;

  initial begin
    #0.5;
    forever begin
      if (hclk_run) begin
        hclk = 1'b1;
        #(HCLK_PERIOD / 2);
        hclk = 1'b0;
        #(HCLK_PERIOD / 2);
      end else begin
        #0.5;
      end
    end
  end

  // Edge records. Outputs 0, 1 and 2 are the core and fs controllers and the
  // hclk mux; 3 and 4 are the sources scan_clk and hclk.
  localparam int OUTPUTS = 5;

  realtime rises[OUTPUTS][$];
  realtime last_edge[OUTPUTS];
  realtime narrowest[OUTPUTS];
  string   names[OUTPUTS];
  bit      checking = 1'b0;

  initial begin
    names = '{"core controller", "fs controller", "hclk mux", "scan_clk", "hclk"};
    narrowest = '{CORE_PERIOD / 2, FS_PERIOD / 2, HCLK_PERIOD / 2, SCAN_PERIOD / 2, HCLK_PERIOD / 2};
    foreach (last_edge[i]) begin
      last_edge[i] = -1.0;
    end
  end

  // A high or low time shorter than the narrower half period of the two
  // clocks that meet at an output is a glitch
  function automatic void note_edge(int which, logic level);
    realtime now;
    now = which < 3 ? $realtime - latency[which] : $realtime;
    if (!checking) begin
      return;
    end
    if (level !== 1'b0 && level !== 1'b1) begin
      fail($sformatf("%s output is %b", names[which], level));
      return;
    end
    if (last_edge[which] >= 0.0 && now - last_edge[which] < narrowest[which] - tolerance) begin
      fail($sformatf("%s: %s time of %0.3f ns", names[which], level ? "low" : "high", now - last_edge[which]));
    end
    last_edge[which] = now;
    if (level) begin
      rises[which].push_back(now);
    end
  endfunction

  always @(core_out) note_edge(0, core_out);
  always @(fs_out) note_edge(1, fs_out);
  always @(hclk_out) note_edge(2, hclk_out);
  always @(scan_clk) note_edge(3, scan_clk);
  always @(hclk) note_edge(4, hclk);

  // Time helpers
  function automatic realtime aligned(realtime earliest, realtime period, realtime phase, realtime offset);
    realtime count;
    count = $ceil((earliest - phase - offset) / period - 1.0e-9);
    return phase + offset + count * period;
  endfunction

  function automatic bit on_edge(realtime t, realtime period, realtime phase);
    realtime cycles;
    cycles = (t - phase) / period;
    return (cycles - $floor(cycles + 0.5)) * period < 0.001 && (cycles - $floor(cycles + 0.5)) * period > -0.001;
  endfunction

  function automatic int count_rises(int which, realtime start, realtime stop);
    int count;
    count = 0;
    for (int i = 0; i < rises[which].size(); i++) begin
      if (rises[which][i] >= start && rises[which][i] < stop) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic realtime rise(int which, realtime start, int number);
    int seen;
    seen = 0;
    for (int i = 0; i < rises[which].size(); i++) begin
      if (rises[which][i] >= start) begin
        if (seen == number) begin
          return rises[which][i];
        end
        seen++;
      end
    end
    return -1.0;
  endfunction

  // The rises of an output in [start, stop) are those of a source
  function automatic void same_rises(int which, int source, realtime start, realtime stop, string window);
    int count;
    count = count_rises(which, start, stop);
    if (count != count_rises(source, start, stop)) begin
      fail($sformatf("%s, %s: %0d rises where %s had %0d", names[which], window, count, names[source],
                     count_rises(source, start, stop)));
      return;
    end
    for (int i = 0; i < count; i++) begin
      if (rise(which, start, i) - rise(source, start, i) > tolerance ||
          rise(source, start, i) - rise(which, start, i) > tolerance) begin
        fail($sformatf("%s, %s: rise at %0.3f ns, %s at %0.3f ns", names[which], window,
                       rise(which, start, i), names[source], rise(source, start, i)));
      end
    end
  endfunction

  // Every rising edge of the functional clock in [start, stop) reaches the output
  function automatic void follows_clock(int which, realtime period, realtime phase, realtime start, realtime stop,
                                        string window);
    int      count;
    realtime clock_edge;
    count = 0;
    clock_edge = aligned(start, period, phase, 0.0);
    while (clock_edge < stop) begin
      if (rise(which, clock_edge - tolerance, 0) < 0.0 || rise(which, clock_edge - tolerance, 0) > clock_edge + tolerance) begin
        fail($sformatf("%s, %s: clock clock_edge at %0.3f ns missing", names[which], window, clock_edge));
        return;
      end
      count++;
      clock_edge += period;
    end
    if (count_rises(which, start, stop) != count) begin
      fail($sformatf("%s, %s: %0d rises for %0d clock edges", names[which], window,
                     count_rises(which, start, stop), count));
    end
  endfunction

  int  captures_checked = 0;
  real first_pulse_min[2] = '{100.0, 100.0};
  real first_pulse_max[2] = '{0.0, 0.0};

  // Controller checks over one tester sequence
  function automatic void check_controller(int which, realtime period, realtime phase, realtime base,
                                           realtime test_on, realtime shift_on, realtime capture, realtime shift_again,
                                           realtime last_capture, realtime test_off, realtime stop);
    realtime last;
    int      count;

    follows_clock(which, period, phase, base, test_on, "functional");

    // test_mode rise: the gate closes within three functional cycles
    count = count_rises(which, test_on, shift_on);
    last = count > 0 ? rise(which, test_on, count - 1) : -1.0;
    if (last < test_on + 2 * period - tolerance || last > test_on + 3 * period + tolerance) begin
      fail($sformatf("%s: last pulse %0.3f ns after test_mode rose", names[which], last - test_on));
    end else begin
      follows_clock(which, period, phase, test_on, last + tolerance, "closing");
    end

    same_rises(which, 3, shift_on, capture, "first shift");
    check_capture(which, period, phase, capture, shift_again);
    same_rises(which, 3, shift_again, last_capture, "second shift");
    check_capture(which, period, phase, last_capture, test_off);

    // test_mode fall: the gate opens again within four functional cycles
    last = rise(which, test_off, 0);
    if (last < test_off || last > test_off + 4 * period + tolerance) begin
      fail($sformatf("%s: first pulse %0.3f ns after test_mode fell", names[which], last - test_off));
    end else begin
      follows_clock(which, period, phase, last - tolerance, stop, "reopened");
      if (count_rises(which, test_off, last - tolerance) != 0) begin
        fail($sformatf("%s: pulse before the gate reopened", names[which]));
      end
    end
  endfunction

  // Exactly two functional pulses, a period apart, three to four functional
  // cycles after scan_en falls
  function automatic void check_capture(int which, realtime period, realtime phase, realtime start, realtime stop);
    realtime first;
    realtime second;
    captures_checked++;
    if (count_rises(which, start, stop) != 2) begin
      fail($sformatf("%s: %0d capture pulses", names[which], count_rises(which, start, stop)));
      return;
    end
    first = rise(which, start, 0);
    second = rise(which, start, 1);
    if (first < start + 3 * period - tolerance || first > start + 4 * period + tolerance) begin
      fail($sformatf("%s: first capture pulse %0.3f ns after scan_en fell", names[which], first - start));
    end
    if ((first - start) / period < first_pulse_min[which]) begin
      first_pulse_min[which] = (first - start) / period;
    end
    if ((first - start) / period > first_pulse_max[which]) begin
      first_pulse_max[which] = (first - start) / period;
    end
    if (second - first > period + tolerance || second - first < period - tolerance) begin
      fail($sformatf("%s: capture pulses %0.3f ns apart", names[which], second - first));
    end
    if (!on_edge(first, period, phase) || !on_edge(second, period, phase)) begin
      fail($sformatf("%s: capture pulse off the functional clock", names[which]));
    end
  endfunction

  // Tester
  task automatic wait_until(realtime t);
    if (t > $realtime) begin
      #(t - $realtime);
    end
  endtask

  task automatic scan_pulses(int count);
    #10.0;
    repeat (count) begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2);
    end
  endtask

  task automatic hclk_pulses(int count);
    #(HCLK_PERIOD);
    repeat (count) begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2);
    end
  endtask

  task automatic scan_en_to(logic value);
    if (scan_clk !== 1'b0 || hclk !== 1'b0) begin
      fail("scan_en changed with scan_clk or hclk high");
    end
    scan_en = value;
  endtask

  task automatic measure_latency(int which);
    realtime source_rise;
    latency[which] = -1.0;
    fork
      begin
        case (which)
          0: @(posedge core_clk);
          1: @(posedge fs_clk);
          default: @(posedge hclk);
        endcase
        source_rise = $realtime;
        case (which)
          0: @(posedge core_out);
          1: @(posedge fs_out);
          default: @(posedge hclk_out);
        endcase
        latency[which] = $realtime - source_rise;
      end
      #(10 * HCLK_PERIOD);
    join_any
    disable fork;
    if (latency[which] < 0.0) begin
      fail($sformatf("%s: no rise within %0.1f ns of its clock", names[which], 10 * HCLK_PERIOD));
      latency[which] = 0.0;
    end else begin
      $display("%s: insertion delay %0.3f ns", names[which], latency[which]);
    end
  endtask

  int sequences = 0;

  // One pass through the tester's order, each pin change at the given offset
  // from a rising clock_edge of the aligned clock
  task automatic tester_sequence(realtime period, realtime phase, realtime offset);
    realtime base;
    realtime test_on;
    realtime shift_on;
    realtime capture;
    realtime shift_again;
    realtime last_capture;
    realtime test_off;
    realtime stop;

    base = $realtime;
    test_on = aligned(base + 20.0, period, phase, offset);
    wait_until(test_on);
    test_mode = 1'b1;
    hclk_run = 1'b0;

    shift_on = aligned(test_on + GATE_WAIT, period, phase, offset);
    wait_until(shift_on);
    scan_en_to(1'b1);
    scan_pulses(SHIFT_PULSES);

    capture = aligned(shift_on + SHIFT_TIME, period, phase, offset);
    wait_until(capture);
    scan_en_to(1'b0);
    hclk_pulses(HCLK_CAPTURE_PULSES);

    shift_again = aligned(capture + CAPTURE_HOLD, period, phase, offset);
    wait_until(shift_again);
    scan_en_to(1'b1);
    scan_pulses(SHIFT_PULSES);

    last_capture = aligned(shift_again + SHIFT_TIME, period, phase, offset);
    wait_until(last_capture);
    scan_en_to(1'b0);
    hclk_pulses(HCLK_CAPTURE_PULSES);

    test_off = aligned(last_capture + CAPTURE_HOLD, period, phase, offset);
    wait_until(test_off);
    test_mode = 1'b0;
    #10.0;
    hclk_run = 1'b1;

    stop = test_off + FUNCTIONAL_TIME;
    wait_until(stop);

    check_controller(0, CORE_PERIOD, CORE_PHASE, base, test_on, shift_on, capture, shift_again, last_capture,
                     test_off, stop);
    check_controller(1, FS_PERIOD, FS_PHASE, base, test_on, shift_on, capture, shift_again, last_capture,
                     test_off, stop);

    // hclk mux: hclk outside shift, scan_clk in shift
    same_rises(2, 4, base, shift_on, "before shift");
    same_rises(2, 3, shift_on, capture, "first shift");
    same_rises(2, 4, capture, shift_again, "capture");
    same_rises(2, 3, shift_again, last_capture, "second shift");
    same_rises(2, 4, last_capture, stop, "last capture and after");
    if (count_rises(2, capture, shift_again) != HCLK_CAPTURE_PULSES) begin
      fail($sformatf("hclk mux: %0d capture pulses", count_rises(2, capture, shift_again)));
    end

    sequences++;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    void'($value$plusargs("tolerance=%f", tolerance));
    deskew = $test$plusargs("deskew");

    // Reset, then let every output settle before the checks start
    #0.1;
    rst_n = 1'b0;
    #50.0;
    rst_n = 1'b1;
    #50.0;
    if (deskew) begin
      for (int which = 0; which < 3; which++) begin
        measure_latency(which);
      end
    end
    checking = 1'b1;
    #50.0;

    for (realtime offset = 0.0; offset < CORE_PERIOD - 1.0e-6; offset += STEP) begin
      tester_sequence(CORE_PERIOD, CORE_PHASE, offset);
    end
    for (realtime offset = 0.0; offset < FS_PERIOD - 1.0e-6; offset += STEP) begin
      tester_sequence(FS_PERIOD, FS_PHASE, offset);
    end

    for (int which = 0; which < 2; which++) begin
      if (first_pulse_max[which] > 0.0) begin
        $display("%s: first capture pulse %0.3f to %0.3f functional cycles after scan_en fell",
                 names[which], first_pulse_min[which], first_pulse_max[which]);
      end
    end
    $display("%0d tester sequences, %0d captures checked, %0d core, %0d fs and %0d hclk mux rises",
             sequences, captures_checked, rises[0].size(), rises[1].size(), rises[2].size());
    if (errors == 0) begin
      $display("PASS tb_pulse");
      $finish;
    end else begin
      $display("FAIL tb_pulse: %0d errors", errors);
      $fatal(1, "tb_pulse failed");
    end
  end

endmodule
