// Readout sequencer: reads a band out of the banks, one pixel a read, from the
// start of its pass 11. Pixel p is requested once its pass 11 write has been
// sampled and an output credit is free; each granted read returns one word per
// active slot six cycles later, which is registered into the CORDIC inputs.
// The pixel flags follow the words through the CORDIC latency to the unwrapper.
// Credits come back from the output FIFO at the east end through a flop at
// each end, two cycles after the sink takes a word. The flags after the grant
// and the CORDIC inputs are clocked only where a pixel enters them, and the
// CORDICs take their stage valids from the flag valids here.
module dml_readout import dml_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [2:0]            cfg_active,

  input  logic                  last_pass_op,
  input  logic                  last_pass_start,
  input  logic                  readout_abort,
  output logic                  read_pending,
  output logic [10:0]           read_next,
  output logic                  read_request,
  input  logic                  read_grant,

  input  logic [2:0][3:0][31:0] bank_data,

  input  logic                  pop,

  output logic [47:0]           cordic_i,
  output logic [47:0]           cordic_q,
  output logic [CORDIC_LATENCY-1:0] cordic_valid,
  output logic                  out_valid,
  output logic                  out_first,
  output logic                  out_last,

  output logic                  band_done,
  output logic                  busy
);

  // Grant, head, two bus stages, pin flops, macro sample, capture
  localparam int CAPTURE_DELAY = 6;
  localparam int FLAG_STAGES = CAPTURE_DELAY + 1 + CORDIC_LATENCY;
  localparam int LAST_PIXEL = PIXELS - 1;

  // Flag stage groups after the first stage, each of eight flops or more
  localparam int FLAG_GROUPS = 5;
  localparam int FLAG_GROUP_FIRST [FLAG_GROUPS+1] = '{1, 3, 6, 10, 14, FLAG_STAGES};

  logic [1:0]                   written_delay;
  logic [10:0]                  written;
  logic [6:0]                   credits;
  logic                         read_last;
  logic [FLAG_STAGES-1:0]       flag_valid;
  logic [FLAG_STAGES-1:0]       flag_first;
  logic [FLAG_STAGES-1:0]       flag_last;
  logic [CAPTURE_DELAY-1:0][1:0] flag_bank;
  logic [1:0]                   capture_bank;
  logic                         capture_valid;
  logic [2:0]                   active;
  logic                         taken;
  logic                         pending_next;

  // Pass 11 writes sampled: an operation issued at T is counted from T+4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_delay <= '0;
      written <= '0;
    end else begin
      written_delay <= {written_delay[0], last_pass_op};
      if (last_pass_start) begin
        written <= '0;
      end else if (written_delay[1]) begin
        written <= written + 11'd1;
      end
    end
  end

  // Configuration and credit returns from the east end
  always_ff @(posedge clk) begin
    active <= cfg_active;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= pop;
    end
  end

  // Sequence and credits
  assign read_request = read_pending && read_next < written && credits != 7'd0;
  assign read_last = read_next == 11'(LAST_PIXEL);

  always_comb begin
    pending_next = read_pending;
    if (last_pass_start) begin
      pending_next = 1'b1;
    end else if (readout_abort) begin
      pending_next = 1'b0;
    end else if (read_grant) begin
      pending_next = !read_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_next <= '0;
      band_done <= 1'b0;
    end else begin
      read_pending <= pending_next;
      band_done <= read_grant && read_last;
      if (last_pass_start) begin
        read_next <= '0;
      end else if (!readout_abort && read_grant) begin
        read_next <= read_next + 11'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 7'(OUT_DEPTH);
    end else if (read_grant && !taken) begin
      credits <= credits - 7'd1;
    end else if (taken && !read_grant) begin
      credits <= credits + 7'd1;
    end
  end

  // Pixel flags, from the grant to the unwrapper
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_valid <= '0;
    end else begin
      flag_valid <= {flag_valid[FLAG_STAGES-2:0], read_grant};
    end
  end

  // The grant is too deep a path for a gate enable, so the first flag stage
  // stays on the free-running clock.
  always_ff @(posedge clk) begin
    flag_first[0] <= read_next == 11'd0;
    flag_last[0] <= read_last;
    flag_bank[0] <= read_next[1:0];
  end

  // Flag stage groups
  // Each group's gate is open while a pixel enters any of its stages, so the
  // flags of a pixel move with it, and between pixels they hold instead of
  // shifting the idle flags along. Only flags under a set valid are read.
  for (genvar g = 0; g < FLAG_GROUPS; g++) begin : g_flags
    localparam int FIRST = FLAG_GROUP_FIRST[g];
    localparam int LAST = FLAG_GROUP_FIRST[g + 1] - 1;

    logic clk_flags;

    dml_clock_gate_scan u_gate_flags (
      .clk     (clk),
      .enable  (flag_valid[LAST-1:FIRST-1] != '0),
      .scan_en (scan_en),
      .clk_out (clk_flags)
    );

    for (genvar n = FIRST; n <= LAST; n++) begin : g_stage
      always_ff @(posedge clk_flags) begin
        flag_first[n] <= flag_first[n-1];
        flag_last[n] <= flag_last[n-1];
      end

      if (n < CAPTURE_DELAY) begin : g_bank
        always_ff @(posedge clk_flags) begin
          flag_bank[n] <= flag_bank[n-1];
        end
      end
    end
  end

  assign capture_valid = flag_valid[CAPTURE_DELAY-1];
  assign capture_bank = flag_bank[CAPTURE_DELAY-1];

  // Words into the CORDICs, zero where a slot is not active
  // One gate beside each slot, open for a captured pixel. Between pixels the
  // words hold where the ungated flops took zeros: the CORDICs load them only
  // under the valid that follows the capture.
  for (genvar s = 0; s < SLOTS; s++) begin : g_capture
    logic clk_capture;

    dml_clock_gate_scan u_gate_capture (
      .clk     (clk),
      .enable  (capture_valid),
      .scan_en (scan_en),
      .clk_out (clk_capture)
    );

    always_ff @(posedge clk_capture) begin
      if (active[s]) begin
        cordic_i[16*s +: 16] <= bank_data[s][capture_bank][31:16];
        cordic_q[16*s +: 16] <= bank_data[s][capture_bank][15:0];
      end else begin
        cordic_i[16*s +: 16] <= '0;
        cordic_q[16*s +: 16] <= '0;
      end
    end
  end

  // Valids entering the CORDIC stages, from the capture to the last stage
  assign cordic_valid = flag_valid[FLAG_STAGES-2:CAPTURE_DELAY];

  assign out_valid = flag_valid[FLAG_STAGES-1];
  assign out_first = flag_first[FLAG_STAGES-1];
  assign out_last = flag_last[FLAG_STAGES-1];
  // Busy, as a flop for the register file: the next read_pending or flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= pending_next || flag_valid[FLAG_STAGES-2:0] != '0 || read_grant;
    end
  end

endmodule
