// Memory subsystem bench: accumulator, twelve bank slices, readout
module tb_memory;
  import dml_pkg::*;

  localparam int MAX_BANDS = 64;
  localparam int LAST_PIXEL = PIXELS - 1;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Configuration
  logic        cfg_enable;
  logic        lane_enable = 1'b0;
  logic [47:0] cfg_sched = 48'h0000_EA62_D951_C840;
  logic [2:0]  cfg_active = 3'b111;

  // Pixel source
  logic               px_valid = 1'b0;
  logic signed [12:0] px_d = '0;
  logic [3:0]         px_pass = '0;
  logic               px_first = 1'b0;
  logic               px_ready;
  logic               band_abort = 1'b0;
  int                 px_band = 0;
  int                 px_index = 0;

  // Units
  logic                  last_pass_op;
  logic                  last_pass_start;
  logic                  readout_abort;
  logic                  read_pending;
  logic [10:0]           read_next;
  logic                  read_request;
  logic                  read_grant;
  logic [2:0]            bus_acc_valid;
  logic [2:0][1:0]       bus_acc_slot;
  logic [2:0][1:0]       bus_acc_bank;
  logic [2:0][8:0]       bus_acc_addr;
  logic [2:0]            bus_acc_first;
  logic [2:0]            bus_acc_half;
  logic [2:0][12:0]      bus_acc_term;
  logic [2:0]            bus_read_valid;
  logic [2:0][1:0]       bus_read_bank;
  logic [2:0][8:0]       bus_read_addr;
  logic                  stall;
  logic                  accumulating;
  logic [2:0][3:0][31:0] bank_data;
  logic                  pop = 1'b0;
  logic [47:0]           cordic_i;
  logic [47:0]           cordic_q;
  logic                  out_valid;
  logic                  out_first;
  logic                  out_last;
  logic                  band_done;
  logic                  readout_busy;

  dml_accum u_accum (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .cfg_enable      (cfg_enable),
    .cfg_sched       (cfg_sched),
    .cfg_active      (cfg_active),
    .cfg_token       (1'b1),
    .px_valid        (px_valid),
    .px_d            (px_d),
    .px_pass         (px_pass),
    .px_first        (px_first),
    .px_ready        (px_ready),
    .band_abort      (band_abort),
    .last_pass_op    (last_pass_op),
    .last_pass_start (last_pass_start),
    .readout_abort   (readout_abort),
    .read_pending    (read_pending),
    .read_next       (read_next),
    .read_request    (read_request),
    .read_grant      (read_grant),
    .bus_acc_valid   (bus_acc_valid),
    .bus_acc_slot    (bus_acc_slot),
    .bus_acc_bank    (bus_acc_bank),
    .bus_acc_addr    (bus_acc_addr),
    .bus_acc_first   (bus_acc_first),
    .bus_acc_half    (bus_acc_half),
    .bus_acc_term    (bus_acc_term),
    .bus_read_valid  (bus_read_valid),
    .bus_read_bank   (bus_read_bank),
    .bus_read_addr   (bus_read_addr),
    .stall           (stall),
    .accumulating    (accumulating)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      dml_bank #(.SLOT(s), .BANK(b)) u_bank (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .scan_hold  (1'b0),
        .acc_valid  (bus_acc_valid[s]),
        .acc_slot   (bus_acc_slot[s]),
        .acc_bank   (bus_acc_bank[s]),
        .acc_addr   (bus_acc_addr[s]),
        .acc_first  (bus_acc_first[s]),
        .acc_half   (bus_acc_half[s]),
        .acc_term   (bus_acc_term[s]),
        .read_valid (bus_read_valid[s]),
        .read_bank  (bus_read_bank[s]),
        .read_addr  (bus_read_addr[s]),
        .read_data  (bank_data[s][b])
      );
    end
  end

  dml_readout u_readout (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_active      (cfg_active),
    .last_pass_op    (last_pass_op),
    .last_pass_start (last_pass_start),
    .readout_abort   (readout_abort),
    .read_pending    (read_pending),
    .read_next       (read_next),
    .read_request    (read_request),
    .read_grant      (read_grant),
    .bank_data       (bank_data),
    .pop             (pop),
    .cordic_i        (cordic_i),
    .cordic_q        (cordic_q),
    .out_valid       (out_valid),
    .out_first       (out_first),
    .out_last        (out_last),
    .band_done       (band_done),
    .busy            (readout_busy)
  );

  // Error count and scoreboard state
  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Expected words, {I, Q} per band, slot and pixel
  logic [31:0] expected [MAX_BANDS][SLOTS][PIXELS];
  int          band_abort_pass [MAX_BANDS];
  int          band_abort_pixel [MAX_BANDS];
  int          band_words [MAX_BANDS];
  bit          band_last_seen [MAX_BANDS];
  bit          band_read_ended [MAX_BANDS];
  int          bands = 0;

  // Stimulus queue
  typedef struct {
    bit                 abort;
    bit                 join_next;
    bit                 disable_lane;
    logic signed [12:0] d;
    logic [3:0]         pass;
    bit                 first;
    int                 band;
    int                 index;
  } item_t;

  item_t queue [$];
  int    gap_percent = 0;

  // Source: one item per cycle at most, a pixel held until taken
  int disable_cycles = 0;

  assign cfg_enable = lane_enable && disable_cycles == 0;

  always @(posedge clk) begin
    band_abort <= 1'b0;
    if (disable_cycles > 0) begin
      disable_cycles <= disable_cycles - 1;
    end
    // A disable ends the band through the ingest's abort, two edges after cfg_enable falls, when
    // the ingest's copy of the enable has fallen too
    if (disable_cycles == 4) begin
      band_abort <= 1'b1;
    end
    if (!rst_n) begin
      px_valid <= 1'b0;
    end else if (!px_valid || px_ready) begin
      px_valid <= 1'b0;
      if (queue.size() != 0 && disable_cycles == 0 && ($urandom_range(99) >= gap_percent || queue[0].abort)) begin
        item_t item;
        item = queue.pop_front();
        if (item.abort) begin
          if (item.disable_lane) begin
            disable_cycles <= 5;
          end else begin
            band_abort <= 1'b1;
          end
          if (item.join_next && queue.size() != 0) begin
            item = queue.pop_front();
          end
        end
        if (!item.abort) begin
          px_valid <= 1'b1;
          px_d <= item.d;
          px_pass <= item.pass;
          px_first <= item.first;
          px_band <= item.band;
          px_index <= item.index;
        end
      end
    end
  end

  // Readout band: the band whose pass 11 pixel 0 was taken last
  int readout_band = -1;
  always @(posedge clk) begin
    if (px_valid && px_ready && px_pass == 4'd11 && px_index == 0) begin
      readout_band <= px_band;
    end
  end

  // Reads in flight, in grant order
  typedef struct {
    int band;
    int pixel;
  } read_t;

  read_t reads [$];
  int    last_read_pixel = -1;
  int    last_read_band = -1;

  always @(posedge clk) begin
    if (rst_n && read_grant) begin
      read_t entry;
      entry.band = readout_band;
      entry.pixel = int'(read_next);
      if (entry.band != last_read_band) begin
        if (entry.pixel != 0) fail($sformatf("band %0d read starts at pixel %0d", entry.band, entry.pixel));
      end else if (entry.pixel != last_read_pixel + 1) begin
        fail($sformatf("band %0d read of pixel %0d after %0d", entry.band, entry.pixel, last_read_pixel));
      end
      if (band_abort_pass[entry.band] == 11 && entry.pixel >= band_abort_pixel[entry.band]) begin
        fail($sformatf("band %0d read of pixel %0d past its abort", entry.band, entry.pixel));
      end
      last_read_band <= entry.band;
      last_read_pixel <= entry.pixel;
      reads.push_back(entry);
    end
  end

  // CORDIC stand-in: the words delayed by the CORDIC latency
  logic [CORDIC_LATENCY-1:0][47:0] delay_i;
  logic [CORDIC_LATENCY-1:0][47:0] delay_q;
  always @(posedge clk) begin
    delay_i <= {delay_i[CORDIC_LATENCY-2:0], cordic_i};
    delay_q <= {delay_q[CORDIC_LATENCY-2:0], cordic_q};
  end

  // Word check and output FIFO model with a random sink. In the directed
  // mode the sink starves the readout late in pass 11 and then returns one
  // credit so that a read is requested in the cycle where the loop issued
  // three cycles earlier, in the last pass or the first pass 0 pixels, writes
  // the read's bank. The readout registers pop before it counts the credit,
  // so pop rises as the pixel before the target is taken, and the request is
  // checked three cycles later.
  int fifo_count = 0;
  int pop_percent = 100;
  int sink_stop = 0;
  bit directed = 1'b0;
  bit starving = 1'b0;
  int target = -1;
  int check_cycle = -1;
  int directed_boundaries = 0;
  int directed_refusals = 0;

  function automatic int taken_index();
    if (!(px_valid && px_ready)) return -1;
    if (px_pass == 4'd11) return px_index;
    if (px_pass == 4'd0 && px_band == readout_band + 1) return PIXELS + px_index;
    return -1;
  endfunction

  always @(posedge clk) begin
    int count;
    count = fifo_count;
    if (pop) count--;
    if (!rst_n) count = 0;
    if (rst_n && out_valid) begin
      read_t entry;
      count++;
      if (count > OUT_DEPTH) fail("output FIFO overflow");
      if (reads.size() == 0) begin
        fail("word with no read");
      end else begin
        entry = reads.pop_front();
        checks++;
        if (out_first != (entry.pixel == 0)) fail($sformatf("first flag wrong at pixel %0d", entry.pixel));
        if (out_last != (entry.pixel == LAST_PIXEL)) fail($sformatf("last flag wrong at pixel %0d", entry.pixel));
        for (int s = 0; s < SLOTS; s++) begin
          logic [31:0] word;
          logic [31:0] want;
          word = {delay_i[CORDIC_LATENCY-1][16*s +: 16], delay_q[CORDIC_LATENCY-1][16*s +: 16]};
          want = cfg_active[s] ? expected[entry.band][s][entry.pixel] : 32'd0;
          if (word !== want) begin
            fail($sformatf("band %0d slot %0d pixel %0d: read %08h, expected %08h", entry.band, s, entry.pixel, word, want));
          end
        end
        band_words[entry.band]++;
        if (out_last) band_last_seen[entry.band] = 1'b1;
      end
    end
    fifo_count <= count;
    if (directed && taken_index() == 1500) begin
      starving <= 1'b1;
    end
    if (directed && taken_index() == 1900) begin
      int bank;
      int offset;
      bank = int'(read_next[1:0]);
      offset = (bank == 0) ? 4 : ((bank == 3) ? 3 : bank + 4 * (directed_boundaries % 2));
      target <= PIXELS - 3 + offset;
    end
    if (!rst_n) begin
      pop <= 1'b0;
    end else if (int'(cycle) == check_cycle) begin
      directed_boundaries++;
      if (read_request && !read_grant) directed_refusals++;
    end
    if (starving && taken_index() == target - 1) begin
      starving <= 1'b0;
      pop <= count > 0;
      check_cycle <= int'(cycle) + 3;
    end else if (starving && queue.size() == 0 && !px_valid && !accumulating) begin
      starving <= 1'b0;
      pop <= 1'b0;
    end else if (starving || sink_stop > 0) begin
      if (sink_stop > 0) sink_stop <= sink_stop - 1;
      pop <= 1'b0;
    end else if (rst_n) begin
      pop <= count > 0 && $urandom_range(99) < pop_percent;
    end
  end

  // Port 0 of every macro: predicted uses from the bus against the pins
  int meets = 0;
  for (genvar s = 0; s < SLOTS; s++) begin : g_port_slot
    for (genvar b = 0; b < BANKS; b++) begin : g_port_bank
      int       uses [8];
      bit       write [8];
      bit       from_readout [8];
      bit [8:0] address [8];

      always @(posedge clk) begin
        int now;
        logic csb;
        logic web;
        logic [8:0] pin_address;
        now = cycle % 8;
        csb = g_slot[s].g_bank[b].u_bank.u_sram.u_macro.csb0;
        web = g_slot[s].g_bank[b].u_bank.u_sram.u_macro.web0;
        pin_address = g_slot[s].g_bank[b].u_bank.u_sram.u_macro.addr0;
        if (rst_n) begin
          if (uses[now] > 1) begin
            meets++;
            fail($sformatf("slot %0d bank %0d: %0d port 0 uses in one cycle", s, b, uses[now]));
          end
          if (uses[now] == 0 && csb == 1'b0) begin
            fail($sformatf("slot %0d bank %0d: macro selected with no operation", s, b));
          end
          if (uses[now] == 1) begin
            if (csb != 1'b0 || web != !write[now] || pin_address != address[now]) begin
              fail($sformatf("slot %0d bank %0d: pins csb %0b web %0b address %0d, expected %s of %0d", s, b, csb, web,
                             pin_address, write[now] ? "write" : "read", address[now]));
            end
          end
        end
        uses[now] = 0;
        if (bus_acc_valid[s] && bus_acc_slot[s] == 2'(s) && bus_acc_bank[s] == 2'(b)) begin
          if (!bus_acc_first[s]) begin
            uses[(now + 1) % 8]++;
            write[(now + 1) % 8] = 1'b0;
            address[(now + 1) % 8] = bus_acc_addr[s];
            from_readout[(now + 1) % 8] = 1'b0;
          end
          uses[(now + 4) % 8]++;
          write[(now + 4) % 8] = 1'b1;
          address[(now + 4) % 8] = bus_acc_addr[s];
          from_readout[(now + 4) % 8] = 1'b0;
        end
        if (bus_read_valid[s] && bus_read_bank[s] == 2'(b)) begin
          uses[(now + 1) % 8]++;
          write[(now + 1) % 8] = 1'b0;
          address[(now + 1) % 8] = bus_read_addr[s];
          from_readout[(now + 1) % 8] = 1'b1;
        end
      end
    end
  end

  // Coverage of the hazards the arbiter and interlock guard
  int cover_cross_slot_refusal = 0;
  int cover_boundary_reads = 0;
  int cover_reads_in_next_pass0 = 0;
  int cover_stall_cycles = 0;
  int cover_loop_busy = 0;
  int cover_readout_aborts = 0;
  int cover_words_of_aborted = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (read_request && !read_grant && u_accum.history_valid[2] && u_accum.history_slot[2] != u_accum.slot) begin
        cover_cross_slot_refusal++;
      end
      if (read_grant && u_accum.pass == 4'd0 && u_accum.pixel < 11'd8 && u_accum.in_band) begin
        cover_boundary_reads++;
      end
      if (read_grant && u_accum.in_band && u_accum.pass == 4'd0) begin
        cover_reads_in_next_pass0++;
      end
      if (stall) cover_stall_cycles++;
      if (px_valid && u_accum.want && u_accum.loop_busy) cover_loop_busy++;
      if (readout_abort && read_pending) cover_readout_aborts++;
    end
  end

  // Band generation
  function automatic logic [3:0] nibble(logic [47:0] sched, int pass);
    return sched[4*pass +: 4];
  endfunction

  function automatic logic [47:0] random_schedule(int quads0, int quads1, int quads2);
    logic [3:0] entries [$];
    logic [47:0] sched;
    int quads [3];
    quads[0] = quads0;
    quads[1] = quads1;
    quads[2] = quads2;
    for (int s = 0; s < 3; s++) begin
      for (int q = 0; q < quads[s]; q++) begin
        for (int phase = 0; phase < 4; phase++) begin
          entries.push_back({2'(phase), 2'(s)});
        end
      end
    end
    entries.shuffle();
    sched = '0;
    for (int p = 0; p < PASSES; p++) begin
      sched[4*p +: 4] = entries[p];
    end
    return sched;
  endfunction

  // One band into the queue; abort_pass < 0 for a complete band
  task automatic add_band(int abort_pass, int abort_pixel, bit join_next, bit disable_lane);
    int band;
    int sum_i [SLOTS][PIXELS];
    int sum_q [SLOTS][PIXELS];
    bit stopped;
    band = bands;
    bands++;
    band_abort_pass[band] = abort_pass;
    band_abort_pixel[band] = abort_pixel;
    for (int s = 0; s < SLOTS; s++) begin
      for (int p = 0; p < PIXELS; p++) begin
        sum_i[s][p] = 0;
        sum_q[s][p] = 0;
      end
    end
    stopped = 1'b0;
    for (int pass = 0; pass < PASSES && !stopped; pass++) begin
      logic [3:0] entry;
      int slot;
      int phase;
      entry = nibble(cfg_sched, pass);
      slot = int'(entry[1:0]);
      phase = int'(entry[3:2]);
      for (int p = 0; p < PIXELS && !stopped; p++) begin
        item_t item;
        int d;
        int mode;
        if (pass == abort_pass && p == abort_pixel) begin
          item.abort = 1'b1;
          item.join_next = join_next;
          item.disable_lane = disable_lane;
          item.band = band;
          queue.push_back(item);
          stopped = 1'b1;
          break;
        end
        // Full-scale pixels check the range of the sums
        mode = $urandom_range(19);
        if (mode == 0) begin
          d = (phase == 0 || phase == 1) ? 4095 : -4095;
        end else if (mode == 1) begin
          d = (phase == 0 || phase == 1) ? -4095 : 4095;
        end else begin
          d = int'($urandom_range(8190)) - 4095;
        end
        if (phase == 0) sum_i[slot][p] += d;
        if (phase == 2) sum_i[slot][p] -= d;
        if (phase == 1) sum_q[slot][p] += d;
        if (phase == 3) sum_q[slot][p] -= d;
        item.abort = 1'b0;
        item.join_next = 1'b0;
        item.disable_lane = 1'b0;
        item.d = 13'(d);
        item.pass = 4'(pass);
        item.first = p == 0;
        item.band = band;
        item.index = p;
        queue.push_back(item);
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int p = 0; p < PIXELS; p++) begin
        expected[band][s][p] = {16'(sum_i[s][p]), 16'(sum_q[s][p])};
      end
    end
  endtask

  // Sink stops that delay the readout across the pass 11 to pass 0 boundary
  int stop_at_pixel = -1;
  int stop_length = 0;
  always @(posedge clk) begin
    if (stop_at_pixel >= 0 && px_valid && px_ready && px_pass == 4'd11 && px_index == stop_at_pixel) begin
      sink_stop <= stop_length;
    end
  end

  task automatic configure(logic [47:0] sched, logic [2:0] active);
    @(negedge clk);
    lane_enable = 1'b0;
    @(negedge clk);
    cfg_sched = sched;
    cfg_active = active;
    @(negedge clk);
    lane_enable = 1'b1;
  endtask

  task automatic wait_idle();
    while (queue.size() != 0 || px_valid || accumulating || readout_busy || reads.size() != 0 || fifo_count != 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  // Bands complete or aborted: words and flags per band
  task automatic check_bands(int from, string phase);
    for (int band = from; band < bands; band++) begin
      if (band_abort_pass[band] < 0) begin
        if (band_words[band] != PIXELS || !band_last_seen[band]) begin
          fail($sformatf("%s: band %0d gave %0d words, last %0b", phase, band, band_words[band], band_last_seen[band]));
        end
      end else if (band_abort_pass[band] == 11) begin
        if (band_words[band] > band_abort_pixel[band] || band_last_seen[band]) begin
          fail($sformatf("%s: aborted band %0d gave %0d words", phase, band, band_words[band]));
        end
        cover_words_of_aborted += band_words[band];
      end else if (band_abort_pass[band] == PASSES) begin
        // Cut by a reset: its words before the reset were checked one by one
      end else if (band_words[band] != 0) begin
        fail($sformatf("%s: band %0d aborted in pass %0d gave words", phase, band, band_abort_pass[band]));
      end
    end
  endtask

  task automatic report(string phase, int from, int start_cycle, int start_stalls);
    $display("%-34s bands %0d-%0d  cycles %0d  stalls %0d  errors %0d", phase, from, bands - 1, cycle - start_cycle,
             cover_stall_cycles - start_stalls, errors);
  endtask

  // Phases
  initial begin
    int from;
    int start_cycle;
    int start_stalls;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int band = 0; band < MAX_BANDS; band++) begin
      band_abort_pass[band] = -1;
      band_words[band] = 0;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    configure(48'h0000_EA62_D951_C840, 3'b111);

    // Full rate, default schedule: no stall, one pixel a cycle
    from = bands;
    start_cycle = cycle;
    start_stalls = cover_stall_cycles;
    for (int i = 0; i < 3; i++) add_band(-1, 0, 1'b0, 1'b0);
    wait_idle();
    check_bands(from, "full rate");
    if (cover_stall_cycles != start_stalls) fail("stalls at full rate");
    report("full rate, three frequencies", from, start_cycle, start_stalls);

    // Sink at one word in two cycles meets the window
    from = bands;
    start_cycle = cycle;
    start_stalls = cover_stall_cycles;
    pop_percent = 50;
    for (int i = 0; i < 3; i++) add_band(-1, 0, 1'b0, 1'b0);
    wait_idle();
    check_bands(from, "half-rate sink");
    report("half-rate sink", from, start_cycle, start_stalls);

    // Random gaps, back-pressure, aborts in a middle pass and in pass 11
    from = bands;
    start_cycle = cycle;
    start_stalls = cover_stall_cycles;
    configure(random_schedule(1, 1, 1), 3'b111);
    gap_percent = 15;
    pop_percent = 35;
    add_band(-1, 0, 1'b0, 1'b0);
    add_band(5, 1 + $urandom_range(1800), 1'b0, 1'b0);
    add_band(-1, 0, 1'b0, 1'b0);
    add_band(11, 600 + $urandom_range(1000), 1'b0, 1'b0);
    add_band(-1, 0, 1'b0, 1'b0);
    add_band(0, 4 * $urandom_range(450) + 1, 1'b1, 1'b0);
    add_band(-1, 0, 1'b0, 1'b0);
    wait_idle();
    check_bands(from, "three frequencies, aborts");
    report("three frequencies, gaps, aborts", from, start_cycle, start_stalls);

    // Two frequencies, quads (1, 2, 0)
    from = bands;
    start_cycle = cycle;
    start_stalls = cover_stall_cycles;
    configure(random_schedule(1, 2, 0), 3'b011);
    gap_percent = 10;
    pop_percent = 30;
    add_band(-1, 0, 1'b0, 1'b0);
    add_band(11, 1 + $urandom_range(400), 1'b1, 1'b0);
    add_band(-1, 0, 1'b0, 1'b0);
    add_band(3, 1 + $urandom_range(1800), 1'b0, 1'b0);
    add_band(-1, 0, 1'b0, 1'b0);
    wait_idle();
    check_bands(from, "quads (1, 2, 0)");
    report("two frequencies (1, 2, 0)", from, start_cycle, start_stalls);

    // Two frequencies, quads (2, 1, 0), enable cleared in pass 11
    from = bands;
    start_cycle = cycle;
    start_stalls = cover_stall_cycles;
    configure(random_schedule(2, 1, 0), 3'b011);
    gap_percent = 5;
    pop_percent = 60;
    add_band(-1, 0, 1'b0, 1'b0);
    add_band(11, 1200 + $urandom_range(500), 1'b0, 1'b1);
    add_band(-1, 0, 1'b0, 1'b0);
    add_band(-1, 0, 1'b0, 1'b0);
    wait_idle();
    check_bands(from, "quads (2, 1, 0)");
    report("two frequencies (2, 1, 0)", from, start_cycle, start_stalls);

    // Readout held back across the pass 11 to pass 0 boundary by sink stops
    // late in pass 11, then a sink taking words at random
    from = bands;
    start_cycle = cycle;
    start_stalls = cover_stall_cycles;
    configure(48'h0000_EA62_D951_C840, 3'b111);
    gap_percent = 2;
    for (int i = 0; i < 8; i++) begin
      add_band(-1, 0, 1'b0, 1'b0);
    end
    for (int i = 0; i < 8; i++) begin
      while (readout_band != from + i) @(posedge clk);
      stop_at_pixel = 1780 + 16 * i;
      stop_length = 40 + 18 * i;
      pop_percent = 40 + 20 * (i % 4);
    end
    stop_at_pixel = -1;
    wait_idle();
    check_bands(from, "boundary");
    report("readout late across the boundary", from, start_cycle, start_stalls);

    // Directed reads against the last pass 11 writes and the first pass 0
    // writes, with the slot changing at the boundary
    from = bands;
    start_cycle = cycle;
    start_stalls = cover_stall_cycles;
    gap_percent = 0;
    pop_percent = 70;
    directed = 1'b1;
    for (int i = 0; i < 12; i++) begin
      add_band(-1, 0, 1'b0, 1'b0);
    end
    wait_idle();
    directed = 1'b0;
    check_bands(from, "directed boundary");
    if (directed_boundaries < 11 || directed_refusals != directed_boundaries) begin
      fail($sformatf("directed boundary reads: %0d of %0d refused", directed_refusals, directed_boundaries));
    end
    report("directed reads at the boundary", from, start_cycle, start_stalls);

    // Core reset with a band in readout and words in flight
    from = bands;
    start_cycle = cycle;
    start_stalls = cover_stall_cycles;
    configure(random_schedule(1, 1, 1), 3'b111);
    gap_percent = 5;
    pop_percent = 60;
    add_band(-1, 0, 1'b0, 1'b0);
    add_band(-1, 0, 1'b0, 1'b0);
    while (!(readout_band == from + 1 && read_pending && read_next > 11'd600)) @(negedge clk);
    rst_n = 1'b0;
    queue.delete();
    band_abort_pass[from + 1] = PASSES;
    repeat (8) @(negedge clk);
    reads.delete();
    rst_n = 1'b1;
    add_band(-1, 0, 1'b0, 1'b0);
    add_band(-1, 0, 1'b0, 1'b0);
    wait_idle();
    check_bands(from, "core reset");
    report("core reset in pass 11", from, start_cycle, start_stalls);

    // Slow sink: the interlock holds the accumulator
    from = bands;
    start_cycle = cycle;
    start_stalls = cover_stall_cycles;
    configure(random_schedule(1, 1, 1), 3'b111);
    gap_percent = 3;
    pop_percent = 20;
    for (int i = 0; i < 3; i++) add_band(-1, 0, 1'b0, 1'b0);
    wait_idle();
    check_bands(from, "slow sink");
    if (cover_stall_cycles == start_stalls) fail("slow sink gave no stall");
    report("slow sink", from, start_cycle, start_stalls);

    $display("coverage: cross-slot refusals %0d, reads in first pass 0 cycles %0d, reads during next pass 0 %0d",
             cover_cross_slot_refusal, cover_boundary_reads, cover_reads_in_next_pass0);
    $display("coverage: stall cycles %0d, loop waits after abort %0d, readout aborts %0d, words of aborted bands %0d",
             cover_stall_cycles, cover_loop_busy, cover_readout_aborts, cover_words_of_aborted);
    $display("coverage: directed boundary reads %0d, refused as required %0d", directed_boundaries, directed_refusals);
    $display("words checked %0d, port 0 meets %0d, errors %0d", checks, meets, errors);
    if (errors == 0) begin
      $display("memory bench: 1 passed, 0 failed");
    end else begin
      $display("memory bench: 0 passed, 1 failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(400_000_000);
    $display("ERROR: timeout");
    $display("memory bench: 0 passed, 1 failed");
    $finish;
  end

endmodule
