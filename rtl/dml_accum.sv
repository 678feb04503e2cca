// Accumulator head: pass schedule, pixel counter, operation bus head with the
// arbiter and the readout interlock, and band abort handling. Each pixel taken
// from the ingest becomes one accumulate operation for its slot and bank; a
// readout read goes out in the same cycle when no loop in flight uses its bank.
// The bus reaches every slice through the same number of stages, one copy per
// slot, so the timing the arbiter sees at the head holds at every slice.
// Pixels come in through a skid register, so px_ready is a flop.
module dml_accum import dml_pkg::*; (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     cfg_enable,
  input  logic [47:0]              cfg_sched,
  input  logic [2:0]               cfg_active,
  input  logic                     cfg_token,

  input  logic                     px_valid,
  input  logic signed [12:0]       px_d,
  input  logic [3:0]               px_pass,
  input  logic                     px_first,
  output logic                     px_ready,
  input  logic                     band_abort,

  output logic                     last_pass_op,
  output logic                     last_pass_start,
  output logic                     readout_abort,
  input  logic                     read_pending,
  input  logic [10:0]              read_next,
  input  logic                     read_request,
  output logic                     read_grant,

  output logic [2:0]               bus_acc_valid,
  output logic [2:0][1:0]          bus_acc_slot,
  output logic [2:0][1:0]          bus_acc_bank,
  output logic [2:0][8:0]          bus_acc_addr,
  output logic [2:0]               bus_acc_first,
  output logic [2:0]               bus_acc_half,
  output logic [2:0][12:0]         bus_acc_term,
  output logic [2:0]               bus_read_valid,
  output logic [2:0][1:0]          bus_read_bank,
  output logic [2:0][8:0]          bus_read_addr,

  output logic                     stall,
  output logic                     accumulating
);

  localparam int LAST_PIXEL = PIXELS - 1;
  localparam int LAST_PASS = PASSES - 1;

  logic               enable;
  logic [47:0]        sched;
  logic [2:0]         active;
  logic               sched_token;
  logic               clk_config;
  logic               clk_first;
  logic               clk_held;
  logic               clk_head;
  logic               clk_read_pixel;
  logic               clk_near_acc;
  logic               clk_near_read;
  logic               clk_bus_acc;
  logic               clk_bus_read;

  logic               held_valid;
  logic signed [12:0] held_d;
  logic [3:0]         held_pass;
  logic               held_first;
  logic               cur_valid;
  logic signed [12:0] cur_d;
  logic [3:0]         cur_pass;
  logic               cur_first;
  logic               take;

  logic [PASSES-1:0]  first_next;
  logic [PASSES-1:0]  first_pass;
  logic               in_band;
  logic               in_band_next;
  logic [3:0]         pass;
  logic [3:0]         pass_next;
  logic [10:0]        pixel;
  logic [10:0]        pixel_next;
  logic [1:0]         slot;
  logic [1:0]         phase;
  logic               first;
  logic [1:0]         bank;
  logic [1:0]         following_slot;
  logic [1:0]         following_phase;
  logic               following_first;
  logic               pass_end;

  logic               start_px;
  logic               drop;
  logic               band_px;
  logic               begin_px;
  logic               want;
  logic               interlock;
  logic               loop_busy;
  logic               issue;
  logic [1:0]         read_bank;

  logic               head_acc_valid;
  logic [8:0]         head_addr;
  logic               head_first;
  logic               head_half;
  logic               head_negate;
  logic signed [12:0] head_d;
  logic               head_read_valid;
  logic [10:0]        head_read_pixel;
  logic [2:0]         history_valid;
  logic [2:0][1:0]    history_slot;
  logic [2:0][1:0]    history_bank;

  logic [2:0]         near_acc_valid;
  logic [2:0][1:0]    near_acc_slot;
  logic [2:0][1:0]    near_acc_bank;
  logic [2:0][8:0]    near_acc_addr;
  logic [2:0]         near_acc_first;
  logic [2:0]         near_acc_half;
  logic [2:0][12:0]   near_acc_term;
  logic [2:0]         near_read_valid;
  logic [2:0][1:0]    near_read_bank;
  logic [2:0][8:0]    near_read_addr;

  // Configuration from the east end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= cfg_enable;
    end
  end

  // The copies load with the register file's update token, and the first-pass
  // flags a cycle later with the token's own copy.
  dml_clock_gate_scan u_gate_config (
    .clk     (clk),
    .enable  (cfg_token),
    .scan_en (scan_en),
    .clk_out (clk_config)
  );

  always_ff @(posedge clk_config) begin
    sched <= cfg_sched;
    active <= cfg_active;
  end

  always_ff @(posedge clk) begin
    sched_token <= cfg_token;
  end

  dml_clock_gate_scan u_gate_first (
    .clk     (clk),
    .enable  (sched_token),
    .scan_en (scan_en),
    .clk_out (clk_first)
  );

  // Schedule decode: a slot's first pass is its lowest pass index
  always_comb begin
    for (int p = 0; p < PASSES; p++) begin
      first_next[p] = 1'b1;
      for (int q = 0; q < p; q++) begin
        if (sched[4*q +: 2] == sched[4*p +: 2]) begin
          first_next[p] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_first) begin
    first_pass <= first_next;
  end

  // A row is 640 = 4 x 160 pixels, so bank = column mod 4 = pixel mod 4 and
  // address = row x 160 + column / 4 = pixel / 4.
  assign bank = pixel[1:0];

  // Skid register
  // A pixel that the head cannot take waits here, and the ingest waits while
  // it is full. A band abort drops it, as the ingest drops its own pixel: it
  // would have been dropped there had it not moved on.
  assign cur_valid = held_valid ? !band_abort : px_valid;
  assign cur_d = held_valid ? held_d : px_d;
  assign cur_pass = held_valid ? held_pass : px_pass;
  assign cur_first = held_valid ? held_first : px_first;
  assign px_ready = !held_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= cur_valid && !take;
    end
  end

  // The skid register is read only while held_valid is set, which only an
  // edge with px_valid high can set, so it loads only with a pixel.
  dml_clock_gate_scan u_gate_held (
    .clk     (clk),
    .enable  (px_valid && !held_valid),
    .scan_en (scan_en),
    .clk_out (clk_held)
  );

  always_ff @(posedge clk_held) begin
    held_d <= px_d;
    held_pass <= px_pass;
    held_first <= px_first;
  end

  // Pixel intake
  // A band ends here only with its last operation or with the ingest's abort.
  // The ingest counts a band complete once it has taken the band's last beat,
  // so a disable after that must not cut the two pixels still on their way. A
  // first pixel that meets a disable begins nothing, and the ingest aborts its
  // band at the same edge. A first pixel that meets the abort of the band
  // before it waits a cycle in the skid register.
  assign start_px = cur_valid && cur_first && cur_pass == 4'd0 && enable;
  assign drop = in_band && band_abort;
  assign band_px = cur_valid && in_band && !drop;
  assign begin_px = start_px && !in_band;
  assign want = band_px || begin_px;

  // Readout interlock: pass 0 of pixel q waits for the read of q
  assign interlock = pass == 4'd0 && read_pending && read_next <= pixel;

  // After an abort the new band can reach a slice whose loop from the dropped
  // band is still running, so an operation waits until the last three
  // operations leave its slot and bank. Within a band this never holds.
  always_comb begin
    loop_busy = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (history_valid[i] && history_slot[i] == slot && history_bank[i] == bank) begin
        loop_busy = 1'b1;
      end
    end
  end

  assign issue = want && !interlock && !loop_busy;
  assign take = cur_valid && !(want && (interlock || loop_busy)) && !(start_px && drop);

  // Arbiter: the readout read uses port 0 of its bank in every active slot
  // now, where loops issued now read and loops issued three cycles ago write.
  assign read_bank = read_next[1:0];
  assign read_grant = read_request
                      && !(issue && bank == read_bank)
                      && !(history_valid[2] && history_bank[2] == read_bank);

  // Band state
  always_comb begin
    in_band_next = in_band;
    pass_next = pass;
    pixel_next = pixel;
    if (drop) begin
      in_band_next = 1'b0;
      pass_next = '0;
      pixel_next = '0;
    end else if (issue) begin
      in_band_next = !(pass == 4'(LAST_PASS) && pixel == 11'(LAST_PIXEL));
      if (pixel == 11'(LAST_PIXEL)) begin
        pixel_next = '0;
        pass_next = (pass == 4'(LAST_PASS)) ? 4'd0 : pass + 4'd1;
      end else begin
        pixel_next = pixel + 11'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_band <= 1'b0;
      pass <= '0;
      pixel <= '0;
    end else begin
      in_band <= in_band_next;
      pass <= pass_next;
      pixel <= pixel_next;
    end
  end

  // Slot and phase of the pass
  // The entry of the pass after this one is looked up ahead, so that the
  // schedule multiplexer is off the issue path. It settles a cycle after each
  // pass change, and the next change is a whole pass later.
  assign pass_end = issue && pixel == 11'(LAST_PIXEL);

  always_ff @(posedge clk) begin
    following_slot <= pass == 4'(LAST_PASS) ? sched[1:0] : sched[4*(pass+4'd1) +: 2];
    following_phase <= pass == 4'(LAST_PASS) ? sched[3:2] : sched[4*(pass+4'd1)+2 +: 2];
    following_first <= pass == 4'(LAST_PASS) ? first_pass[0] : first_pass[pass+4'd1];
  end

  // Out of a band the pass is 0, so the head holds pass 0's entry.
  always_ff @(posedge clk) begin
    if (drop || !in_band) begin
      slot <= sched[1:0];
      phase <= sched[3:2];
      first <= first_pass[0];
    end else if (pass_end) begin
      slot <= following_slot;
      phase <= following_phase;
      first <= following_first;
    end
  end

  // Head and history. The history holds the slot and bank of the last three
  // cycles, valid where an operation was issued.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_acc_valid <= 1'b0;
      head_read_valid <= 1'b0;
      history_valid <= '0;
      last_pass_op <= 1'b0;
      last_pass_start <= 1'b0;
      readout_abort <= 1'b0;
      stall <= 1'b0;
    end else begin
      head_acc_valid <= issue;
      head_read_valid <= read_grant;
      history_valid <= {history_valid[1:0], issue};
      last_pass_op <= issue && pass == 4'(LAST_PASS);
      last_pass_start <= issue && pass == 4'(LAST_PASS) && pixel == 11'd0;
      readout_abort <= drop && pass == 4'(LAST_PASS);
      stall <= want && interlock;
    end
  end

  // An operation can issue only with a pixel at the skid register's output,
  // so the head's gate opens with either valid there, and stays open while
  // the history holds an operation. A history entry is read only where it is
  // valid. The read pixel loads only while a read is pending.
  dml_clock_gate_scan u_gate_head (
    .clk     (clk),
    .enable  (px_valid || held_valid || history_valid[0] || history_valid[1]),
    .scan_en (scan_en),
    .clk_out (clk_head)
  );

  dml_clock_gate_scan u_gate_read_pixel (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .clk_out (clk_read_pixel)
  );

  always_ff @(posedge clk_head) begin
    if (issue) begin
      head_addr <= pixel[10:2];
      head_first <= first;
      head_half <= phase[0];
      head_negate <= phase[1];
      head_d <= cur_d;
    end
    history_slot <= {history_slot[1:0], slot};
    history_bank <= {history_bank[1:0], bank};
  end

  always_ff @(posedge clk_read_pixel) begin
    if (read_grant) begin
      head_read_pixel <= read_next;
    end
  end

  assign accumulating = in_band;

  // Bus stages, one copy per slot. The copies carry equal values and must
  // stay separate flops so that each can sit on the way to its own slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_acc_valid <= '0;
      near_read_valid <= '0;
      bus_acc_valid <= '0;
      bus_read_valid <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        near_acc_valid[s] <= head_acc_valid;
        near_read_valid[s] <= head_read_valid && active[s];
      end
      bus_acc_valid <= near_acc_valid;
      bus_read_valid <= near_read_valid;
    end
  end

  // Each bus stage loads with the valid that enters it, and the slices read
  // an operation or a read only with its valid. The three copies' valids are
  // equal, so one gate serves a stage of all three.
  dml_clock_gate_scan u_gate_near_acc (
    .clk     (clk),
    .enable  (head_acc_valid),
    .scan_en (scan_en),
    .clk_out (clk_near_acc)
  );

  dml_clock_gate_scan u_gate_near_read (
    .clk     (clk),
    .enable  (head_read_valid),
    .scan_en (scan_en),
    .clk_out (clk_near_read)
  );

  dml_clock_gate_scan u_gate_bus_acc (
    .clk     (clk),
    .enable  (near_acc_valid != '0),
    .scan_en (scan_en),
    .clk_out (clk_bus_acc)
  );

  dml_clock_gate_scan u_gate_bus_read (
    .clk     (clk),
    .enable  (near_read_valid != '0),
    .scan_en (scan_en),
    .clk_out (clk_bus_read)
  );

  // Phases 180 and 270 subtract
  always_ff @(posedge clk_near_acc) begin
    for (int s = 0; s < SLOTS; s++) begin
      near_acc_slot[s] <= history_slot[0];
      near_acc_bank[s] <= history_bank[0];
      near_acc_addr[s] <= head_addr;
      near_acc_first[s] <= head_first;
      near_acc_half[s] <= head_half;
      near_acc_term[s] <= head_negate ? -head_d : head_d;
    end
  end

  always_ff @(posedge clk_near_read) begin
    for (int s = 0; s < SLOTS; s++) begin
      near_read_bank[s] <= head_read_pixel[1:0];
      near_read_addr[s] <= head_read_pixel[10:2];
    end
  end

  always_ff @(posedge clk_bus_acc) begin
    bus_acc_slot <= near_acc_slot;
    bus_acc_bank <= near_acc_bank;
    bus_acc_addr <= near_acc_addr;
    bus_acc_first <= near_acc_first;
    bus_acc_half <= near_acc_half;
    bus_acc_term <= near_acc_term;
  end

  always_ff @(posedge clk_bus_read) begin
    bus_read_bank <= near_read_bank;
    bus_read_addr <= near_read_addr;
  end

endmodule
