// Register file on the core clock and the configuration outputs. Each request
// is decoded and answered in the cycle after reg_req; a lattice read waits for
// lat_rvalid, and a schedule or reference slot write holds reg_done two more
// cycles, until the schedule flags that gate the enable have followed it.
// reg_addr, reg_write and reg_wdata come from another clock domain and are
// used only in the reg_req cycle. The file sits at the east end, so every
// configuration output that crosses the strip leaves from a flop of its own,
// and every event and state from the west end is taken into a flop here
// before it is counted or decoded. The configuration registers and their copies
// run on clocks that open only for a write, and cfg_token tells the copies at
// the west end in which cycles a configuration or lattice output has moved.
module dml_regs import dml_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic        reg_error,
  output logic [31:0] reg_rdata,
  output logic        cfg_enable,
  output logic [47:0] cfg_sched,
  output logic [2:0]  cfg_active,
  output logic [5:0]  cfg_quads,
  output logic [1:0]  cfg_ref_slot,
  output logic [1:0]  cfg_ref_quads,
  output logic [47:0] cfg_range,
  output logic [47:0] cfg_phase_offset,
  output logic [23:0] cfg_weight,
  output logic [2:0]  cfg_shift,
  output logic [15:0] cfg_dist_offset,
  output logic [11:0] cfg_amp_threshold,
  output logic [31:0] cfg_resid_threshold,
  output logic        cfg_token,
  output logic        lat_write,
  output logic        lat_read,
  output logic [4:0]  lat_cand,
  output logic [1:0]  lat_slot,
  output logic [17:0] lat_wdata,
  input  logic        lat_rvalid,
  input  logic [17:0] lat_rdata,
  input  logic        tag_error,
  input  logic        band_abort,
  input  logic        band_done,
  input  logic        stall,
  input  logic        accumulating,
  input  logic        readout_busy,
  input  logic        unwrap_busy
);

  // Word addresses
  localparam logic [9:0] WORD_ID              = 10'h000;
  localparam logic [9:0] WORD_CTRL            = 10'h001;
  localparam logic [9:0] WORD_STATUS          = 10'h002;
  localparam logic [9:0] WORD_BAND_COUNT      = 10'h003;
  localparam logic [9:0] WORD_ABORT_COUNT     = 10'h004;
  localparam logic [9:0] WORD_STALL_COUNT     = 10'h005;
  localparam logic [9:0] WORD_SCHED0          = 10'h008;
  localparam logic [9:0] WORD_SCHED1          = 10'h009;
  localparam logic [9:0] WORD_RANGE0          = 10'h00C;
  localparam logic [9:0] WORD_RANGE1          = 10'h00D;
  localparam logic [9:0] WORD_RANGE2          = 10'h00E;
  localparam logic [9:0] WORD_PHASE_OFFSET0   = 10'h010;
  localparam logic [9:0] WORD_PHASE_OFFSET1   = 10'h011;
  localparam logic [9:0] WORD_PHASE_OFFSET2   = 10'h012;
  localparam logic [9:0] WORD_WEIGHTS         = 10'h014;
  localparam logic [9:0] WORD_REF_SLOT        = 10'h015;
  localparam logic [9:0] WORD_DIST_OFFSET     = 10'h016;
  localparam logic [9:0] WORD_AMP_THRESHOLD   = 10'h017;
  localparam logic [9:0] WORD_RESID_THRESHOLD = 10'h018;

  // Lattice block: 0x100 + 16k + 4s
  localparam logic [7:0] LATTICE_FIRST = 8'h10;
  localparam logic [7:0] LATTICE_END = LATTICE_FIRST + 8'(NCAND);

  localparam logic [31:0] ID_VALUE = {ID_CODE, ID_VERSION, 8'(NCAND)};

  // Registers
  logic        enable;
  logic [31:0] schedule_low;
  logic [15:0] schedule_high;
  logic [15:0] range [SLOTS];
  logic [15:0] phase_offset [SLOTS];
  logic [26:0] weights;
  logic [1:0]  ref_slot;
  logic [15:0] dist_offset;
  logic [11:0] amp_threshold;
  logic [31:0] resid_threshold;
  logic        tag_error_seen;
  logic        band_abort_seen;
  logic [31:0] band_count;
  logic [31:0] abort_count;
  logic [31:0] stall_count;

  // Decode
  logic [9:0]  word;
  logic [7:0]  lattice_row;
  logic        lattice_hit;
  logic        mapped;
  logic        read_only;
  logic        configuration;
  logic        settle_write;
  logic [31:0] read_value;
  logic        idle;
  logic        refused;
  logic        write_accept;
  logic        status_clear;
  (* keep *) logic        band_clear;
  (* keep *) logic        abort_clear;
  (* keep *) logic        stall_clear;
  logic        lattice_wait;
  logic [1:0]  settle;

  // Schedule flags
  logic [3:0]  pass_count [SLOTS][4];
  logic [1:0]  quads [SLOTS];
  logic        schedule_ok;
  logic [1:0]  quads_next [SLOTS];
  logic [2:0]  active_next;
  logic        accepted_next;
  logic [1:0]  ref_quads_next;

  // Events and state from across the strip
  // They arrive a cycle late, and the enable reaches the lane two cycles after
  // its write. Two requests are at least twelve cycles apart (two
  // synchronizers each way in the bridge), so a write never meets a state
  // that is still catching up with the write before it.
  logic        tag_event;
  logic        abort_event;
  logic        done_event;
  logic        stall_event;
  logic        accumulating_seen;
  logic        readout_busy_seen;
  logic        unwrap_busy_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_event <= 1'b0;
      abort_event <= 1'b0;
      done_event <= 1'b0;
      stall_event <= 1'b0;
      accumulating_seen <= 1'b0;
      readout_busy_seen <= 1'b0;
      unwrap_busy_seen <= 1'b0;
    end else begin
      tag_event <= tag_error;
      abort_event <= band_abort;
      done_event <= band_done;
      stall_event <= stall;
      accumulating_seen <= accumulating;
      readout_busy_seen <= readout_busy;
      unwrap_busy_seen <= unwrap_busy;
    end
  end

  assign idle = !accumulating_seen & !readout_busy_seen & !unwrap_busy_seen;

  // Address decode and read mux
  assign word = reg_addr[11:2];
  assign lattice_row = reg_addr[11:4];
  assign lattice_hit = (lattice_row >= LATTICE_FIRST) & (lattice_row < LATTICE_END) & (reg_addr[3:2] != 2'd3);

  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    read_only = 1'b0;
    configuration = 1'b1;
    settle_write = 1'b0;
    case (word)
      WORD_ID: begin
        read_value = ID_VALUE;
        read_only = 1'b1;
        configuration = 1'b0;
      end
      WORD_CTRL: begin
        read_value = {31'd0, enable};
        configuration = 1'b0;
      end
      WORD_STATUS: begin
        read_value = {22'd0, band_abort_seen, tag_error_seen, 5'd0, readout_busy_seen, accumulating_seen, idle};
        configuration = 1'b0;
      end
      WORD_BAND_COUNT: begin
        read_value = band_count;
        configuration = 1'b0;
      end
      WORD_ABORT_COUNT: begin
        read_value = abort_count;
        configuration = 1'b0;
      end
      WORD_STALL_COUNT: begin
        read_value = stall_count;
        configuration = 1'b0;
      end
      WORD_SCHED0: begin
        read_value = schedule_low;
        settle_write = 1'b1;
      end
      WORD_SCHED1: begin
        read_value = {16'd0, schedule_high};
        settle_write = 1'b1;
      end
      WORD_RANGE0: read_value = {16'd0, range[0]};
      WORD_RANGE1: read_value = {16'd0, range[1]};
      WORD_RANGE2: read_value = {16'd0, range[2]};
      WORD_PHASE_OFFSET0: read_value = {16'd0, phase_offset[0]};
      WORD_PHASE_OFFSET1: read_value = {16'd0, phase_offset[1]};
      WORD_PHASE_OFFSET2: read_value = {16'd0, phase_offset[2]};
      WORD_WEIGHTS: read_value = {5'd0, weights};
      WORD_REF_SLOT: begin
        read_value = {30'd0, ref_slot};
        settle_write = 1'b1;
      end
      WORD_DIST_OFFSET: read_value = {16'd0, dist_offset};
      WORD_AMP_THRESHOLD: read_value = {20'd0, amp_threshold};
      WORD_RESID_THRESHOLD: read_value = resid_threshold;
      default: begin
        mapped = lattice_hit;
        configuration = lattice_hit;
      end
    endcase
  end

  // Access rules
  assign refused = !mapped
                 | read_only
                 | (configuration & (enable | !idle))
                 | ((word == WORD_CTRL) & reg_wdata[0] & !schedule_ok);
  assign write_accept = reg_req & reg_write & !refused;
  assign status_clear = write_accept & (word == WORD_STATUS);
  assign band_clear = write_accept & (word == WORD_BAND_COUNT);
  assign abort_clear = write_accept & (word == WORD_ABORT_COUNT);
  assign stall_clear = write_accept & (word == WORD_STALL_COUNT);

  // Control and reference slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      ref_slot <= '0;
    end else if (write_accept) begin
      case (word)
        WORD_CTRL: enable <= reg_wdata[0];
        WORD_REF_SLOT: ref_slot <= reg_wdata[1:0];
        default: ;
      endcase
    end
  end

  // Update token
  // write_seen marks an edge at which a register was written, pass_seen the
  // edge after it, at which the pass counts followed. cfg_token is high in the
  // cycle after any edge at which a configuration or lattice output loaded,
  // and it travels with those values through every copy at the west end, so a
  // copy loads only when its input has just loaded. All three reset to 1, so
  // that every copy loads from the reset values before it is first held.
  logic write_seen;
  logic pass_seen;
  logic flags_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen <= 1'b1;
      pass_seen <= 1'b1;
      cfg_token <= 1'b1;
    end else begin
      write_seen <= write_accept;
      pass_seen <= write_seen;
      cfg_token <= reg_req | lat_read | lat_write | write_seen | pass_seen;
    end
  end

  assign flags_update = write_seen | pass_seen;

  // Configuration writes
  // A configuration word is accepted only while the lane is disabled and
  // idle, so each write enable is one wide AND of flops. Every gate below
  // also opens with write_seen, which is high throughout the reset, so that
  // the registers get a clock edge while the reset is low: a simulator applies
  // the asynchronous reset only on an edge, and rst_n may start low.
  logic             configuration_write;
  logic             write_schedule_low;
  logic             write_schedule_high;
  logic [SLOTS-1:0] write_range;
  logic [SLOTS-1:0] write_phase_offset;
  logic             write_weights;
  logic             write_dist_offset;
  logic             write_amp_threshold;
  logic             write_resid_threshold;

  assign configuration_write = reg_req & reg_write & !enable & idle;
  assign write_schedule_low = configuration_write & (word == WORD_SCHED0);
  assign write_schedule_high = configuration_write & (word == WORD_SCHED1);
  assign write_weights = configuration_write & (word == WORD_WEIGHTS);
  assign write_dist_offset = configuration_write & (word == WORD_DIST_OFFSET);
  assign write_amp_threshold = configuration_write & (word == WORD_AMP_THRESHOLD);
  assign write_resid_threshold = configuration_write & (word == WORD_RESID_THRESHOLD);

  // Schedule registers
  logic clk_schedule_low;
  logic clk_schedule_high;

  dml_clock_gate_scan u_gate_schedule_low (
    .clk     (clk),
    .enable  (write_schedule_low | write_seen),
    .scan_en (scan_en),
    .clk_out (clk_schedule_low)
  );

  dml_clock_gate_scan u_gate_schedule_high (
    .clk     (clk),
    .enable  (write_schedule_high | write_seen),
    .scan_en (scan_en),
    .clk_out (clk_schedule_high)
  );

  always_ff @(posedge clk_schedule_low or negedge rst_n) begin
    if (!rst_n) begin
      schedule_low <= 32'hD951_C840;
    end else if (write_schedule_low) begin
      schedule_low <= reg_wdata;
    end
  end

  always_ff @(posedge clk_schedule_high or negedge rst_n) begin
    if (!rst_n) begin
      schedule_high <= 16'hEA62;
    end else if (write_schedule_high) begin
      schedule_high <= reg_wdata[15:0];
    end
  end

  // Range and phase offset of each slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_registers
    logic clk_range;
    logic clk_phase_offset;

    assign write_range[slot] = configuration_write & (word == WORD_RANGE0 + 10'(slot));
    assign write_phase_offset[slot] = configuration_write & (word == WORD_PHASE_OFFSET0 + 10'(slot));

    dml_clock_gate_scan u_gate_range (
      .clk     (clk),
      .enable  (write_range[slot] | write_seen),
      .scan_en (scan_en),
      .clk_out (clk_range)
    );

    dml_clock_gate_scan u_gate_phase_offset (
      .clk     (clk),
      .enable  (write_phase_offset[slot] | write_seen),
      .scan_en (scan_en),
      .clk_out (clk_phase_offset)
    );

    always_ff @(posedge clk_range or negedge rst_n) begin
      if (!rst_n) begin
        range[slot] <= '0;
      end else if (write_range[slot]) begin
        range[slot] <= reg_wdata[15:0];
      end
    end

    always_ff @(posedge clk_phase_offset or negedge rst_n) begin
      if (!rst_n) begin
        phase_offset[slot] <= '0;
      end else if (write_phase_offset[slot]) begin
        phase_offset[slot] <= reg_wdata[15:0];
      end
    end
  end

  // Weights and output words
  logic clk_weights;
  logic clk_dist_offset;
  logic clk_amp_threshold;
  logic clk_resid_threshold;

  dml_clock_gate_scan u_gate_weights (
    .clk     (clk),
    .enable  (write_weights | write_seen),
    .scan_en (scan_en),
    .clk_out (clk_weights)
  );

  dml_clock_gate_scan u_gate_dist_offset (
    .clk     (clk),
    .enable  (write_dist_offset | write_seen),
    .scan_en (scan_en),
    .clk_out (clk_dist_offset)
  );

  dml_clock_gate_scan u_gate_amp_threshold (
    .clk     (clk),
    .enable  (write_amp_threshold | write_seen),
    .scan_en (scan_en),
    .clk_out (clk_amp_threshold)
  );

  dml_clock_gate_scan u_gate_resid_threshold (
    .clk     (clk),
    .enable  (write_resid_threshold | write_seen),
    .scan_en (scan_en),
    .clk_out (clk_resid_threshold)
  );

  always_ff @(posedge clk_weights or negedge rst_n) begin
    if (!rst_n) begin
      weights <= '0;
    end else if (write_weights) begin
      weights <= reg_wdata[26:0];
    end
  end

  always_ff @(posedge clk_dist_offset or negedge rst_n) begin
    if (!rst_n) begin
      dist_offset <= '0;
    end else if (write_dist_offset) begin
      dist_offset <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge clk_amp_threshold or negedge rst_n) begin
    if (!rst_n) begin
      amp_threshold <= '0;
    end else if (write_amp_threshold) begin
      amp_threshold <= reg_wdata[11:0];
    end
  end

  always_ff @(posedge clk_resid_threshold or negedge rst_n) begin
    if (!rst_n) begin
      resid_threshold <= 32'hFFFF_FFFF;
    end else if (write_resid_threshold) begin
      resid_threshold <= reg_wdata;
    end
  end

  // Status flags
  // An event in the same cycle as a clear wins, so the flag stays set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_error_seen <= 1'b0;
      band_abort_seen <= 1'b0;
    end else begin
      tag_error_seen <= tag_event | (tag_error_seen & !(status_clear & reg_wdata[8]));
      band_abort_seen <= abort_event | (band_abort_seen & !(status_clear & reg_wdata[9]));
    end
  end

  // Counters
  // The next values of release 1.0 are kept as nets, so that the clear is one gate behind each of
  // them. An event in the same cycle as a clear counts after it, so the counter reads 1 and no event
  // is lost.
  (* keep *) logic [31:0] band_next;
  (* keep *) logic [31:0] abort_next;
  (* keep *) logic [31:0] stall_next;

  assign band_next = done_event ? band_count + 32'd1 : band_count;
  assign abort_next = abort_event ? abort_count + 32'd1 : abort_count;
  assign stall_next = stall_event ? stall_count + 32'd1 : stall_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_count <= '0;
      abort_count <= '0;
      stall_count <= '0;
    end else begin
      band_count <= band_clear ? {31'd0, done_event} : band_next;
      abort_count <= abort_clear ? {31'd0, abort_event} : abort_next;
      stall_count <= stall_clear ? {31'd0, stall_event} : stall_next;
    end
  end

  // Copies of the registers
  logic clk_copy;
  logic clk_flags;

  dml_clock_gate_scan u_gate_copy (
    .clk     (clk),
    .enable  (write_seen),
    .scan_en (scan_en),
    .clk_out (clk_copy)
  );

  dml_clock_gate_scan u_gate_flags (
    .clk     (clk),
    .enable  (flags_update),
    .scan_en (scan_en),
    .clk_out (clk_flags)
  );

  // Schedule flags, first stage: passes of each slot and phase
  always_ff @(posedge clk_copy) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int phase = 0; phase < 4; phase++) begin
        pass_count[slot][phase] <= count_passes({schedule_high, schedule_low}, 2'(phase), 2'(slot));
      end
    end
  end

  // Schedule flags, second stage: quad counts and the enable check
  // A slot's quad count is its pass count when that is equal for all four
  // phases, which bounds it to 3; otherwise the slot counts as inactive.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if ((pass_count[slot][0] == pass_count[slot][1])
          && (pass_count[slot][0] == pass_count[slot][2])
          && (pass_count[slot][0] == pass_count[slot][3])) begin
        quads_next[slot] = pass_count[slot][0][1:0];
      end else begin
        quads_next[slot] = 2'd0;
      end
      active_next[slot] = (quads_next[slot] != 2'd0);
    end
    accepted_next = ((quads_next[0] == 2'd1) && (quads_next[1] == 2'd1) && (quads_next[2] == 2'd1))
                  || ((quads_next[0] == 2'd1) && (quads_next[1] == 2'd2) && (quads_next[2] == 2'd0))
                  || ((quads_next[0] == 2'd2) && (quads_next[1] == 2'd1) && (quads_next[2] == 2'd0));
    case (ref_slot)
      2'd0: ref_quads_next = quads_next[0];
      2'd1: ref_quads_next = quads_next[1];
      2'd2: ref_quads_next = quads_next[2];
      default: ref_quads_next = 2'd0;
    endcase
  end

  // The reference slot must be active, which slot 3 never is
  always_ff @(posedge clk_flags) begin
    quads <= quads_next;
    cfg_active <= active_next;
    cfg_ref_quads <= ref_quads_next;
    schedule_ok <= accepted_next & (ref_quads_next != 2'd0);
  end

  // Request sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
      lat_read <= 1'b0;
      lat_write <= 1'b0;
      lattice_wait <= 1'b0;
      settle <= '0;
    end else begin
      reg_done <= (reg_req & !(lattice_hit & !reg_write) & !(write_accept & settle_write))
                | settle[1]
                | (lattice_wait & lat_rvalid);
      lat_read <= reg_req & !reg_write & lattice_hit;
      lat_write <= write_accept & lattice_hit;
      lattice_wait <= (reg_req & !reg_write & lattice_hit) | (lattice_wait & !lat_rvalid);
      settle <= {settle[0], write_accept & settle_write};
    end
  end

  // Answer and lattice request
  // The read data gate opens for the whole lattice wait rather than on
  // lat_rvalid, which arrives late from the far end of the array.
  logic clk_request;
  logic clk_read_data;

  dml_clock_gate_scan u_gate_request (
    .clk     (clk),
    .enable  (reg_req),
    .scan_en (scan_en),
    .clk_out (clk_request)
  );

  dml_clock_gate_scan u_gate_read_data (
    .clk     (clk),
    .enable  (reg_req | lattice_wait),
    .scan_en (scan_en),
    .clk_out (clk_read_data)
  );

  always_ff @(posedge clk_request) begin
    reg_error <= !mapped | (reg_write & refused);
    lat_cand <= 5'(lattice_row - LATTICE_FIRST);
    lat_slot <= reg_addr[3:2];
    lat_wdata <= reg_wdata[17:0];
  end

  always_ff @(posedge clk_read_data) begin
    if (reg_req) begin
      reg_rdata <= read_value;
    end else if (lattice_wait & lat_rvalid) begin
      reg_rdata <= {14'b0, lat_rdata};
    end
  end

  // Configuration outputs
  // Flops of their own for the outputs that cross the strip, so that the
  // registers stay beside the read mux. The threshold and the distance offset
  // are used at this end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
    end else begin
      cfg_enable <= enable;
    end
  end

  always_ff @(posedge clk_copy) begin
    cfg_sched <= {schedule_high, schedule_low};
    cfg_ref_slot <= ref_slot;
    cfg_range <= {range[2], range[1], range[0]};
    cfg_phase_offset <= {phase_offset[2], phase_offset[1], phase_offset[0]};
    cfg_weight <= weights[23:0];
    cfg_shift <= weights[26:24];
    cfg_amp_threshold <= amp_threshold;
  end

  assign cfg_quads = {quads[2], quads[1], quads[0]};
  assign cfg_dist_offset = dist_offset;
  assign cfg_resid_threshold = resid_threshold;

  // Passes of one slot and phase, summed as a tree of pairs
  function automatic logic [3:0] count_passes(input logic [47:0] schedule, input logic [1:0] phase,
                                              input logic [1:0] slot);
    logic [11:0] match;
    logic [1:0]  pair [6];
    logic [2:0]  quarter [3];
    for (int pass = 0; pass < PASSES; pass++) begin
      match[pass] = (schedule[4*pass +: 4] == {phase, slot});
    end
    for (int index = 0; index < 6; index++) begin
      pair[index] = {1'b0, match[2*index]} + {1'b0, match[2*index+1]};
    end
    for (int index = 0; index < 3; index++) begin
      quarter[index] = {1'b0, pair[2*index]} + {1'b0, pair[2*index+1]};
    end
    return {1'b0, quarter[0]} + {1'b0, quarter[1]} + {1'b0, quarter[2]};
  endfunction

endmodule
