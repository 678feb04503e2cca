// Unit test of dml_ingest on two unrelated clocks
`timescale 1ns / 1ps

module tb_ingest;
  import dml_pkg::*;

  localparam int LAST_BEAT = BEATS_PER_PASS - 1;
  localparam int LAST_PASS = PASSES - 1;
  localparam int BAND_PIXELS = PASSES * PIXELS;

  typedef struct packed {
    logic [4:0]  tag;
    logic [47:0] data;
  } beat_t;

  typedef struct packed {
    logic               is_abort;
    logic               tag_error;
    logic               first;
    logic               last;
    logic [3:0]         pass;
    logic signed [12:0] d;
    int                 band;
    int                 index;
  } record_t;

  // Settings
  int fs_period_ps = 10000;
  int core_period_ps = 8888;
  int valid_percent = 70;
  int ready_percent = 70;
  realtime fs_half;
  realtime core_half;
  realtime fs_phase = 3.217;
  realtime core_phase = 1.0;

  // Pins
  logic               fs_clk = 1'b0;
  logic               clk = 1'b0;
  logic               fs_raw_rst_n = 1'b1;
  logic               core_raw_rst_n = 1'b1;
  logic               fs_rst_n;
  logic               rst_n;
  logic               fifo_rst_n;
  logic               fs_valid = 1'b0;
  logic               fs_ready;
  logic [47:0]        fs_data = '0;
  logic [4:0]         fs_tag = '0;
  logic               enable = 1'b0;
  logic               px_valid;
  logic signed [12:0] px_d;
  logic [3:0]         px_pass;
  logic               px_first;
  logic               px_ready = 1'b0;
  logic               band_abort;
  logic               tag_error;

  // Resets as at the top: each side of the FIFO sees both resets
  dml_reset_sync u_fs_reset (
    .clk      (fs_clk),
    .rst_n_in (fs_raw_rst_n && core_raw_rst_n),
    .test_mode(1'b0),
    .rst_n_out(fs_rst_n)
  );

  dml_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (core_raw_rst_n),
    .test_mode(1'b0),
    .rst_n_out(rst_n)
  );

  dml_reset_sync u_fifo_reset (
    .clk      (clk),
    .rst_n_in (core_raw_rst_n && fs_raw_rst_n),
    .test_mode(1'b0),
    .rst_n_out(fifo_rst_n)
  );

  dml_ingest u_dut (
    .fs_clk    (fs_clk),
    .fs_rst_n  (fs_rst_n),
    .fs_valid  (fs_valid),
    .fs_ready  (fs_ready),
    .fs_data   (fs_data),
    .fs_tag    (fs_tag),
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .fifo_rst_n(fifo_rst_n),
    .enable    (enable),
    .px_valid  (px_valid),
    .px_d      (px_d),
    .px_pass   (px_pass),
    .px_first  (px_first),
    .px_ready  (px_ready),
    .band_abort(band_abort),
    .tag_error (tag_error)
  );

  // Results
  int errors = 0;
  longint pixels_seen = 0;
  int aborts_seen = 0;
  int tag_errors_seen = 0;
  int bands_seen = 0;
  int dropped_total = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $realtime, text);
    end
  endfunction

  // Reference model of the tag rules, fed with the beats taken at the fs port.
  // It queues the pixels and aborts that the core side must give, in order.
  record_t expected[$];
  bit      model_enabled = 1'b0;
  bit      model_in_band = 1'b0;
  bit      model_next_start;
  int      model_next_pass;
  int      model_count;
  int      model_band = 0;
  int      model_index;

  function automatic void expect_pixel(logic [11:0] tap_a, logic [11:0] tap_b, bit first, int pass, bit last);
    record_t record;
    record = '0;
    record.first = first;
    record.last = last;
    record.pass = 4'(pass);
    record.d = 13'(tap_a) - 13'(tap_b);
    record.band = model_band;
    record.index = model_index;
    model_index++;
    expected.push_back(record);
  endfunction

  function automatic void expect_abort(bit with_tag_error);
    record_t record;
    record = '0;
    record.is_abort = 1'b1;
    record.tag_error = with_tag_error;
    record.band = model_band;
    expected.push_back(record);
  endfunction

  function automatic void model_accept(beat_t beat);
    int  pass;
    bit  start;
    bit  last;
    pass = int'(beat.tag[3:0]);
    start = beat.tag[4];
    last = pass == LAST_PASS && model_count == LAST_BEAT;
    expect_pixel(beat.data[11:0], beat.data[23:12], start, pass, 1'b0);
    expect_pixel(beat.data[35:24], beat.data[47:36], 1'b0, pass, last);
    if (model_count == LAST_BEAT) begin
      model_count = 0;
      model_next_start = 1'b1;
      model_next_pass = pass + 1;
      if (pass == LAST_PASS) begin
        model_in_band = 1'b0;
      end
    end else begin
      model_count++;
      model_next_start = 1'b0;
      model_next_pass = pass;
    end
  endfunction

  function automatic void model_push(beat_t beat);
    if (!model_enabled) begin
      return;
    end
    if (model_in_band) begin
      if (beat.tag[4] == model_next_start && int'(beat.tag[3:0]) == model_next_pass) begin
        model_accept(beat);
        return;
      end
      expect_abort(1'b1);
      model_in_band = 1'b0;
    end
    if (beat.tag == 5'b1_0000) begin
      model_band++;
      model_index = 0;
      model_count = 0;
      model_in_band = 1'b1;
      model_accept(beat);
    end
  endfunction

  // Enable cleared or fs reset: the band in progress ends with an abort
  function automatic void model_interrupt();
    if (model_in_band) begin
      expect_abort(1'b0);
      model_in_band = 1'b0;
    end
  endfunction

  function automatic void model_core_reset();
    expected.delete();
    model_in_band = 1'b0;
    model_enabled = 1'b0;
  endfunction

  // Checker
  // An abort may drop pixels of its band that were taken into the FIFO but not
  // yet sent: at most one, held in the pixel register, after a tag error.
  function automatic void observe_pixel();
    record_t record;
    if (expected.size() == 0) begin
      fail($sformatf("pixel d=%0d pass=%0d first=%0d with none expected", px_d, px_pass, px_first));
      return;
    end
    record = expected.pop_front();
    if (record.is_abort) begin
      fail($sformatf("pixel where an abort of band %0d was expected", record.band));
      return;
    end
    if (px_d !== record.d || px_pass !== record.pass || px_first !== record.first) begin
      fail($sformatf("band %0d pixel %0d: got d=%0d pass=%0d first=%0d, expected d=%0d pass=%0d first=%0d",
                     record.band, record.index, px_d, px_pass, px_first, record.d, record.pass, record.first));
    end
    pixels_seen++;
    if (record.last) begin
      bands_seen++;
    end
    if (record.band == measured_band && record.index == 0) begin
      measure_start = core_cycle;
    end
    if (record.band == measured_band && record.last) begin
      measured_cycles = int'(core_cycle - measure_start) + 1;
    end
    if (record.band == watched_band && record.index == BAND_PIXELS - 2) begin
      watch_hit = 1'b1;
    end
  endfunction

  function automatic void observe_abort(bit with_tag_error);
    record_t record;
    int      dropped;
    dropped = 0;
    aborts_seen++;
    if (with_tag_error) begin
      tag_errors_seen++;
    end
    while (expected.size() > 0 && !expected[0].is_abort) begin
      record = expected.pop_front();
      dropped++;
    end
    if (expected.size() == 0) begin
      fail($sformatf("band_abort (tag_error=%0d) with none expected", with_tag_error));
      return;
    end
    record = expected.pop_front();
    if (record.tag_error != with_tag_error) begin
      fail($sformatf("band %0d: abort with tag_error=%0d, expected %0d", record.band, with_tag_error, record.tag_error));
    end
    if (with_tag_error && dropped > 1) begin
      fail($sformatf("band %0d: tag error dropped %0d pixels", record.band, dropped));
    end
    dropped_total += dropped;
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("fs_period_ps=%d", fs_period_ps));
    void'($value$plusargs("core_period_ps=%d", core_period_ps));
    void'($value$plusargs("valid=%d", valid_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    fs_half = fs_period_ps / 2000.0;
    core_half = core_period_ps / 2000.0;
    fork
      begin
        #(fs_phase);
        forever begin
          fs_clk = ~fs_clk;
          #(fs_half);
        end
      end
      begin
        #(core_phase);
        forever begin
          clk = ~clk;
          #(core_half);
        end
      end
    join_none
  end

  // A point in time at least 0.3 ns from every clock edge, for the
  // asynchronous resets, so that each side sees them at a definite edge
  function automatic realtime edge_distance(realtime phase, realtime half);
    realtime offset;
    offset = $realtime - phase;
    offset = offset - half * $floor(offset / half);
    return (offset < half - offset) ? offset : half - offset;
  endfunction

  task automatic quiet_point();
    while (edge_distance(fs_phase, fs_half) < 0.3 || edge_distance(core_phase, core_half) < 0.3) begin
      #0.05;
    end
  endtask

  // Producer
  beat_t  send_queue[$];
  beat_t  shown;
  bit     shown_valid = 1'b0;
  longint pushes = 0;
  longint fs_cycle = 0;

  always @(posedge fs_clk) begin
    // At the first edge the flops still hold their random start values
    fs_cycle++;
    if (fs_ready && !(fs_raw_rst_n && core_raw_rst_n) && fs_cycle > 1) begin
      fail("fs_ready high during a reset");
    end
    if (fs_valid && fs_ready) begin
      model_push(shown);
      shown_valid = 1'b0;
      pushes++;
    end
    if (!shown_valid && send_queue.size() > 0) begin
      shown = send_queue.pop_front();
      shown_valid = 1'b1;
    end
    if (shown_valid && $urandom_range(99) < valid_percent) begin
      fs_valid <= 1'b1;
      fs_tag <= shown.tag;
      fs_data <= shown.data;
    end else begin
      fs_valid <= 1'b0;
      fs_tag <= 5'($urandom);
      fs_data <= {16'($urandom), $urandom};
    end
  end

  // Consumer
  longint core_cycle = 0;
  int     measured_band = -1;
  longint measure_start = 0;
  int     measured_cycles = 0;
  int     watched_band = -1;
  bit     watch_hit = 1'b0;
  bit     watch_disable = 1'b0;
  int     ready_hold = 0;
  event   watch_event;
  bit     held_valid = 1'b0;
  logic [17:0] held;

  always @(posedge clk) begin
    core_cycle++;
    if (rst_n) begin
      if (tag_error && !band_abort) begin
        fail("tag_error without band_abort");
      end
      if (band_abort && px_valid) begin
        fail("px_valid in the cycle of band_abort");
      end
      if (held_valid && !band_abort && !(px_valid && {px_d, px_pass, px_first} == held)) begin
        fail("pixel changed or withdrawn before px_ready");
      end
      if (band_abort) begin
        observe_abort(tag_error);
      end
      if (px_valid && px_ready) begin
        observe_pixel();
      end
      // Behind the watched band's last beat: hold px_ready low, so that its
      // last pixel waits in the pixel register, and interrupt the lane now
      if (watch_hit) begin
        watch_hit = 1'b0;
        watched_band = -1;
        ready_hold = 20;
        if (watch_disable) begin
          enable_request = 1'b0;
        end
        -> watch_event;
      end
      held_valid = px_valid && !px_ready;
      held = {px_d, px_pass, px_first};
    end else begin
      held_valid = 1'b0;
    end
    if (enable_request != enable && rst_n) begin
      enable <= enable_request;
      if (!enable_request) begin
        model_interrupt();
      end
      model_enabled = enable_request;
    end
    if (ready_hold > 0) begin
      ready_hold--;
      px_ready <= 1'b0;
    end else begin
      px_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // Pointer crossings: a synchronized pointer must always be a value that the
  // other side really held. Under the metastable synchronizer model this
  // holds only for a pointer that changes one bit at a time.
  localparam int HISTORY = 8;

  logic [4:0] write_sent;
  logic [4:0] write_seen;
  logic [4:0] read_sent;
  logic [4:0] read_seen;
  logic [4:0] write_history[$] = '{5'd0};
  logic [4:0] read_history[$] = '{5'd0};

  for (genvar i = 0; i < 5; i++) begin : g_probe
    assign write_sent[i] = u_dut.g_write_sync[i].u_sync.d;
    assign write_seen[i] = u_dut.g_write_sync[i].u_sync.q;
    assign read_sent[i] = u_dut.g_read_sync[i].u_sync.d;
    assign read_seen[i] = u_dut.g_read_sync[i].u_sync.q;
  end

  always @(write_sent) begin
    write_history.push_back(write_sent);
    if (write_history.size() > HISTORY) begin
      void'(write_history.pop_front());
    end
  end

  always @(read_sent) begin
    read_history.push_back(read_sent);
    if (read_history.size() > HISTORY) begin
      void'(read_history.pop_front());
    end
  end

  function automatic bit in_history(logic [4:0] history[$], logic [4:0] value);
    foreach (history[i]) begin
      if (history[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (fifo_rst_n && !in_history(write_history, write_seen)) begin
      fail($sformatf("core side sees write pointer %b, never sent", write_seen));
    end
  end

  always @(posedge fs_clk) begin
    if (fs_rst_n && !in_history(read_history, read_seen)) begin
      fail($sformatf("fs side sees read pointer %b, never sent", read_seen));
    end
  end

  // Stimulus
  function automatic beat_t make_beat(bit start, int pass);
    beat_t beat;
    beat.tag = {start, 4'(pass)};
    beat.data = {16'($urandom), $urandom};
    return beat;
  endfunction

  // Beats of a band from (first_pass, first_beat) up to, not including, (end_pass, end_beat)
  function automatic void add_band_part(int first_pass, int first_beat, int end_pass, int end_beat);
    int pass;
    int beat;
    pass = first_pass;
    beat = first_beat;
    while (pass < end_pass || (pass == end_pass && beat < end_beat)) begin
      send_queue.push_back(make_beat(beat == 0, pass));
      beat++;
      if (beat == BEATS_PER_PASS) begin
        beat = 0;
        pass++;
      end
    end
  endfunction

  function automatic void add_band();
    add_band_part(0, 0, PASSES, 0);
  endfunction

  function automatic void add_beat(bit start, int pass);
    send_queue.push_back(make_beat(start, pass));
  endfunction

  // Beats that never begin a band
  function automatic void add_junk(int count);
    beat_t beat;
    for (int i = 0; i < count; i++) begin
      beat = make_beat(1'($urandom), int'($urandom_range(15)));
      if (beat.tag == 5'b1_0000) begin
        beat.tag = 5'b0_0000;
      end
      send_queue.push_back(beat);
    end
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_fs(int cycles);
    repeat (cycles) @(posedge fs_clk);
  endtask

  task automatic wait_pushes(longint count);
    int limit;
    limit = 0;
    while (pushes < count && limit < 400000) begin
      @(posedge fs_clk);
      limit++;
    end
    if (pushes < count) begin
      fail($sformatf("fs port stuck at %0d beats, waiting for %0d", pushes, count));
    end
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    while ((send_queue.size() > 0 || shown_valid || expected.size() > 0) && limit < 400000) begin
      @(posedge clk);
      limit++;
    end
    wait_core(100);
    if (send_queue.size() > 0 || shown_valid) begin
      fail($sformatf("producer stuck with %0d beats left", send_queue.size()));
    end
    if (expected.size() > 0) begin
      fail($sformatf("%0d records never came out, first of band %0d index %0d abort=%0d",
                     expected.size(), expected[0].band, expected[0].index, expected[0].is_abort));
    end
  endtask

  // enable changes at a clock edge, as from the register file
  bit enable_request = 1'b0;

  task automatic set_enable(bit value);
    enable_request = value;
    wait_core(2);
  endtask

  task automatic phase(string name);
    $display("[%0t] %s", $realtime, name);
  endtask

  int pixels_before;
  int aborts_before;
  int bands_before;

  task automatic expect_counts(string name, int bands, int aborts);
    if (bands_seen - bands_before != bands || aborts_seen - aborts_before != aborts) begin
      fail($sformatf("%s: %0d bands and %0d aborts, expected %0d and %0d",
                     name, bands_seen - bands_before, aborts_seen - aborts_before, bands, aborts));
    end
    bands_before = bands_seen;
    aborts_before = aborts_seen;
  endtask

  // One band with a tag error, then junk and a clean band
  task automatic tag_error_case(string name, int end_pass, int end_beat, bit start, int pass);
    phase($sformatf("tag error: %s", name));
    add_band_part(0, 0, end_pass, end_beat);
    add_beat(start, pass);
    add_junk(int'($urandom_range(20)));
    add_band();
    drain();
    expect_counts(name, 1, 1);
  endtask

  longint mark;
  realtime released_at;

  // A lane that hangs ends the run
  initial begin
    #50ms;
    fail("watchdog: the run did not finish in 50 ms");
    $display("FAIL tb_ingest: %0d errors", errors);
    $fatal(1, "tb_ingest failed");
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Both resets fall before the first clock edge
    #0.1;
    fs_raw_rst_n = 1'b0;
    core_raw_rst_n = 1'b0;
    #1;
    $display("fs_clk %0d ps, core clock %0d ps, fs_valid %0d%%, px_ready %0d%%",
             fs_period_ps, core_period_ps, valid_percent, ready_percent);

    // Reset
    #(20 * fs_half);
    quiet_point();
    fs_raw_rst_n = 1'b1;
    core_raw_rst_n = 1'b1;
    released_at = $realtime;
    wait (fs_ready === 1'b1);
    if ($realtime - released_at > 4 * 2 * (fs_half > core_half ? fs_half : core_half)) begin
      fail($sformatf("fs_ready rose %0.3f ns after the resets", $realtime - released_at));
    end
    bands_before = 0;
    aborts_before = 0;

    // Disabled: a band start and its beats are discarded
    phase("disabled");
    add_band_part(0, 0, 0, 300);
    wait_pushes(300);
    wait_core(100);
    set_enable(1'b1);
    add_junk(50);
    drain();
    expect_counts("disabled", 0, 0);
    if (pixels_seen != 0) begin
      fail("pixels came out while disabled");
    end

    // Clean bands
    phase("clean bands");
    add_band();
    add_band();
    add_band();
    drain();
    expect_counts("clean bands", 3, 0);

    // Out of a band: junk, a start of another pass after a band
    phase("out of a band");
    add_junk(200);
    add_band();
    add_beat(1'b1, 1);
    add_junk(30);
    add_band();
    drain();
    expect_counts("out of a band", 2, 0);

    // Tag errors
    tag_error_case("start missing on a pass's first beat", 1, 0, 1'b0, 1);
    tag_error_case("pass one beat too long", 2, 0, 1'b0, 1);
    tag_error_case("start of the next pass in mid pass", 1, 500, 1'b1, 2);
    tag_error_case("start of the same pass in mid pass", 1, 300, 1'b1, 1);
    tag_error_case("wrong pass index in mid pass", 2, 700, 1'b0, 3);
    tag_error_case("skipped pass", 1, 0, 1'b1, 2);
    tag_error_case("repeated pass", 2, 0, 1'b1, 1);
    tag_error_case("pass index 12", 11, 0, 1'b1, 12);
    tag_error_case("wrong index on a band's last beat", 11, LAST_BEAT, 1'b0, 10);
    tag_error_case("second beat of a band", 0, 1, 1'b0, 5);

    // A start of pass 0 inside a band is a tag error and begins the next band at once
    phase("tag error: start of pass 0 in mid pass");
    add_band_part(0, 0, 1, 17);
    add_band();
    drain();
    expect_counts("start of pass 0 in mid pass", 1, 1);

    phase("tag error: start of pass 0 on a pass's first beat");
    add_band_part(0, 0, 3, 0);
    add_band();
    drain();
    expect_counts("start of pass 0 on a pass's first beat", 1, 1);

    // Enable cleared in mid band, then set again
    phase("enable cleared in mid band");
    mark = pushes;
    add_band_part(0, 0, 3, 0);
    wait_pushes(mark + 1500);
    set_enable(1'b0);
    wait_core(int'($urandom_range(20, 200)));
    set_enable(1'b1);
    drain();
    add_band();
    drain();
    expect_counts("enable cleared in mid band", 1, 1);

    phase("enable cleared out of a band");
    set_enable(1'b0);
    wait_core(50);
    set_enable(1'b1);
    add_band();
    drain();
    expect_counts("enable cleared out of a band", 1, 0);

    // Enable cleared once the band's last beat is judged: its last pixel still leaves
    phase("enable cleared behind a band's last beat");
    watched_band = model_band + 1;
    watch_disable = 1'b1;
    add_band();
    @(watch_event);
    drain();
    set_enable(1'b1);
    add_band();
    drain();
    expect_counts("enable cleared behind a band's last beat", 2, 0);

    // fs reset in mid band
    phase("fs reset in mid band");
    mark = pushes;
    add_band_part(0, 0, 4, 0);
    wait_pushes(mark + 2000);
    quiet_point();
    fs_raw_rst_n = 1'b0;
    model_interrupt();
    wait_fs(int'($urandom_range(8, 30)));
    quiet_point();
    fs_raw_rst_n = 1'b1;
    add_band();
    drain();
    expect_counts("fs reset in mid band", 1, 1);

    phase("fs reset out of a band");
    quiet_point();
    fs_raw_rst_n = 1'b0;
    model_interrupt();
    wait_fs(10);
    quiet_point();
    fs_raw_rst_n = 1'b1;
    add_band();
    drain();
    expect_counts("fs reset out of a band", 1, 0);

    phase("fs reset behind a band's last beat");
    watched_band = model_band + 1;
    watch_disable = 1'b0;
    add_band();
    @(watch_event);
    quiet_point();
    fs_raw_rst_n = 1'b0;
    model_interrupt();
    wait_fs(10);
    quiet_point();
    fs_raw_rst_n = 1'b1;
    add_band();
    drain();
    expect_counts("fs reset behind a band's last beat", 2, 0);

    // Core reset in mid band. It clears the register file too, so enable
    // comes back low.
    phase("core reset in mid band");
    mark = pushes;
    add_band_part(0, 0, 4, 0);
    wait_pushes(mark + 2500);
    quiet_point();
    core_raw_rst_n = 1'b0;
    enable = 1'b0;
    enable_request = 1'b0;
    model_core_reset();
    wait_core(int'($urandom_range(8, 30)));
    quiet_point();
    core_raw_rst_n = 1'b1;
    wait_core(20);
    set_enable(1'b1);
    add_band();
    drain();
    expect_counts("core reset in mid band", 1, 0);

    // fs reset, then core reset while it lasts
    phase("fs reset and core reset overlapping");
    mark = pushes;
    add_band_part(0, 0, 4, 0);
    wait_pushes(mark + 1000);
    quiet_point();
    fs_raw_rst_n = 1'b0;
    model_interrupt();
    wait_fs(8);
    quiet_point();
    core_raw_rst_n = 1'b0;
    enable = 1'b0;
    enable_request = 1'b0;
    model_core_reset();
    wait_fs(10);
    quiet_point();
    fs_raw_rst_n = 1'b1;
    wait_core(12);
    quiet_point();
    core_raw_rst_n = 1'b1;
    wait_core(20);
    set_enable(1'b1);
    add_band();
    drain();
    expect_counts("fs reset and core reset overlapping", 1, 1);

    // Core reset, then fs reset that outlasts it: the FIFO stays in reset
    // while the core runs, out of a band
    phase("core reset, then fs reset outlasting it");
    mark = pushes;
    add_band_part(0, 0, 4, 0);
    wait_pushes(mark + 1000);
    quiet_point();
    core_raw_rst_n = 1'b0;
    enable = 1'b0;
    enable_request = 1'b0;
    model_core_reset();
    wait_core(5);
    quiet_point();
    fs_raw_rst_n = 1'b0;
    wait_core(10);
    quiet_point();
    core_raw_rst_n = 1'b1;
    wait_core(10);
    set_enable(1'b1);
    wait_fs(20);
    quiet_point();
    fs_raw_rst_n = 1'b1;
    add_band();
    drain();
    expect_counts("core reset, then fs reset outlasting it", 1, 0);

    // Full rate: one pixel a cycle through a whole band
    phase("full rate");
    valid_percent = 100;
    ready_percent = 100;
    measured_band = model_band + 2;
    add_band();
    add_band();
    drain();
    expect_counts("full rate", 2, 0);
    if (measured_cycles != BAND_PIXELS) begin
      fail($sformatf("full rate: band took %0d cycles for %0d pixels", measured_cycles, BAND_PIXELS));
    end else begin
      $display("full rate: %0d pixels in %0d cycles", BAND_PIXELS, measured_cycles);
    end

    // Back to random handshakes
    phase("clean band after all");
    void'($value$plusargs("valid=%d", valid_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    if (valid_percent == 100 && ready_percent == 100) begin
      valid_percent = 70;
      ready_percent = 70;
    end
    add_band();
    drain();
    expect_counts("clean band after all", 1, 0);

    $display("%0d pixels, %0d bands, %0d aborts (%0d tag errors), %0d pixels dropped by aborts",
             pixels_seen, bands_seen, aborts_seen, tag_errors_seen, dropped_total);
    if (errors == 0) begin
      $display("PASS tb_ingest");
      $finish;
    end else begin
      $display("FAIL tb_ingest: %0d errors", errors);
      $fatal(1, "tb_ingest failed");
    end
  end

endmodule
