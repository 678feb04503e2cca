// Ingest: an asynchronous FIFO of 16 beats from fs_clk to clk with Gray
// pointers, then the tag check, the beat split and the tap difference on clk.
// A beat popped into the beat register is judged against the band state and
// either dropped or sent as pixel 0 and then pixel 1, one pixel a cycle, into
// the pixel register. An abort drops the band's pixels still waiting in both
// registers; after a tag error the offending beat stays and is judged again.
module dml_ingest import dml_pkg::*; (
  input  logic               fs_clk,
  input  logic               fs_rst_n,
  input  logic               fs_valid,
  output logic               fs_ready,
  input  logic [47:0]        fs_data,
  input  logic [4:0]         fs_tag,
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               fifo_rst_n,
  input  logic               enable,
  output logic               px_valid,
  output logic signed [12:0] px_d,
  output logic [3:0]         px_pass,
  output logic               px_first,
  input  logic               px_ready,
  output logic               band_abort,
  output logic               tag_error
);

  localparam int DEPTH = 16;
  localparam int ADDRESS_BITS = 4;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam int WORD_BITS = 53;
  localparam int LAST_BEAT = BEATS_PER_PASS - 1;
  localparam int LAST_PASS = PASSES - 1;

  // fs side
  logic [DEPTH-1:0][WORD_BITS-1:0] mem;
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_next;
  logic [POINTER_BITS-1:0] read_gray_fs;
  logic [POINTER_BITS-1:0] full_gray;
  logic                    push;
  logic                    full_after_push;
  logic                    full_after_hold;
  logic [DEPTH-1:0]        clk_row;

  // Core side FIFO
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_core;
  logic                    fifo_empty;
  logic                    fifo_up;
  logic                    pop;

  // Beat register
  logic                    beat_valid;
  logic                    beat_second;
  logic [WORD_BITS-1:0]    beat;
  logic                    tag_start;
  logic [3:0]              tag_pass;
  logic [11:0]             tap_a;
  logic [11:0]             tap_b;

  // Band state and judgement
  logic                    enable_seen;
  logic                    in_band;
  logic                    next_start;
  logic [3:0]              next_pass;
  logic [9:0]              beat_count;
  logic [9:0]              beat_count_now;
  logic                    active;
  logic                    fresh;
  logic                    tag_match;
  logic                    band_begin;
  logic                    tag_fault;
  logic                    abort;
  logic                    accept;
  logic                    pixel_free;
  logic                    send_first;
  logic                    send_second;
  logic                    beat_done;

  // Write pointer and fs_ready
  assign push = fs_valid && fs_ready;
  assign write_binary_next = write_binary + 1'b1;
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);
  assign full_gray = {~read_gray_fs[POINTER_BITS-1:POINTER_BITS-2], read_gray_fs[POINTER_BITS-3:0]};
  assign full_after_push = write_gray_next == full_gray;
  assign full_after_hold = write_gray == full_gray;

  // fs_ready is registered from a read pointer that may be a cycle old, so it
  // can stay low one cycle longer than needed but never lets a push overflow.
  always_ff @(posedge fs_clk or negedge fs_rst_n) begin
    if (!fs_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      fs_ready <= 1'b0;
    end else begin
      if (push) begin
        write_binary <= write_binary_next;
        write_gray <= write_gray_next;
      end
      fs_ready <= push ? !full_after_push : !full_after_hold;
    end
  end

  // The slot at the write pointer is free whenever fs_ready is high, so it is
  // written without waiting for fs_valid, which arrives late in the cycle. The
  // core side reads it only after the pointer has moved past it. Each row has
  // a gate of its own on fs_clk, open exactly when the row is written.
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    dml_clock_gate_scan u_gate_row (
      .clk     (fs_clk),
      .enable  (fs_ready && write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(row)),
      .scan_en (scan_en),
      .clk_out (clk_row[row])
    );

    always_ff @(posedge clk_row[row]) begin
      mem[row] <= {fs_tag, fs_data};
    end
  end

  // Pointer synchronizers
  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_read_sync
    dml_sync #(.RESET_VALUE(1'b0)) u_sync (
      .clk  (fs_clk),
      .rst_n(fs_rst_n),
      .d    (read_gray[i]),
      .q    (read_gray_fs[i])
    );
  end

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_write_sync
    dml_sync #(.RESET_VALUE(1'b0)) u_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (write_gray[i]),
      .q    (write_gray_core[i])
    );
  end

  // FIFO reset on the core side
  // fifo_rst_n resets no flop here. It arrives through a synchronizer as
  // fifo_up, whose fall stops pops and the judgement at once, and the read
  // pointer is cleared from the next edge on while fifo_up is low. fs_rst_n
  // lasts at least 8 fs_clk cycles, so the fs side is still in reset then.
  // The fs side's write pointer drops to 0 in several bits at once, and for
  // one cycle the synchronized copy can hold a value it never had. A beat
  // popped against it is popped at the latest at the edge where fifo_up
  // falls, and so is judged with active low, as long as fifo_rst_n reaches
  // u_fifo_sync within half a clk period of the pin (func constraints).
  dml_sync #(.RESET_VALUE(1'b0)) u_fifo_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (fifo_rst_n),
    .q    (fifo_up)
  );

  // Read pointer
  assign fifo_empty = read_gray == write_gray_core;
  assign read_binary_next = read_binary + 1'b1;
  assign pop = (!beat_valid || beat_done) && fifo_up && !fifo_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (!fifo_up) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Enable from the east end, in step with the accumulator's copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
    end else begin
      enable_seen <= enable;
    end
  end

  // Judgement
  assign tag_start = beat[52];
  assign tag_pass = beat[51:48];
  assign active = enable_seen && fifo_up;
  assign fresh = beat_valid && !beat_second;
  assign tag_match = tag_start == next_start && tag_pass == next_pass;
  assign band_begin = tag_start && tag_pass == 4'd0;
  assign tag_fault = fresh && in_band && active && !tag_match;
  assign abort = in_band && (!active || tag_fault);
  assign accept = fresh && active && (in_band ? tag_match : band_begin);
  assign pixel_free = !px_valid || px_ready;
  assign send_first = accept && pixel_free;
  assign send_second = beat_second && pixel_free && !abort;
  assign beat_done = send_second || (fresh && !accept && !tag_fault) || (beat_second && abort);

  // Beat register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_second <= 1'b0;
    end else if (pop) begin
      beat_valid <= 1'b1;
      beat_second <= 1'b0;
    end else if (send_first) begin
      beat_second <= 1'b1;
    end else if (beat_done) begin
      beat_valid <= 1'b0;
      beat_second <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      beat <= mem[read_binary[ADDRESS_BITS-1:0]];
    end
  end

  // Band state
  assign beat_count_now = in_band ? beat_count : 10'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_band <= 1'b0;
      next_start <= 1'b1;
      next_pass <= '0;
      beat_count <= '0;
    end else if (abort) begin
      in_band <= 1'b0;
    end else if (send_first) begin
      if (beat_count_now == 10'(LAST_BEAT)) begin
        in_band <= tag_pass != 4'(LAST_PASS);
        next_start <= 1'b1;
        next_pass <= tag_pass + 4'd1;
        beat_count <= '0;
      end else begin
        in_band <= 1'b1;
        next_start <= 1'b0;
        next_pass <= tag_pass;
        beat_count <= beat_count_now + 10'd1;
      end
    end
  end

  // Pixel register
  assign tap_a = beat_second ? beat[35:24] : beat[11:0];
  assign tap_b = beat_second ? beat[47:36] : beat[23:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
    end else if (send_first || send_second) begin
      px_valid <= 1'b1;
    end else if (abort || px_ready) begin
      px_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_first || send_second) begin
      px_d <= signed'({1'b0, tap_a}) - signed'({1'b0, tap_b});
      px_pass <= tag_pass;
      px_first <= tag_start && !beat_second;
    end
  end

  // Abort pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_abort <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      band_abort <= abort;
      tag_error <= tag_fault;
    end
  end

endmodule
