// Unit bench of the unwrapper against its own reference arithmetic
module tb_unwrap;
  import dml_pkg::*;

  parameter int CANDIDATES = NCAND;
  parameter int ROUNDS = 40;
  parameter int PIXELS = 300;

  localparam longint LATENCY = longint'(CANDIDATES) + 15;
  localparam longint READ_LIMIT = 64;

  // Clock, reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Unit
  logic [2:0]  cfg_active = 3'b111;
  logic [1:0]  cfg_ref_slot = '0;
  logic [1:0]  cfg_ref_quads = 2'd1;
  logic [47:0] cfg_range = '0;
  logic [47:0] cfg_phase_offset = '0;
  logic [23:0] cfg_weight = '0;
  logic [2:0]  cfg_shift = '0;
  logic [15:0] cfg_dist_offset = '0;
  logic [11:0] cfg_amp_threshold = '0;
  logic [31:0] cfg_resid_threshold = '1;
  logic        lat_write = 1'b0;
  logic        lat_read = 1'b0;
  logic [4:0]  lat_cand = '0;
  logic [1:0]  lat_slot = '0;
  logic [17:0] lat_wdata = '0;
  logic        lat_rvalid;
  logic [17:0] lat_rdata;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic [47:0] in_phase = '0;
  logic [47:0] in_mag = '0;
  logic        out_valid;
  logic [31:0] out_data;
  logic        busy;

  dml_unwrap #(
    .CANDIDATES (CANDIDATES)
  ) u_unwrap (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .cfg_active          (cfg_active),
    .cfg_ref_slot        (cfg_ref_slot),
    .cfg_ref_quads       (cfg_ref_quads),
    .cfg_range           (cfg_range),
    .cfg_phase_offset    (cfg_phase_offset),
    .cfg_weight          (cfg_weight),
    .cfg_shift           (cfg_shift),
    .cfg_dist_offset     (cfg_dist_offset),
    .cfg_amp_threshold   (cfg_amp_threshold),
    .cfg_resid_threshold (cfg_resid_threshold),
    .cfg_token           (1'b1),
    .lat_write           (lat_write),
    .lat_read            (lat_read),
    .lat_cand            (lat_cand),
    .lat_slot            (lat_slot),
    .lat_wdata           (lat_wdata),
    .lat_rvalid          (lat_rvalid),
    .lat_rdata           (lat_rdata),
    .in_valid            (in_valid),
    .in_first            (in_first),
    .in_last             (in_last),
    .in_phase            (in_phase),
    .in_mag              (in_mag),
    .out_valid           (out_valid),
    .out_data            (out_data),
    .busy                (busy)
  );

  // Lattice image and statistics
  int lattice [CANDIDATES][3];
  int errors = 0;
  int words = 0;
  int reads = 0;
  int ties = 0;
  int tie_offsets_differ = 0;
  int saturations = 0;
  int clamp_low = 0;
  int clamp_high = 0;
  int amp_saturated = 0;
  int amp_low_count = 0;
  int resid_high_count = 0;
  int two_frequency_words = 0;
  int winner_not_first = 0;

  // Reference arithmetic
  function automatic longint sign_extend(longint value, int bits);
    longint half;
    half = longint'(1) << (bits - 1);
    return ((value & ((half << 1) - 1)) ^ half) - half;
  endfunction

  function automatic logic [31:0] reference(logic [47:0] phase, logic [47:0] mag, bit first, bit last);
    longint slot_distance [3];
    longint delta;
    longint residual;
    longint best_residual;
    longint distance;
    longint amplitude;
    longint weight;
    int best;
    int count_best;
    int pair_i [3];
    int pair_j [3];
    bit tie_differs;
    int ref_slot;
    pair_i = '{0, 0, 1};
    pair_j = '{1, 2, 2};
    ref_slot = int'(cfg_ref_slot);

    for (int s = 0; s < 3; s++) begin
      slot_distance[s] = (((longint'(phase[16*s +: 16]) - longint'(cfg_phase_offset[16*s +: 16])) & 65535)
                          * longint'(cfg_range[16*s +: 16])) >> 16;
    end

    best = 0;
    best_residual = 0;
    count_best = 0;
    tie_differs = 0;
    for (int k = 0; k < CANDIDATES; k++) begin
      residual = 0;
      for (int p = 0; p < 3; p++) begin
        delta = (slot_distance[pair_i[p]] + longint'(lattice[k][pair_i[p]]))
                - (slot_distance[pair_j[p]] + longint'(lattice[k][pair_j[p]]));
        delta = delta >>> cfg_shift;
        if (delta > 2047 || delta < -2047) begin
          saturations++;
        end
        if (delta > 2047) begin
          delta = 2047;
        end
        if (delta < -2047) begin
          delta = -2047;
        end
        if (!cfg_active[2] && p != 0) begin
          delta = 0;
        end
        weight = longint'(cfg_weight[8*p +: 8]);
        residual += weight * delta * delta;
      end
      if (residual > 64'hFFFF_FFFF) begin
        $error("reference residual %0d exceeds 32 bits", residual);
      end
      if (k == 0 || residual < best_residual) begin
        best = k;
        best_residual = residual;
        count_best = 1;
        tie_differs = 0;
      end else if (residual == best_residual) begin
        count_best++;
        if (lattice[k][ref_slot] != lattice[best][ref_slot]) begin
          tie_differs = 1;
        end
      end
    end
    if (count_best > 1) begin
      ties++;
    end
    if (tie_differs) begin
      tie_offsets_differ++;
    end
    if (best != 0) begin
      winner_not_first++;
    end

    distance = slot_distance[ref_slot] + longint'(lattice[best][ref_slot]) + sign_extend(longint'(cfg_dist_offset), 16);
    if (distance < 0) begin
      distance = 0;
      clamp_low++;
    end
    if (distance > 65535) begin
      distance = 65535;
      clamp_high++;
    end

    amplitude = longint'(mag[16*ref_slot +: 16]) >> (cfg_ref_quads == 2 ? 2 : 1);
    if (amplitude > 4095) begin
      amplitude = 4095;
      amp_saturated++;
    end
    if (amplitude < longint'(cfg_amp_threshold)) begin
      amp_low_count++;
    end
    if (best_residual > longint'(cfg_resid_threshold)) begin
      resid_high_count++;
    end
    if (!cfg_active[2]) begin
      two_frequency_words++;
    end

    return {last, first, best_residual > longint'(cfg_resid_threshold), amplitude < longint'(cfg_amp_threshold),
            12'(amplitude), 16'(distance)};
  endfunction

  // Expected words and reads
  typedef struct {
    logic [31:0] word;
    longint      cycle;
  } expect_t;

  expect_t     pending_words [$];
  int          pending_reads [$];
  longint      read_cycles [$];
  longint      cycle = 0;

  // Checker
  always @(posedge clk) begin
    if (rst_n) begin
      if (busy !== (pending_words.size() > 0 && pending_words[0].cycle - LATENCY < cycle)) begin
        $error("cycle %0d: busy %b with %0d words pending", cycle, busy, pending_words.size());
        errors++;
      end

      if (out_valid) begin
        if (pending_words.size() == 0) begin
          $error("cycle %0d: unexpected word %h", cycle, out_data);
          errors++;
        end else begin
          if (pending_words[0].cycle != cycle) begin
            $error("cycle %0d: word expected at cycle %0d", cycle, pending_words[0].cycle);
            errors++;
          end
          if (out_data !== pending_words[0].word) begin
            $error("cycle %0d: word %h, expected %h", cycle, out_data, pending_words[0].word);
            errors++;
          end
          void'(pending_words.pop_front());
          words++;
        end
      end else if (pending_words.size() > 0 && pending_words[0].cycle <= cycle) begin
        $error("cycle %0d: word expected at cycle %0d missing", cycle, pending_words[0].cycle);
        errors++;
        void'(pending_words.pop_front());
      end

      if (lat_rvalid) begin
        if (pending_reads.size() == 0) begin
          $error("cycle %0d: unexpected lattice read data", cycle);
          errors++;
        end else begin
          if (lat_rdata !== 18'(pending_reads[0])) begin
            $error("cycle %0d: lattice read %h, expected %h", cycle, lat_rdata, 18'(pending_reads[0]));
            errors++;
          end
          if (cycle - read_cycles[0] > READ_LIMIT) begin
            $error("cycle %0d: lattice read took %0d cycles", cycle, cycle - read_cycles[0]);
            errors++;
          end
          void'(pending_reads.pop_front());
          void'(read_cycles.pop_front());
          reads++;
        end
      end else if (read_cycles.size() > 0 && cycle - read_cycles[0] > READ_LIMIT) begin
        $error("cycle %0d: lattice read lost", cycle);
        errors++;
        void'(pending_reads.pop_front());
        void'(read_cycles.pop_front());
      end
    end
    cycle++;
  end

  // Drivers change on the falling edge
  task automatic idle_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drained();
    while (pending_words.size() > 0 || pending_reads.size() > 0) begin
      @(negedge clk);
    end
    idle_cycles(2);
  endtask

  task automatic write_lattice(int k, int s, int value);
    @(negedge clk);
    lat_write = 1'b1;
    lat_cand = 5'(k);
    lat_slot = 2'(s);
    lat_wdata = 18'(value);
    lattice[k][s] = int'(sign_extend(longint'(value), 18));
    @(negedge clk);
    lat_write = 1'b0;
    lat_wdata = 18'($urandom);
  endtask

  task automatic read_lattice(int k, int s);
    @(negedge clk);
    lat_read = 1'b1;
    lat_cand = 5'(k);
    lat_slot = 2'(s);
    lat_wdata = 18'($urandom);
    pending_reads.push_back(lattice[k][s]);
    read_cycles.push_back(cycle);
    @(negedge clk);
    lat_read = 1'b0;
  endtask

  task automatic send_pixel(logic [47:0] phase, logic [47:0] mag, bit first, bit last);
    expect_t entry;
    @(negedge clk);
    in_valid = 1'b1;
    in_first = first;
    in_last = last;
    in_phase = phase;
    in_mag = mag;
    entry.word = reference(phase, mag, first, last);
    entry.cycle = cycle + LATENCY;
    pending_words.push_back(entry);
    @(negedge clk);
    in_valid = 1'b0;
    in_first = 1'($urandom);
    in_last = 1'($urandom);
    in_phase = 48'({$urandom, $urandom});
    in_mag = 48'({$urandom, $urandom});
  endtask

  // Back-to-back pixels keep in_valid high across the falling edges
  task automatic send_burst(int count, int style);
    expect_t entry;
    logic [47:0] phase;
    logic [47:0] mag;
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      phase = random_phase(style);
      mag = random_mag(style);
      in_valid = 1'b1;
      in_first = n == 0;
      in_last = n == count - 1;
      in_phase = phase;
      in_mag = mag;
      entry.word = reference(phase, mag, n == 0, n == count - 1);
      entry.cycle = cycle + LATENCY;
      pending_words.push_back(entry);
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  // Stimulus generators
  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [47:0] random_phase(int style);
    logic [47:0] phase;
    longint target;
    longint range;
    phase = 48'({$urandom, $urandom});
    if (style == 1) begin
      target = longint'($urandom) % 65536;
      for (int s = 0; s < 3; s++) begin
        range = longint'(cfg_range[16*s +: 16]);
        if (range != 0) begin
          phase[16*s +: 16] = 16'(((target % range) * 65536) / range + longint'(cfg_phase_offset[16*s +: 16])
                                  + longint'(random_range(-300, 300)));
        end
      end
    end
    if (!cfg_active[2]) begin
      phase[47:32] = '0;
    end
    return phase;
  endfunction

  function automatic logic [47:0] random_mag(int style);
    logic [47:0] mag;
    mag = 48'({$urandom, $urandom});
    if (style == 2 || $urandom % 4 == 0) begin
      for (int s = 0; s < 3; s++) begin
        mag[16*s +: 16] = 16'(random_range(0, 9000));
      end
    end
    if (!cfg_active[2]) begin
      mag[47:32] = '0;
    end
    return mag;
  endfunction

  task automatic random_config(int kind);
    cfg_active = $urandom % 3 == 0 ? 3'b011 : 3'b111;
    cfg_ref_slot = 2'($urandom % (cfg_active[2] ? 3 : 2));
    cfg_ref_quads = $urandom % 2 == 0 ? 2'd1 : 2'd2;
    cfg_range = 48'({$urandom, $urandom});
    cfg_phase_offset = 48'({$urandom, $urandom});
    cfg_weight = 24'($urandom);
    cfg_shift = 3'($urandom);
    cfg_dist_offset = 16'($urandom);
    cfg_amp_threshold = 12'($urandom);
    case ($urandom % 4)
      0: cfg_resid_threshold = 32'($urandom % 100000);
      1: cfg_resid_threshold = $urandom;
      2: cfg_resid_threshold = '0;
      default: cfg_resid_threshold = '1;
    endcase
    if (kind == 1) begin
      cfg_weight = '0;
    end
    if (kind == 2) begin
      cfg_shift = '0;
      cfg_weight = 24'hFFFFFF;
    end
    if (kind == 3) begin
      cfg_range = {16'd6000, 16'd7500, 16'd60000};
      cfg_shift = 3'd4;
    end
  endtask

  // Lattice patterns: 0 random, 1 extremes, 2 wraps of the ranges, 3 repeated rows
  task automatic load_lattice(int pattern);
    int value;
    int copy;
    for (int k = 0; k < CANDIDATES; k++) begin
      copy = int'($urandom % (k + 1));
      for (int s = 0; s < 3; s++) begin
        case (pattern)
          0: value = int'(sign_extend(longint'($urandom), 18));
          1: value = $urandom % 2 == 0 ? 131071 - int'($urandom % 4) : -131072 + int'($urandom % 4);
          2: value = (int'($urandom % 5) - 1) * int'(cfg_range[16*s +: 16]);
          default: value = copy < k ? lattice[copy][s] : int'(sign_extend(longint'($urandom), 18));
        endcase
        if (value > 131071 || value < -131072) begin
          value = int'(sign_extend(longint'(value), 18));
        end
        write_lattice(k, s, value);
      end
    end
  endtask

  task automatic read_all();
    for (int k = 0; k < CANDIDATES; k++) begin
      for (int s = 0; s < 3; s++) begin
        read_lattice(k, s);
      end
    end
  endtask

  // Sequence
  initial begin
    for (int k = 0; k < CANDIDATES; k++) begin
      for (int s = 0; s < 3; s++) begin
        lattice[k][s] = 0;
      end
    end

    idle_cycles(4);
    rst_n = 1'b1;
    idle_cycles(4);

    // Reset value of the lattice
    read_all();
    wait_drained();

    for (int round = 0; round < ROUNDS; round++) begin
      int kind;
      int pattern;
      kind = round % 5;
      pattern = round % 4;
      random_config(kind);
      load_lattice(pattern);
      if (round % 3 == 0) begin
        read_all();
      end
      idle_cycles(CANDIDATES + 2);

      for (int n = 0; n < PIXELS; n++) begin
        if ($urandom % 8 == 0) begin
          send_burst(random_range(2, 40), int'($urandom % 3));
        end else begin
          send_pixel(random_phase(int'($urandom % 3)), random_mag(int'($urandom % 3)), 1'($urandom % 16 == 0),
                     1'($urandom % 16 == 0));
          idle_cycles(random_range(0, 3));
        end
      end
      wait_drained();
    end

    // Lattice writes and reads interleaved with nothing else
    load_lattice(0);
    read_all();
    wait_drained();

    $display("words %0d, lattice reads %0d, errors %0d", words, reads, errors);
    $display("ties %0d (reference offsets differ in %0d), winners above index 0 %0d", ties, tie_offsets_differ,
             winner_not_first);
    $display("saturated differences %0d, distance clamped low %0d high %0d", saturations, clamp_low, clamp_high);
    $display("amplitude saturated %0d, alow %0d, rhigh %0d, two-frequency words %0d", amp_saturated, amp_low_count,
             resid_high_count, two_frequency_words);
    if (errors != 0 || words == 0) begin
      $fatal(1, "FAIL unwrap CANDIDATES=%0d", CANDIDATES);
    end
    $display("PASS unwrap CANDIDATES=%0d", CANDIDATES);
    $finish;
  end

endmodule
