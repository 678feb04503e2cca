// Phase unwrapper. The head scales each slot's phase to a distance and forms
// the pixel's pair base differences, which then pass through a systolic array
// of wrap candidates together with the running minimum of the residual. The
// tail turns the winner's reference distance and the reference magnitude into
// the output word. The pixel stages run on clocks gated by the valids of the
// pixels inside them, and the configuration copies on clocks gated by the
// update token, which travels beside the values it announces.
module dml_unwrap
  import dml_pkg::*;
#(
  parameter int CANDIDATES = NCAND
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  cfg_active,
  input  logic [1:0]  cfg_ref_slot,
  input  logic [1:0]  cfg_ref_quads,
  input  logic [47:0] cfg_range,
  input  logic [47:0] cfg_phase_offset,
  input  logic [23:0] cfg_weight,
  input  logic [2:0]  cfg_shift,
  input  logic [15:0] cfg_dist_offset,
  input  logic [11:0] cfg_amp_threshold,
  input  logic [31:0] cfg_resid_threshold,
  input  logic        cfg_token,
  input  logic        lat_write,
  input  logic        lat_read,
  input  logic [4:0]  lat_cand,
  input  logic [1:0]  lat_slot,
  input  logic [17:0] lat_wdata,
  output logic        lat_rvalid,
  output logic [17:0] lat_rdata,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [47:0] in_phase,
  input  logic [47:0] in_mag,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        busy
);

  // Pipeline depths
  // The head takes six stages to the base differences, a candidate eight
  // from its base differences to its running minimum, and the tail two.
  localparam int CANDIDATE_STAGES = 8;
  localparam int ARRAY_DELAY = CANDIDATES + CANDIDATE_STAGES - 1;
  localparam int LATENCY = 6 + ARRAY_DELAY + 2;

  // Configuration head
  // The head is at the west end and the register file at the east end, so
  // everything the head uses arrives through a flop here. With two frequencies
  // the pairs with slot 2 get zero weight, which gives the same residual as
  // forcing their differences to zero.
  logic [2:0][7:0]  head_weight;
  logic [2:0]       head_shift;
  logic [1:0]       head_ref_slot;
  logic [1:0]       head_ref_quads;
  logic [47:0]      head_range;
  logic [47:0]      head_phase_offset;
  logic [11:0]      head_amp_threshold;
  logic             head_token;
  logic             clk_head_config;

  dml_clock_gate_scan u_gate_head_config (
    .clk     (clk),
    .enable  (cfg_token),
    .scan_en (scan_en),
    .clk_out (clk_head_config)
  );

  always_ff @(posedge clk_head_config) begin
    head_weight[0] <= cfg_weight[7:0];
    head_weight[1] <= cfg_active[2] ? cfg_weight[15:8] : 8'd0;
    head_weight[2] <= cfg_active[2] ? cfg_weight[23:16] : 8'd0;
    head_shift <= cfg_shift;
    head_ref_slot <= cfg_ref_slot;
    head_ref_quads <= cfg_ref_quads;
    head_range <= cfg_range;
    head_phase_offset <= cfg_phase_offset;
    head_amp_threshold <= cfg_amp_threshold;
  end

  // Lattice bus into the head of the array
  logic        head_lat_write;
  logic        head_lat_read;
  logic [4:0]  head_lat_cand;
  logic [1:0]  head_lat_slot;
  logic [17:0] head_lat_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_lat_write <= 1'b0;
      head_lat_read <= 1'b0;
      head_token <= 1'b1;
    end else begin
      head_lat_write <= lat_write;
      head_lat_read <= lat_read;
      head_token <= cfg_token;
    end
  end

  always_ff @(posedge clk_head_config) begin
    head_lat_cand <= lat_cand;
    head_lat_slot <= lat_slot;
    head_lat_wdata <= lat_wdata;
  end

  // Pixel flags
  logic [LATENCY-1:0] valid_line;
  logic [LATENCY-1:0] first_line;
  logic [LATENCY-1:0] last_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
      first_line <= '0;
      last_line <= '0;
    end else begin
      valid_line <= {valid_line[LATENCY-2:0], in_valid};
      first_line <= {first_line[LATENCY-2:0], in_first};
      last_line <= {last_line[LATENCY-2:0], in_last};
    end
  end

  // Busy, as a flop for the register file: the next valid_line, not empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= in_valid || valid_line[LATENCY-2:0] != '0;
    end
  end
  assign out_valid = valid_line[LATENCY-1];

  // Arrival
  // The CORDICs sit beside their slots along the strip, so their outputs are
  // registered here before any logic. Slot 2's outputs travel about 4 mm.
  logic [47:0] arrival_phase;
  logic [47:0] arrival_mag;
  logic        clk_arrival;

  dml_clock_gate_scan u_gate_arrival (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .clk_out (clk_arrival)
  );

  always_ff @(posedge clk_arrival) begin
    arrival_phase <= in_phase;
    arrival_mag <= in_mag;
  end

  // Pixel stage gates
  // Each gate is open while a valid pixel enters any stage behind it. The
  // stages keep their old values under an invalid input, where the ungated
  // stages took whatever was on the inputs, so out_data differs from the
  // ungated unwrapper only while out_valid is low.
  logic clk_scale;
  logic clk_distance;

  dml_clock_gate_scan u_gate_scale (
    .clk     (clk),
    .enable  (valid_line[0] | valid_line[1]),
    .scan_en (scan_en),
    .clk_out (clk_scale)
  );

  dml_clock_gate_scan u_gate_distance (
    .clk     (clk),
    .enable  (valid_line[2] | valid_line[3] | valid_line[4]),
    .scan_en (scan_en),
    .clk_out (clk_distance)
  );

  // Phase offset, reference amplitude
  logic [2:0][15:0] turn;
  logic [15:0]      magnitude_ref;
  logic [14:0]      magnitude_scaled;
  logic [11:0]      amplitude_1;

  assign magnitude_ref = head_ref_slot[1] ? arrival_mag[47:32] : (head_ref_slot[0] ? arrival_mag[31:16] : arrival_mag[15:0]);
  assign magnitude_scaled = head_ref_quads == 2'd2 ? {1'b0, magnitude_ref[15:2]} : magnitude_ref[15:1];

  always_ff @(posedge clk_scale) begin
    for (int s = 0; s < 3; s++) begin
      turn[s] <= arrival_phase[16*s +: 16] - head_phase_offset[16*s +: 16];
    end
    amplitude_1 <= |magnitude_scaled[14:12] ? 12'hFFF : magnitude_scaled[11:0];
  end

  // Scaling products by nibble of R
  logic [2:0][3:0][19:0] part;
  logic [11:0]           amplitude_2;
  logic                  amp_low_2;

  always_ff @(posedge clk_scale) begin
    for (int s = 0; s < 3; s++) begin
      for (int q = 0; q < 4; q++) begin
        part[s][q] <= turn[s] * head_range[16*s + 4*q +: 4];
      end
    end
    amplitude_2 <= amplitude_1;
    amp_low_2 <= amplitude_1 < head_amp_threshold;
  end

  // Scaling partial sums
  // Bits below 8 of the low sum cannot carry into the kept half of the
  // product, so they are not stored.
  logic [2:0][15:0] low_sum;
  logic [2:0][23:0] high_sum;
  logic [11:0]      amplitude_3;
  logic             amp_low_3;

  always_ff @(posedge clk_distance) begin
    for (int s = 0; s < 3; s++) begin
      low_sum[s] <= 16'((24'(part[s][0]) + {part[s][1], 4'd0}) >> 8);
      high_sum[s] <= 24'(part[s][2]) + {part[s][3], 4'd0};
    end
    amplitude_3 <= amplitude_2;
    amp_low_3 <= amp_low_2;
  end

  // Distance per slot, D = (turn * R) >> 16
  logic [2:0][15:0] distance;
  logic [11:0]      amplitude_4;
  logic             amp_low_4;

  always_ff @(posedge clk_distance) begin
    for (int s = 0; s < 3; s++) begin
      distance[s] <= 16'((24'(low_sum[s]) + high_sum[s]) >> 8);
    end
    amplitude_4 <= amplitude_3;
    amp_low_4 <= amp_low_3;
  end

  // Pair base differences
  logic [2:0][16:0] base;
  logic [15:0]      distance_ref;
  logic [11:0]      amplitude_5;
  logic             amp_low_5;

  always_ff @(posedge clk_distance) begin
    base[0] <= {1'b0, distance[0]} - {1'b0, distance[1]};
    base[1] <= {1'b0, distance[0]} - {1'b0, distance[2]};
    base[2] <= {1'b0, distance[1]} - {1'b0, distance[2]};
    distance_ref <= head_ref_slot[1] ? distance[2] : (head_ref_slot[0] ? distance[1] : distance[0]);
    amplitude_5 <= amplitude_4;
    amp_low_5 <= amp_low_4;
  end

  // Candidate array
  // Candidate k gets the base differences one cycle after candidate k - 1,
  // and each candidate registers the running minimum once, so the residual of
  // candidate k reaches its compare in the same cycle as the minimum that
  // candidate k - 1 passes on. Lattice reads come out of the far end.
  // The weights, shift and reference slot pass through a register in each
  // candidate and reach the last one CANDIDATES + 2 cycles after a change,
  // which is harmless because configuration changes only while the lane is
  // idle and a band's first pixel arrives thousands of cycles after the enable.
  // The token goes along the same registers, so each candidate's copy loads
  // in exactly the cycles in which the copy before it has just loaded.
  logic [2:0][16:0] chain_base [CANDIDATES+1];
  logic [2:0][7:0]  chain_weight [CANDIDATES+1];
  logic [2:0]       chain_shift [CANDIDATES+1];
  logic [1:0]       chain_ref_slot [CANDIDATES+1];
  logic [31:0]      chain_residual [CANDIDATES+1];
  logic [17:0]      chain_offset [CANDIDATES+1];
  logic             chain_write [CANDIDATES+1];
  logic             chain_read [CANDIDATES+1];
  logic [4:0]       chain_cand [CANDIDATES+1];
  logic [1:0]       chain_slot [CANDIDATES+1];
  logic [17:0]      chain_data [CANDIDATES+1];
  logic             chain_token [CANDIDATES+1];

  assign chain_base[0] = base;
  assign chain_weight[0] = head_weight;
  assign chain_shift[0] = head_shift;
  assign chain_ref_slot[0] = head_ref_slot;
  assign chain_residual[0] = '1;
  assign chain_offset[0] = '0;
  assign chain_write[0] = head_lat_write;
  assign chain_read[0] = head_lat_read;
  assign chain_cand[0] = head_lat_cand;
  assign chain_slot[0] = head_lat_slot;
  assign chain_data[0] = head_lat_wdata;
  assign chain_token[0] = head_token;

  for (genvar k = 0; k < CANDIDATES; k++) begin : cand
    dml_cand #(
      .INDEX (k)
    ) u_cand (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .stage_valid      (valid_line[5 + k +: 8]),
      .cfg_token_in     (chain_token[k]),
      .cfg_token_out    (chain_token[k+1]),
      .cfg_ref_slot_in  (chain_ref_slot[k]),
      .cfg_weight_in    (chain_weight[k]),
      .cfg_shift_in     (chain_shift[k]),
      .cfg_ref_slot_out (chain_ref_slot[k+1]),
      .cfg_weight_out   (chain_weight[k+1]),
      .cfg_shift_out    (chain_shift[k+1]),
      .base_in          (chain_base[k]),
      .base_out         (chain_base[k+1]),
      .min_residual_in  (chain_residual[k]),
      .min_offset_in    (chain_offset[k]),
      .min_residual_out (chain_residual[k+1]),
      .min_offset_out   (chain_offset[k+1]),
      .bus_write_in     (chain_write[k]),
      .bus_read_in      (chain_read[k]),
      .bus_cand_in      (chain_cand[k]),
      .bus_slot_in      (chain_slot[k]),
      .bus_data_in      (chain_data[k]),
      .bus_write_out    (chain_write[k+1]),
      .bus_read_out     (chain_read[k+1]),
      .bus_cand_out     (chain_cand[k+1]),
      .bus_slot_out     (chain_slot[k+1]),
      .bus_data_out     (chain_data[k+1])
    );
  end

  assign lat_rvalid = chain_read[CANDIDATES];
  assign lat_rdata = chain_data[CANDIDATES];

  // Reference distance and amplitude along the array
  // One gate for every four stages, open while a valid pixel enters any of them
  localparam int REFERENCE_GROUPS = (ARRAY_DELAY + 3) / 4;

  logic [ARRAY_DELAY-1:0][28:0] reference_line;
  logic [REFERENCE_GROUPS-1:0] clk_reference;

  for (genvar g = 0; g < REFERENCE_GROUPS; g++) begin : reference_group
    localparam int COUNT = ARRAY_DELAY - 4 * g < 4 ? ARRAY_DELAY - 4 * g : 4;

    dml_clock_gate_scan u_gate_reference (
      .clk     (clk),
      .enable  (|valid_line[5 + 4 * g +: COUNT]),
      .scan_en (scan_en),
      .clk_out (clk_reference[g])
    );
  end

  for (genvar n = 0; n < ARRAY_DELAY; n++) begin : reference_stage
    if (n == 0) begin : first
      always_ff @(posedge clk_reference[0]) begin
        reference_line[0] <= {distance_ref, amplitude_5, amp_low_5};
      end
    end else begin : next
      always_ff @(posedge clk_reference[n / 4]) begin
        reference_line[n] <= reference_line[n-1];
      end
    end
  end

  // Tail configuration
  logic [15:0] tail_dist_offset;
  logic [31:0] tail_resid_threshold;
  logic        clk_tail_config;

  dml_clock_gate_scan u_gate_tail_config (
    .clk     (clk),
    .enable  (cfg_token),
    .scan_en (scan_en),
    .clk_out (clk_tail_config)
  );

  always_ff @(posedge clk_tail_config) begin
    tail_dist_offset <= cfg_dist_offset;
    tail_resid_threshold <= cfg_resid_threshold;
  end

  // Tail: reference distance of the winner, residual flag
  logic signed [18:0] near_distance;
  logic               resid_high;
  logic [11:0]        tail_amplitude;
  logic               tail_amp_low;
  logic               clk_tail;

  dml_clock_gate_scan u_gate_tail (
    .clk     (clk),
    .enable  (valid_line[LATENCY-3] | valid_line[LATENCY-2]),
    .scan_en (scan_en),
    .clk_out (clk_tail)
  );

  always_ff @(posedge clk_tail) begin
    near_distance <= {3'b000, reference_line[ARRAY_DELAY-1][28:13]}
                     + {chain_offset[CANDIDATES][17], chain_offset[CANDIDATES]};
    resid_high <= chain_residual[CANDIDATES] > tail_resid_threshold;
    tail_amplitude <= reference_line[ARRAY_DELAY-1][12:1];
    tail_amp_low <= reference_line[ARRAY_DELAY-1][0];
  end

  // Tail: distance offset, clamp, output word
  logic signed [18:0] full_distance;
  logic [15:0]        clamped_distance;
  logic [29:0]        out_word;

  assign full_distance = near_distance + {{3{tail_dist_offset[15]}}, tail_dist_offset};

  always_comb begin
    if (full_distance[18]) begin
      clamped_distance = 16'd0;
    end else if (|full_distance[17:16]) begin
      clamped_distance = 16'hFFFF;
    end else begin
      clamped_distance = full_distance[15:0];
    end
  end

  always_ff @(posedge clk_tail) begin
    out_word <= {resid_high, tail_amp_low, tail_amplitude, clamped_distance};
  end

  assign out_data = {last_line[LATENCY-1], first_line[LATENCY-1], out_word};

endmodule
