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
  localparam realtime SCAN_ENABLE_SETTLE = SCAN_PERIOD;
  localparam realtime SHIFT_TIME = SCAN_ENABLE_SETTLE + SHIFT_PULSES * SCAN_PERIOD;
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
  wire  core_select;
  wire  fs_select;
  wire  hclk_select;
  wire  core_scan_arrival;
  wire  fs_scan_arrival;
  wire  core_test_arrival;
  wire  fs_test_arrival;
  wire  core_sync_clk;
  wire  fs_sync_clk;
  wire  core_mux_func;
  wire  core_mux_test;
  wire  fs_mux_func;
  wire  fs_mux_test;
  wire  hclk_mux_func;
  wire  hclk_mux_test;

  pulse_dut dut (.*);

  // Netlist runs with delays widen the tolerance (+tolerance=NS) and measure
  // every path's own delay before the checks start (+deskew). An output's
  // edge is judged against the source that drives it, less that source's
  // insertion delay to the output. A pin change is judged from the time it
  // reaches the synchronizer, taken in the frame of the clock's pin.
  realtime tolerance = 0.01;
  bit      deskew = 1'b0;
  realtime latency[3] = '{0.0, 0.0, 0.0};
  realtime scan_latency[3] = '{0.0, 0.0, 0.0};
  realtime sync_latency[2] = '{0.0, 0.0};
  realtime scan_fall_delay[2] = '{0.0, 0.0};
  realtime test_rise_delay[2] = '{0.0, 0.0};
  realtime test_fall_delay[2] = '{0.0, 0.0};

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
  realtime last_rise[OUTPUTS];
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
  // Rises are kept as they occur, and each check takes off the insertion
  // delay of the source it compares them with. The high and low times are
  // those at the output, whichever source drives it.
  function automatic void note_edge(int which, logic level);
    realtime now;
    now = $realtime;
    if (level === 1'b1) begin
      last_rise[which] = now;
    end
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

  // A mux may switch only while both of its inputs are low at its own pins.
  // Otherwise the select, not a clock, makes the output's edge, and the pulse
  // it cuts or starts is judged here rather than against either clock.
  function automatic void note_select(int which, logic select, logic func, logic test);
    if (checking && (func !== 1'b0 || test !== 1'b0)) begin
      fail($sformatf("%s: select went to %b with its functional input %b and scan_clk %b at the mux", names[which],
                     select, func, test));
    end
  endfunction

  always @(core_select) note_select(0, core_select, core_mux_func, core_mux_test);
  always @(fs_select) note_select(1, fs_select, fs_mux_func, fs_mux_test);
  always @(hclk_select) note_select(2, hclk_select, hclk_mux_func, hclk_mux_test);

  // Time helpers
  function automatic realtime aligned(realtime earliest, realtime period, realtime phase, realtime offset);
    realtime count;
    count = $ceil((earliest - phase - offset) / period - 1.0e-9);
    return $floor((phase + offset + count * period) * 1000.0 + 0.5) / 1000.0;
  endfunction

  function automatic bit on_edge(realtime t, realtime period, realtime phase);
    realtime cycles;
    cycles = (t - phase) / period;
    return (cycles - $floor(cycles + 0.5)) * period < 0.001 && (cycles - $floor(cycles + 0.5)) * period > -0.001;
  endfunction

  // Insertion delay from the source to an output: the functional clock's, or
  // scan_clk's where scan is set; none for the sources themselves
  function automatic realtime insertion(int which, bit scan);
    if (which >= 3) begin
      return 0.0;
    end
    return scan ? scan_latency[which] : latency[which];
  endfunction

  // An output's rise less the insertion delay, rounded back to the
  // simulator's 1 ps. Without the rounding, a rise that lands exactly on a
  // window's edge can fall on either side of it by a floating-point step.
  function automatic realtime deskewed(int which, int index, bit scan);
    return $floor((rises[which][index] - insertion(which, scan)) * 1000.0 + 0.5) / 1000.0;
  endfunction

  function automatic int count_rises(int which, realtime start, realtime stop, bit scan = 1'b0);
    int count;
    count = 0;
    for (int i = 0; i < rises[which].size(); i++) begin
      if (deskewed(which, i, scan) >= start && deskewed(which, i, scan) < stop) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic realtime rise(int which, realtime start, int number, bit scan = 1'b0);
    int seen;
    seen = 0;
    for (int i = 0; i < rises[which].size(); i++) begin
      if (deskewed(which, i, scan) >= start) begin
        if (seen == number) begin
          return deskewed(which, i, scan);
        end
        seen++;
      end
    end
    return -1.0;
  endfunction

  // The rises of an output in [start, stop) are those of a source (3 is
  // scan_clk, 4 is hclk)
  function automatic void same_rises(int which, int source, realtime start, realtime stop, string window);
    int count;
    bit scan;
    scan = source == 3;
    count = count_rises(which, start, stop, scan);
    if (count != count_rises(source, start, stop)) begin
      fail($sformatf("%s, %s: %0d rises where %s had %0d", names[which], window, count, names[source],
                     count_rises(source, start, stop)));
      return;
    end
    for (int i = 0; i < count; i++) begin
      if (rise(which, start, i, scan) - rise(source, start, i) > tolerance ||
          rise(source, start, i) - rise(which, start, i, scan) > tolerance) begin
        fail($sformatf("%s, %s: rise at %0.3f ns, %s at %0.3f ns", names[which], window,
                       rise(which, start, i, scan), names[source], rise(source, start, i)));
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
        fail($sformatf("%s, %s: clock edge at %0.3f ns missing", names[which], window, clock_edge));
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
    realtime test_seen;
    int      count;

    follows_clock(which, period, phase, base, test_on, "functional");

    // test_mode rise: the gate closes within three functional cycles
    test_seen = test_on + test_rise_delay[which] - sync_latency[which];
    count = count_rises(which, test_on, shift_on);
    last = count > 0 ? rise(which, test_on, count - 1) : -1.0;
    if (last < test_seen + 2 * period - tolerance || last > test_seen + 3 * period + tolerance) begin
      fail($sformatf("%s: last pulse %0.3f ns after test_mode rose (%0.3f ns after it reached the synchronizer)",
                     names[which], last - test_on, last - test_seen));
    end else begin
      follows_clock(which, period, phase, test_on, last + tolerance, "closing");
    end

    same_rises(which, 3, shift_on, capture, "first shift");
    check_capture(which, period, phase, capture, shift_again);
    same_rises(which, 3, shift_again, last_capture, "second shift");
    check_capture(which, period, phase, last_capture, test_off);

    // test_mode fall: the gate opens again within four functional cycles
    test_seen = test_off + test_fall_delay[which] - sync_latency[which];
    last = rise(which, test_off, 0);
    if (last < test_seen || last > test_seen + 4 * period + tolerance) begin
      fail($sformatf("%s: first pulse %0.3f ns after test_mode fell (%0.3f ns after it reached the synchronizer)",
                     names[which], last - test_off, last - test_seen));
    end else begin
      follows_clock(which, period, phase, last - tolerance, stop, "reopened");
      if (count_rises(which, test_off, last - tolerance) != 0) begin
        fail($sformatf("%s: pulse before the gate reopened", names[which]));
      end
    end
  endfunction

  // Exactly two functional pulses, a period apart, three to four functional
  // cycles after the fall of scan_en reaches the synchronizer
  function automatic void check_capture(int which, realtime period, realtime phase, realtime start, realtime stop);
    realtime first;
    realtime second;
    realtime seen;
    captures_checked++;
    if (count_rises(which, start, stop) != 2) begin
      fail($sformatf("%s: %0d capture pulses", names[which], count_rises(which, start, stop)));
      return;
    end
    first = rise(which, start, 0);
    second = rise(which, start, 1);
    seen = start + scan_fall_delay[which] - sync_latency[which];
    if (first < seen + 3 * period - tolerance || first > seen + 4 * period + tolerance) begin
      fail($sformatf("%s: first capture pulse %0.3f ns after scan_en fell (%0.3f ns after it reached the synchronizer)",
                     names[which], first - start, first - seen));
    end
    if ((first - seen) / period < first_pulse_min[which]) begin
      first_pulse_min[which] = (first - seen) / period;
    end
    if ((first - seen) / period > first_pulse_max[which]) begin
      first_pulse_max[which] = (first - seen) / period;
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
    #(SCAN_ENABLE_SETTLE);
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

  // Pin delays, as the pin's last change to the probe's last change
  localparam int PROBES = 7;

  realtime probe_change[PROBES];
  string   probe_names[PROBES];
  realtime clock_rise[2];

  initial begin
    probe_names = '{"core mux select", "fs mux select", "hclk mux select", "core scan_en synchronizer",
                    "fs scan_en synchronizer", "core test_mode synchronizer", "fs test_mode synchronizer"};
    foreach (probe_change[i]) begin
      probe_change[i] = -1.0;
    end
  end

  always @(core_select) probe_change[0] = $realtime;
  always @(fs_select) probe_change[1] = $realtime;
  always @(hclk_select) probe_change[2] = $realtime;
  always @(core_scan_arrival) probe_change[3] = $realtime;
  always @(fs_scan_arrival) probe_change[4] = $realtime;
  always @(core_test_arrival) probe_change[5] = $realtime;
  always @(fs_test_arrival) probe_change[6] = $realtime;
  always @(posedge core_clk) clock_rise[0] = $realtime;
  always @(posedge fs_clk) clock_rise[1] = $realtime;

  function automatic logic probe_level(int probe);
    case (probe)
      0: return core_select;
      1: return fs_select;
      2: return hclk_select;
      3: return core_scan_arrival;
      4: return fs_scan_arrival;
      5: return core_test_arrival;
      default: return fs_test_arrival;
    endcase
  endfunction

  function automatic realtime probe_delay(int probe, logic value, realtime changed, string pin);
    if (probe_level(probe) !== value || probe_change[probe] < changed) begin
      fail($sformatf("%s: did not follow %s to %b", probe_names[probe], pin, value));
      return 0.0;
    end
    $display("%s: %s %s after %0.3f ns", probe_names[probe], pin, value ? "rise" : "fall",
             probe_change[probe] - changed);
    return probe_change[probe] - changed;
  endfunction

  // The synchronizers' clock pins, from the clock's pin
  task automatic measure_sync_latency(int which);
    sync_latency[which] = -1.0;
    fork
      begin
        if (which == 0) begin
          @(posedge core_sync_clk);
        end else begin
          @(posedge fs_sync_clk);
        end
        sync_latency[which] = $realtime - clock_rise[which];
      end
      #(10 * HCLK_PERIOD);
    join_any
    disable fork;
    if (sync_latency[which] < 0.0) begin
      fail($sformatf("%s: synchronizer clock never rose", names[which]));
      sync_latency[which] = 0.0;
    end else begin
      $display("%s: synchronizer clock insertion delay %0.3f ns", names[which], sync_latency[which]);
    end
  endtask

  // One unchecked pass through the tester's order that measures each pin's
  // delay to where it acts, and scan_clk's insertion delay to each output.
  // Every wait is far longer than any of these delays.
  task automatic measure_test_paths();
    realtime changed;

    test_mode = 1'b1;
    hclk_run = 1'b0;
    changed = $realtime;
    #40.0;
    for (int which = 0; which < 2; which++) begin
      test_rise_delay[which] = probe_delay(5 + which, 1'b1, changed, "test_mode");
    end
    #(GATE_WAIT);

    scan_en = 1'b1;
    changed = $realtime;
    #40.0;
    for (int probe = 0; probe < 5; probe++) begin
      void'(probe_delay(probe, 1'b1, changed, "scan_en"));
    end

    scan_clk = 1'b1;
    changed = $realtime;
    #(SCAN_PERIOD / 2);
    for (int which = 0; which < 3; which++) begin
      if (last_rise[which] < changed) begin
        fail($sformatf("%s: no rise from scan_clk", names[which]));
      end else begin
        scan_latency[which] = last_rise[which] - changed;
        $display("%s: scan_clk insertion delay %0.3f ns", names[which], scan_latency[which]);
      end
    end
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 2);

    scan_en = 1'b0;
    changed = $realtime;
    #40.0;
    for (int probe = 0; probe < 5; probe++) begin
      if (probe >= 3) begin
        scan_fall_delay[probe - 3] = probe_delay(probe, 1'b0, changed, "scan_en");
      end else begin
        void'(probe_delay(probe, 1'b0, changed, "scan_en"));
      end
    end
    #(CAPTURE_HOLD);

    test_mode = 1'b0;
    changed = $realtime;
    #40.0;
    for (int which = 0; which < 2; which++) begin
      test_fall_delay[which] = probe_delay(5 + which, 1'b0, changed, "test_mode");
    end
    #10.0;
    hclk_run = 1'b1;
    #(FUNCTIONAL_TIME);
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
    realtime settle;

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

    // The checks wait until the last clock edge before stop has reached
    // every output
    stop = test_off + FUNCTIONAL_TIME;
    settle = tolerance;
    for (int which = 0; which < 3; which++) begin
      settle = latency[which] > settle - tolerance ? latency[which] + tolerance : settle;
      settle = scan_latency[which] > settle - tolerance ? scan_latency[which] + tolerance : settle;
    end
    wait_until(stop + settle);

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
      for (int which = 0; which < 2; which++) begin
        measure_sync_latency(which);
      end
      measure_test_paths();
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
