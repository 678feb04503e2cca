// Gated readout, CORDICs and output FIFO beside the folded ones, under random bands, aborts and sinks
`timescale 1ns / 1ps

module tb_lane;
  import dml_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [2:0]            cfg_active = 3'b111;
  logic                  last_pass_op = 1'b0;
  logic                  last_pass_start = 1'b0;
  logic                  readout_abort = 1'b0;
  logic                  read_grant = 1'b0;
  logic [2:0][3:0][31:0] bank_data = '0;
  logic                  word_valid = 1'b0;
  logic [31:0]           word_data = '0;
  logic                  out_ready = 1'b0;

  always #5 clk = ~clk;

  // Folded units
  logic        folded_pending;
  logic [10:0] folded_next;
  logic        folded_request;
  logic [47:0] folded_i;
  logic [47:0] folded_q;
  logic        folded_pixel_valid;
  logic        folded_first;
  logic        folded_last;
  logic        folded_done;
  logic        folded_busy;
  logic [47:0] folded_phase;
  logic [47:0] folded_mag;
  logic        folded_out_valid;
  logic [31:0] folded_out_data;
  logic        folded_pop;

  folded_readout u_folded_readout (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_active      (cfg_active),
    .last_pass_op    (last_pass_op),
    .last_pass_start (last_pass_start),
    .readout_abort   (readout_abort),
    .read_pending    (folded_pending),
    .read_next       (folded_next),
    .read_request    (folded_request),
    .read_grant      (read_grant),
    .bank_data       (bank_data),
    .pop             (folded_pop),
    .cordic_i        (folded_i),
    .cordic_q        (folded_q),
    .out_valid       (folded_pixel_valid),
    .out_first       (folded_first),
    .out_last        (folded_last),
    .band_done       (folded_done),
    .busy            (folded_busy)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_folded
    folded_cordic u_cordic (
      .clk       (clk),
      .in_i      (folded_i[16*s +: 16]),
      .in_q      (folded_q[16*s +: 16]),
      .out_phase (folded_phase[16*s +: 16]),
      .out_mag   (folded_mag[16*s +: 16])
    );
  end

  folded_out u_folded_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (word_valid),
    .in_data   (word_data),
    .out_valid (folded_out_valid),
    .out_ready (out_ready),
    .out_data  (folded_out_data),
    .pop       (folded_pop)
  );

  // Gated units
  logic                      gated_pending;
  logic [10:0]               gated_next;
  logic                      gated_request;
  logic [47:0]               gated_i;
  logic [47:0]               gated_q;
  logic [CORDIC_LATENCY-1:0] gated_stage_valid;
  logic                      gated_pixel_valid;
  logic                      gated_first;
  logic                      gated_last;
  logic                      gated_done;
  logic                      gated_busy;
  logic [47:0]               gated_phase;
  logic [47:0]               gated_mag;
  logic                      gated_out_valid;
  logic [31:0]               gated_out_data;
  logic                      gated_pop;

  dml_readout u_readout (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .cfg_active      (cfg_active),
    .last_pass_op    (last_pass_op),
    .last_pass_start (last_pass_start),
    .readout_abort   (readout_abort),
    .read_pending    (gated_pending),
    .read_next       (gated_next),
    .read_request    (gated_request),
    .read_grant      (read_grant),
    .bank_data       (bank_data),
    .pop             (gated_pop),
    .cordic_i        (gated_i),
    .cordic_q        (gated_q),
    .cordic_valid    (gated_stage_valid),
    .out_valid       (gated_pixel_valid),
    .out_first       (gated_first),
    .out_last        (gated_last),
    .band_done       (gated_done),
    .busy            (gated_busy)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_gated
    dml_cordic u_cordic (
      .clk         (clk),
      .scan_en     (1'b0),
      .stage_valid (gated_stage_valid),
      .in_i        (gated_i[16*s +: 16]),
      .in_q        (gated_q[16*s +: 16]),
      .out_phase   (gated_phase[16*s +: 16]),
      .out_mag     (gated_mag[16*s +: 16])
    );
  end

  dml_out u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (word_valid),
    .in_data   (word_data),
    .out_valid (gated_out_valid),
    .out_ready (out_ready),
    .out_data  (gated_out_data),
    .pop       (gated_pop)
  );

  // Unwrapper in place: the pixel valid after its latency, any data
  logic [UNWRAP_LATENCY-1:0] unwrap_valid = '0;

  always_ff @(posedge clk) begin
    unwrap_valid <= {unwrap_valid[UNWRAP_LATENCY-2:0], folded_pixel_valid};
  end

  // Comparison at each edge
  int     errors = 0;
  longint cycles = 0;
  longint pixels = 0;
  longint words = 0;
  longint bands = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $realtime, text);
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      cycles++;
      if ({gated_pending, gated_next, gated_request, gated_done, gated_busy, gated_pixel_valid}
          !== {folded_pending, folded_next, folded_request, folded_done, folded_busy, folded_pixel_valid})
        fail($sformatf("readout control: pending %b next %0d request %b done %b busy %b valid %b, folded %b %0d %b %b %b %b",
                       gated_pending, gated_next, gated_request, gated_done, gated_busy, gated_pixel_valid,
                       folded_pending, folded_next, folded_request, folded_done, folded_busy, folded_pixel_valid));
      if (folded_pixel_valid) begin
        pixels++;
        if ({gated_first, gated_last, gated_phase, gated_mag} !== {folded_first, folded_last, folded_phase, folded_mag})
          fail($sformatf("pixel %0d: first %b last %b phase %h mag %h, folded %b %b %h %h", pixels,
                         gated_first, gated_last, gated_phase, gated_mag,
                         folded_first, folded_last, folded_phase, folded_mag));
      end
      if ({gated_out_valid, gated_pop} !== {folded_out_valid, folded_pop})
        fail($sformatf("output control: out_valid %b pop %b, folded %b %b",
                       gated_out_valid, gated_pop, folded_out_valid, folded_pop));
      if (folded_out_valid) begin
        if (out_ready) words++;
        if (gated_out_data !== folded_out_data)
          fail($sformatf("output word: %h, folded %h", gated_out_data, folded_out_data));
      end
    end
  end

  // Gate duty in this bench
  localparam int READOUT_GATES = 5 + SLOTS;
  localparam int CORDIC_GATES = CORDIC_LATENCY;
  localparam int OUT_GATES = 2 + OUT_DEPTH - 2;
  logic [READOUT_GATES-1:0] readout_enable;
  logic [CORDIC_GATES-1:0]  cordic_enable;
  logic [OUT_GATES-1:0]     out_enable;
  longint readout_open [READOUT_GATES];
  longint cordic_open [CORDIC_GATES];
  longint out_open [OUT_GATES];
  longint out_valid_cycles = 0;

  assign readout_enable = {u_readout.g_capture[2].u_gate_capture.enable, u_readout.g_capture[1].u_gate_capture.enable,
                           u_readout.g_capture[0].u_gate_capture.enable, u_readout.g_flags[4].u_gate_flags.enable,
                           u_readout.g_flags[3].u_gate_flags.enable, u_readout.g_flags[2].u_gate_flags.enable,
                           u_readout.g_flags[1].u_gate_flags.enable, u_readout.g_flags[0].u_gate_flags.enable};
  assign cordic_enable = {g_gated[0].u_cordic.u_gate_final.enable, g_gated[0].u_cordic.u_gate_partial.enable,
                          g_gated[0].u_cordic.u_gate_last.enable, g_gated[0].u_cordic.g_pair[6].u_gate_pair.enable,
                          g_gated[0].u_cordic.g_pair[5].u_gate_pair.enable, g_gated[0].u_cordic.g_pair[4].u_gate_pair.enable,
                          g_gated[0].u_cordic.g_pair[3].u_gate_pair.enable, g_gated[0].u_cordic.g_pair[2].u_gate_pair.enable,
                          g_gated[0].u_cordic.g_pair[1].u_gate_pair.enable, g_gated[0].u_cordic.u_gate_first.enable,
                          g_gated[0].u_cordic.u_gate_rotate.enable, g_gated[0].u_cordic.u_gate_input.enable};

  for (genvar r = 0; r < OUT_DEPTH - 2; r++) begin : g_row_enable
    assign out_enable[2 + r] = u_out.g_row[r].u_gate_row.enable;
  end
  assign out_enable[1:0] = {u_out.u_gate_prefetch.enable, u_out.u_gate_output.enable};

  always @(posedge clk) begin
    if (rst_n) begin
      for (int g = 0; g < READOUT_GATES; g++) readout_open[g] += longint'(readout_enable[g]);
      for (int g = 0; g < CORDIC_GATES; g++) cordic_open[g] += longint'(cordic_enable[g]);
      for (int g = 0; g < OUT_GATES; g++) out_open[g] += longint'(out_enable[g]);
      if (folded_out_valid) out_valid_cycles++;
    end
  end

  function automatic string percent(longint open);
    return $sformatf("%5.1f%%", 100.0 * real'(open) / real'(cycles));
  endfunction

  task automatic report_duty();
    longint rows;
    rows = 0;
    for (int g = 2; g < OUT_GATES; g++) rows += out_open[g];
    $display("duty in this bench over %0d cycles (pixel valid %s, out_valid %s)", cycles,
             percent(pixels), percent(out_valid_cycles));
    for (int g = 0; g < 5; g++) $display("  readout flags group %0d  %s", g, percent(readout_open[g]));
    for (int s = 0; s < SLOTS; s++) $display("  readout capture slot %0d %s", s, percent(readout_open[5 + s]));
    for (int g = 0; g < CORDIC_GATES; g++) $display("  cordic stage %0d        %s", g + 1, percent(cordic_open[g]));
    $display("  out output register     %s", percent(out_open[0]));
    $display("  out prefetch register   %s", percent(out_open[1]));
    $display("  out storage row, mean   %s", percent(rows / (OUT_GATES - 2)));
  endtask

  // Stimulus
  // Bands of PIXELS pass-11 writes at a random rate, reads granted at a random
  // rate, random sinks, rare aborts, and bands that start before the last one
  // is read out.
  int op_percent = 50;
  int grant_percent = 50;
  int ready_percent = 100;
  int abort_permille = 0;
  int ops_left = 0;
  int gap = 0;
  bit overlap = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin
      last_pass_start <= 1'b0;
      last_pass_op <= 1'b0;
      if (ops_left == 0 && gap == 0 && (!folded_pending || overlap)) begin
        bands++;
        ops_left = PIXELS;
        last_pass_start <= 1'b1;
        last_pass_op <= 1'b1;
        ops_left--;
        gap = $urandom_range(3000, 0);
        if ($urandom_range(3) == 0) cfg_active <= $urandom_range(1) ? 3'b011 : 3'b111;
      end else if (ops_left > 0) begin
        if ($urandom_range(99) < op_percent) begin
          last_pass_op <= 1'b1;
          ops_left--;
        end
      end else if (gap > 0) begin
        gap--;
      end
      readout_abort <= $urandom_range(999999) < abort_permille;
      bank_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                    $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      word_valid <= unwrap_valid[UNWRAP_LATENCY-1];
      word_data <= $urandom;
      out_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // The grant follows the request of the same cycle, as the arbiter's does
  always @(posedge clk) begin
    #1;
    read_grant = rst_n && folded_request && $urandom_range(99) < grant_percent;
  end

  task automatic phase(string name, int op, int grant, int ready, int abort, bit overlapping, int count);
    $display("[%0t] %s", $realtime, name);
    op_percent = op;
    grant_percent = grant;
    ready_percent = ready;
    abort_permille = abort;
    overlap = overlapping;
    repeat (count) @(posedge clk);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    repeat (4) @(posedge clk);
    #2;
    rst_n = 1'b1;

    phase("full rate", 100, 100, 100, 0, 1'b0, 20000);
    phase("grant one in two", 100, 50, 100, 0, 1'b0, 20000);
    phase("sink one in two", 60, 70, 50, 0, 1'b0, 30000);
    phase("sink one in three", 60, 70, 33, 0, 1'b0, 30000);
    phase("slow writes, bursty grants", 20, 20, 90, 0, 1'b0, 30000);
    phase("stopped sink", 100, 100, 0, 0, 1'b0, 3000);
    phase("sink back", 100, 100, 100, 0, 1'b0, 3000);
    phase("aborts", 80, 60, 70, 300, 1'b0, 60000);
    phase("overlapping bands", 100, 60, 80, 0, 1'b1, 30000);

    // Reset in the middle of a band
    #2;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;
    ops_left = 0;
    gap = 0;
    phase("after reset", 70, 60, 60, 50, 1'b0, 30000);

    report_duty();
    $display("%0d cycles, %0d bands, %0d pixels and %0d words compared", cycles, bands, pixels, words);
    if (pixels == 0 || words == 0) fail("no pixel or no word was compared");
    if (errors == 0) begin
      $display("PASS tb_lane");
      $finish;
    end else begin
      $display("FAIL tb_lane: %0d errors", errors);
      $fatal(1, "tb_lane failed");
    end
  end

endmodule
