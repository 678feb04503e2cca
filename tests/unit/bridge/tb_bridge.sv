// Unit bench of the AHB-Lite bridge and the register file
module tb_bridge;
  import dml_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Addresses
  localparam logic [11:0] ID              = 12'h000;
  localparam logic [11:0] CTRL            = 12'h004;
  localparam logic [11:0] STATUS          = 12'h008;
  localparam logic [11:0] BAND_COUNT      = 12'h00C;
  localparam logic [11:0] ABORT_COUNT     = 12'h010;
  localparam logic [11:0] STALL_COUNT     = 12'h014;
  localparam logic [11:0] SCHED0          = 12'h020;
  localparam logic [11:0] SCHED1          = 12'h024;
  localparam logic [11:0] RANGE0          = 12'h030;
  localparam logic [11:0] RANGE1          = 12'h034;
  localparam logic [11:0] RANGE2          = 12'h038;
  localparam logic [11:0] PHASE_OFFSET0   = 12'h040;
  localparam logic [11:0] PHASE_OFFSET1   = 12'h044;
  localparam logic [11:0] PHASE_OFFSET2   = 12'h048;
  localparam logic [11:0] WEIGHTS         = 12'h050;
  localparam logic [11:0] REF_SLOT        = 12'h054;
  localparam logic [11:0] DIST_OFFSET     = 12'h058;
  localparam logic [11:0] AMP_THRESHOLD   = 12'h05C;
  localparam logic [11:0] RESID_THRESHOLD = 12'h060;
  localparam logic [11:0] LATTICE         = 12'h100;

  localparam logic [31:0] ID_VALUE = {16'h444C, 8'h03, 8'(NCAND)};
  localparam logic [31:0] SCHED0_RESET = 32'hD951_C840;
  localparam logic [31:0] SCHED1_RESET = 32'h0000_EA62;

  localparam int CONFIG_COUNT = 14;
  localparam logic [11:0] CONFIG_ADDRESS [CONFIG_COUNT] = '{
    SCHED0, SCHED1, RANGE0, RANGE1, RANGE2, PHASE_OFFSET0, PHASE_OFFSET1, PHASE_OFFSET2,
    WEIGHTS, REF_SLOT, DIST_OFFSET, AMP_THRESHOLD, RESID_THRESHOLD, 12'h000};
  localparam logic [31:0] CONFIG_MASK [CONFIG_COUNT] = '{
    32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF,
    32'h0000_FFFF, 32'h0000_FFFF, 32'h07FF_FFFF, 32'h0000_0003, 32'h0000_FFFF, 32'h0000_0FFF,
    32'hFFFF_FFFF, 32'h0};
  localparam logic [31:0] CONFIG_RESET [CONFIG_COUNT] = '{
    SCHED0_RESET, SCHED1_RESET, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 32'hFFFF_FFFF, 0};

  // Clocks
  logic hclk = 1'b0;
  logic core_clk = 1'b0;

  always #10 hclk = ~hclk;

  // Rising edges of hclk, for reads placed at a chosen phase of core_clk
  int hclk_rises = 0;

  always @(posedge hclk) hclk_rises++;

  initial begin
    #3.7;
    forever #4.444 core_clk = ~core_clk;
  end

  // Resets
  // The core reset is synchronized on core_clk, and the hclk side sees the
  // synchronized core reset through a second synchronizer, as at the top level.
  logic hresetn = 1'b0;
  logic core_rst_n = 1'b0;
  logic rst_n;
  logic core_up;

  dml_reset_sync u_reset_sync_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  dml_reset_sync u_reset_sync_core_up (
    .clk       (hclk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_up)
  );

  // AHB-Lite bus, one slave
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  assign hready = hreadyout;

  // Bridge to register file
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic        reg_error;
  logic [31:0] reg_rdata;

  // Configuration outputs
  logic        cfg_enable;
  logic [47:0] cfg_sched;
  logic [2:0]  cfg_active;
  logic [5:0]  cfg_quads;
  logic [1:0]  cfg_ref_slot;
  logic [1:0]  cfg_ref_quads;
  logic [47:0] cfg_range;
  logic [47:0] cfg_phase_offset;
  logic [23:0] cfg_weight;
  logic [2:0]  cfg_shift;
  logic [15:0] cfg_dist_offset;
  logic [11:0] cfg_amp_threshold;
  logic [31:0] cfg_resid_threshold;

  // Lattice bus
  logic        lat_write;
  logic        lat_read;
  logic [4:0]  lat_cand;
  logic [1:0]  lat_slot;
  logic [17:0] lat_wdata;
  logic        lat_rvalid = 1'b0;
  logic [17:0] lat_rdata = '0;

  // Lane status
  // Each event can also be fired in the reg_req cycle of a chosen access, to
  // check what a read or a clear in the same cycle as an event gives.
  logic accumulating = 1'b0;
  logic readout_busy = 1'b0;
  logic unwrap_busy = 1'b0;
  logic tag_error_pulse = 1'b0;
  logic band_abort_pulse = 1'b0;
  logic band_done_pulse = 1'b0;
  logic stall_pulse = 1'b0;
  logic collide_tag_error = 1'b0;
  logic collide_band_abort = 1'b0;
  logic collide_band_done = 1'b0;
  logic collide_stall = 1'b0;
  logic [2:0] random_event = 3'b000;
  bit random_events = 1'b0;
  logic tag_error;
  logic band_abort;
  logic band_done;
  logic stall;

  assign tag_error = tag_error_pulse | (collide_tag_error & reg_req);
  assign band_abort = band_abort_pulse | (collide_band_abort & reg_req) | random_event[1];
  assign band_done = band_done_pulse | (collide_band_done & reg_req) | random_event[0];
  assign stall = stall_pulse | (collide_stall & reg_req) | random_event[2];

  // Random events, each port high in about one cycle in four
  initial begin
    forever begin
      @(posedge core_clk);
      #0.5;
      random_event = random_events ? 3'($urandom()) & 3'($urandom()) : 3'b000;
    end
  end

  dml_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .core_up   (core_up),
    .clk       (core_clk),
    .rst_n     (rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_done  (reg_done),
    .reg_error (reg_error),
    .reg_rdata (reg_rdata)
  );

  dml_regs u_regs (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_done            (reg_done),
    .reg_error           (reg_error),
    .reg_rdata           (reg_rdata),
    .cfg_enable          (cfg_enable),
    .cfg_sched           (cfg_sched),
    .cfg_active          (cfg_active),
    .cfg_quads           (cfg_quads),
    .cfg_ref_slot        (cfg_ref_slot),
    .cfg_ref_quads       (cfg_ref_quads),
    .cfg_range           (cfg_range),
    .cfg_phase_offset    (cfg_phase_offset),
    .cfg_weight          (cfg_weight),
    .cfg_shift           (cfg_shift),
    .cfg_dist_offset     (cfg_dist_offset),
    .cfg_amp_threshold   (cfg_amp_threshold),
    .cfg_resid_threshold (cfg_resid_threshold),
    .lat_write           (lat_write),
    .lat_read            (lat_read),
    .lat_cand            (lat_cand),
    .lat_slot            (lat_slot),
    .lat_wdata           (lat_wdata),
    .lat_rvalid          (lat_rvalid),
    .lat_rdata           (lat_rdata),
    .tag_error           (tag_error),
    .band_abort          (band_abort),
    .band_done           (band_done),
    .stall               (stall),
    .accumulating        (accumulating),
    .readout_busy        (readout_busy),
    .unwrap_busy         (unwrap_busy)
  );

  // Check tally
  int passes = 0;
  int failures = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passes++;
    end else begin
      failures++;
      $display("FAIL %s (t=%0t)", what, $time);
    end
  endfunction

  // Lattice responder, standing in for the unwrapper
  logic [17:0] lattice [NCAND][3];
  int          lattice_delay = 1;
  int          lattice_writes = 0;
  int          lattice_reads = 0;
  int          lattice_overlaps = 0;
  logic        lattice_busy = 1'b0;

  always @(posedge core_clk) begin
    if (lat_write) begin
      lattice_writes++;
      check((int'(lat_cand) < NCAND) && (lat_slot != 2'd3), "lattice write inside the table");
      if ((int'(lat_cand) < NCAND) && (lat_slot != 2'd3)) begin
        lattice[int'(lat_cand)][lat_slot] = lat_wdata;
      end
    end
  end

  initial begin
    logic [4:0] candidate;
    logic [1:0] slot;
    forever begin
      @(posedge core_clk);
      if (lat_read) begin
        lattice_reads++;
        candidate = lat_cand;
        slot = lat_slot;
        check((int'(candidate) < NCAND) && (slot != 2'd3), "lattice read inside the table");
        repeat (lattice_delay) @(posedge core_clk);
        #0.5;
        lat_rdata = ((int'(candidate) < NCAND) && (slot != 2'd3)) ? lattice[int'(candidate)][slot] : 18'h0;
        lat_rvalid = 1'b1;
        @(posedge core_clk);
        #0.5;
        lat_rvalid = 1'b0;
        lat_rdata = 18'h2AAAA;
      end
    end
  end

  // Register file requests since the last core reset release
  int requests = 0;
  int requests_since_reset = 0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      requests_since_reset = 0;
    end else if (reg_req) begin
      requests++;
      requests_since_reset++;
    end
  end

  // Counter reference
  // The register file takes each event into a flop, so an event sampled at
  // core edge e counts at edge e + 1. A clear sampled at edge c loads the
  // count with the event that counts at c, so that event is kept. Core edges
  // are numbered, so that a test can place an event against a clear.
  localparam logic [11:0] COUNTER_ADDRESS [3] = '{BAND_COUNT, ABORT_COUNT, STALL_COUNT};
  localparam string COUNTER_NAME [3] = '{"BAND_COUNT", "ABORT_COUNT", "STALL_COUNT"};

  logic [2:0]  counter_event;
  logic        event_counting [3] = '{default: 1'b0};
  logic [31:0] expected_count [3] = '{default: '0};
  logic [31:0] count_at_clear [3] = '{default: '0};
  logic [31:0] sampled_counts [$];
  int          core_edge = 0;
  int          event_edge [3] = '{default: -100};
  int          clear_edge [3] = '{default: -100};
  int          read_edge [3] = '{default: -100};

  assign counter_event = {stall, band_abort, band_done};

  always @(posedge core_clk) begin
    core_edge++;
    for (int index = 0; index < 3; index++) begin
      if (counter_event[index]) begin
        event_edge[index] = core_edge;
      end
      if (!rst_n) begin
        expected_count[index] = '0;
        event_counting[index] = 1'b0;
      end else begin
        if (reg_req && reg_addr == COUNTER_ADDRESS[index] && !reg_write) begin
          sampled_counts.push_back(expected_count[index]);
          read_edge[index] = core_edge;
        end
        if (reg_req && reg_addr == COUNTER_ADDRESS[index] && reg_write) begin
          count_at_clear[index] = expected_count[index];
          clear_edge[index] = core_edge;
          expected_count[index] = {31'd0, event_counting[index]};
        end else if (event_counting[index]) begin
          expected_count[index] = expected_count[index] + 32'd1;
        end
        event_counting[index] = counter_event[index];
      end
    end
  end

  // AHB-Lite master
  // Signals are driven 1 ns after a rising edge of hclk and the slave's
  // outputs sampled at the falling edge before the rising edge that takes
  // them. Each item is an address phase; the next item's address phase is
  // driven during the current data phase, so a list runs back to back.
  typedef struct {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] data;
  } transfer_t;

  typedef struct {
    logic        error;
    logic [31:0] data;
    int          waits;
    logic        form_ok;
    logic        aborted;
    int          address_waits;
  } result_t;

  function automatic transfer_t read_item(input logic [11:0] address);
    return '{select: 1'b1, trans: 2'b10, write: 1'b0, size: 3'b010, address: address, data: 32'h0};
  endfunction

  function automatic transfer_t write_item(input logic [11:0] address, input logic [31:0] data);
    return '{select: 1'b1, trans: 2'b10, write: 1'b1, size: 3'b010, address: address, data: data};
  endfunction

  function automatic transfer_t idle_item(input logic select, input logic [1:0] trans);
    return '{select: select, trans: trans, write: 1'b1, size: 3'b010, address: CTRL, data: 32'h0};
  endfunction

  task automatic drive_address(input transfer_t item);
    hsel = item.select;
    htrans = item.trans;
    hwrite = item.write;
    hsize = item.size;
    haddr = item.address;
  endtask

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = 12'($urandom());
    hsize = 3'b010;
  endtask

  // aligned: already 1 ns after an edge, so the first address phase is
  // driven at once and taken by the next edge.
  task automatic run_transfers(input transfer_t items[$], output result_t results[$], input bit aligned = 1'b0);
    int      address_index;
    int      data_index;
    int      next_index;
    int      waits;
    int      address_waits;
    bit      last_wait_error;
    bit      bad_form;
    logic    ready_sample;
    logic    resp_sample;
    logic [31:0] data_sample;
    result_t result;
    results = {};
    if (!aligned) begin
      @(posedge hclk);
      #1;
    end
    drive_address(items[0]);
    address_index = 0;
    data_index = -1;
    next_index = 1;
    waits = 0;
    address_waits = 0;
    last_wait_error = 1'b0;
    bad_form = 1'b0;
    while (results.size() < items.size()) begin
      @(negedge hclk);
      ready_sample = hreadyout;
      resp_sample = hresp;
      data_sample = hrdata;
      @(posedge hclk);
      if (!hresetn) begin
        while (results.size() < items.size()) begin
          result = '{error: 1'b0, data: 32'h0, waits: waits, form_ok: 1'b1, aborted: 1'b1, address_waits: 0};
          results.push_back(result);
        end
        #1;
        drive_idle();
        hwdata = $urandom();
        return;
      end
      if (ready_sample) begin
        if (data_index >= 0) begin
          result.error = resp_sample;
          result.data = data_sample;
          result.waits = waits;
          result.aborted = 1'b0;
          result.address_waits = address_waits;
          if (resp_sample) begin
            result.form_ok = last_wait_error & !bad_form;
          end else begin
            result.form_ok = !last_wait_error & !bad_form;
          end
          results.push_back(result);
        end
        data_index = address_index;
        if (next_index < items.size()) begin
          address_index = next_index;
          next_index++;
        end else begin
          address_index = -1;
        end
        waits = 0;
        address_waits = 0;
        last_wait_error = 1'b0;
        bad_form = 1'b0;
      end else begin
        if (data_index >= 0) begin
          waits++;
          if (last_wait_error) begin
            bad_form = 1'b1;
          end
          last_wait_error = resp_sample;
        end else begin
          address_waits++;
        end
      end
      #1;
      if (address_index >= 0) begin
        drive_address(items[address_index]);
      end else begin
        drive_idle();
      end
      if (data_index >= 0 && items[data_index].write) begin
        hwdata = items[data_index].data;
      end else begin
        hwdata = $urandom();
      end
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output result_t result);
    result_t results[$];
    run_transfers('{read_item(address)}, results);
    result = results[0];
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output result_t result);
    result_t results[$];
    run_transfers('{write_item(address, data)}, results);
    result = results[0];
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    result_t result;
    ahb_read(address, result);
    check(!result.error && result.form_ok && result.data == expected,
          $sformatf("%s: read 0x%03h gave %s 0x%08h, expected OKAY 0x%08h", what, address,
                    result.error ? "ERROR" : "OKAY", result.data, expected));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input bit error, input string what);
    result_t result;
    ahb_write(address, data, result);
    check(result.error == error && result.form_ok,
          $sformatf("%s: write 0x%03h = 0x%08h gave %s, expected %s", what, address, data,
                    result.error ? "ERROR" : "OKAY", error ? "ERROR" : "OKAY"));
  endtask

  task automatic expect_read_error(input logic [11:0] address, input string what);
    result_t result;
    ahb_read(address, result);
    check(result.error && result.form_ok,
          $sformatf("%s: read 0x%03h gave %s, expected ERROR", what, address, result.error ? "ERROR" : "OKAY"));
  endtask

  // Pulses on the core clock
  task automatic pulse(ref logic signal_value, input int cycles);
    @(posedge core_clk);
    #0.5;
    signal_value = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #0.5;
    signal_value = 1'b0;
  endtask

  task automatic set_busy(input logic accumulating_value, input logic readout_value, input logic unwrap_value);
    @(posedge core_clk);
    #0.5;
    accumulating = accumulating_value;
    readout_busy = readout_value;
    unwrap_busy = unwrap_value;
  endtask

  // Schedule reference: quad counts per slot, 0 where the phases differ
  function automatic logic [5:0] expected_quads(input logic [47:0] schedule);
    int count [3][4];
    logic [5:0] quads;
    for (int slot = 0; slot < 3; slot++) begin
      for (int phase = 0; phase < 4; phase++) begin
        count[slot][phase] = 0;
      end
    end
    for (int pass = 0; pass < 12; pass++) begin
      if (schedule[4*pass +: 2] < 3) begin
        count[schedule[4*pass +: 2]][schedule[4*pass+2 +: 2]]++;
      end
    end
    quads = '0;
    for (int slot = 0; slot < 3; slot++) begin
      if (count[slot][0] == count[slot][1] && count[slot][0] == count[slot][2] && count[slot][0] == count[slot][3]) begin
        quads[2*slot +: 2] = 2'(count[slot][0]);
      end
    end
    return quads;
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case (address)
      ID: return ID_VALUE;
      STATUS: return 32'h1;
      SCHED0: return SCHED0_RESET;
      SCHED1: return SCHED1_RESET;
      RESID_THRESHOLD: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  // Wait states of OKAY register accesses, at rest and back to back
  int waits_min [2][2] = '{'{1000, 1000}, '{1000, 1000}};
  int waits_max [2][2] = '{'{0, 0}, '{0, 0}};

  function automatic void record_waits(input bit back_to_back, input bit write, input int waits);
    waits_min[back_to_back][write] = (waits < waits_min[back_to_back][write]) ? waits : waits_min[back_to_back][write];
    waits_max[back_to_back][write] = (waits > waits_max[back_to_back][write]) ? waits : waits_max[back_to_back][write];
  endfunction

  task automatic settle(input int cycles = 4);
    repeat (cycles) @(posedge hclk);
  endtask

  // Served sizes and offsets: reads of a byte, of a halfword with haddr[0] low and of an aligned
  // word, and aligned word writes
  function automatic bit access_fits(input bit write, input logic [2:0] size, input logic [1:0] offset);
    if (write) begin
      return size == 3'b010 && offset == 2'b00;
    end
    case (size)
      3'b000: return 1'b1;
      3'b001: return !offset[0];
      3'b010: return offset == 2'b00;
      default: return 1'b0;
    endcase
  endfunction

  // Tests
  task automatic test_reset_values();
    logic [11:0] addresses [$] = '{ID, CTRL, STATUS, BAND_COUNT, ABORT_COUNT, STALL_COUNT, SCHED0, SCHED1,
                                   RANGE0, RANGE1, RANGE2, PHASE_OFFSET0, PHASE_OFFSET1, PHASE_OFFSET2,
                                   WEIGHTS, REF_SLOT, DIST_OFFSET, AMP_THRESHOLD, RESID_THRESHOLD};
    foreach (addresses[index]) begin
      expect_read(addresses[index], reset_value(addresses[index]), "reset value");
    end
    check(cfg_quads == 6'b01_01_01 && cfg_active == 3'b111 && cfg_ref_quads == 2'd1 && !cfg_enable,
          "schedule outputs after reset");
  endtask

  task automatic test_zero_wait();
    result_t results[$];
    int count_before;
    count_before = requests;
    run_transfers('{idle_item(1'b1, 2'b00), idle_item(1'b1, 2'b01), idle_item(1'b0, 2'b10),
                    idle_item(1'b0, 2'b11), idle_item(1'b1, 2'b00)}, results);
    foreach (results[index]) begin
      check(!results[index].error && results[index].waits == 0, $sformatf("zero-wait OKAY for idle item %0d", index));
    end
    settle(8);
    check(requests == count_before, "idle, busy and unselected transfers do not cross");
  endtask

  task automatic test_refused_transfers();
    result_t results[$];
    transfer_t item;
    int count_before;
    int served;
    bit fits;
    expect_write(RANGE0, 32'h0000_5A3C, 1'b0, "size and offset setup");
    count_before = requests;
    served = 0;
    for (int size = 0; size < 8; size++) begin
      for (int offset = 0; offset < 4; offset++) begin
        for (int is_write = 0; is_write < 2; is_write++) begin
          fits = access_fits(is_write != 0, 3'(size), 2'(offset));
          if (is_write != 0 && fits) continue;
          item = (is_write != 0) ? write_item(RANGE0 + 12'(offset), 32'h1234) : read_item(RANGE0 + 12'(offset));
          item.size = 3'(size);
          run_transfers('{item}, results);
          if (fits) begin
            served++;
            check(!results[0].error && results[0].form_ok && results[0].data == 32'h0000_5A3C,
                  $sformatf("hsize %0d read at offset %0d served with the whole word (0x%08h)", size, offset, results[0].data));
          end else begin
            check(results[0].error && results[0].form_ok && results[0].waits == 1,
                  $sformatf("hsize %0d %s at offset %0d gets the two-cycle ERROR", size, (is_write != 0) ? "write" : "read", offset));
          end
        end
      end
    end
    settle(8);
    check(requests == count_before + served, "refused sizes and alignments do not cross, served reads cross once");
    expect_read(RANGE0, 32'h0000_5A3C, "refused writes change nothing");
    expect_write(RANGE0, 32'h0, 1'b0, "size and offset restore");
  endtask

  task automatic test_unmapped();
    logic [11:0] addresses [$] = '{12'h018, 12'h01C, 12'h028, 12'h02C, 12'h03C, 12'h04C, 12'h064, 12'h080,
                                   12'h0FC, 12'h10C, 12'h10C + 12'(16 * (NCAND - 1)),
                                   LATTICE + 12'(16 * NCAND), LATTICE + 12'(16 * NCAND) + 12'h8,
                                   12'h400, 12'h800, 12'hFFC};
    int writes_before;
    int reads_before;
    writes_before = lattice_writes;
    reads_before = lattice_reads;
    foreach (addresses[index]) begin
      expect_read_error(addresses[index], "unmapped");
      expect_write(addresses[index], 32'hFFFF_FFFF, 1'b1, "unmapped");
    end
    settle(4);
    check(lattice_writes == writes_before && lattice_reads == reads_before,
          "no lattice access for k >= NCAND or s = 3");
    for (int index = 0; index < CONFIG_COUNT - 1; index++) begin
      expect_read(CONFIG_ADDRESS[index], CONFIG_RESET[index], "unmapped writes change nothing");
    end
    expect_read(CTRL, 32'h0, "unmapped writes change nothing");
  endtask

  task automatic test_read_only();
    expect_read(ID, 32'h444C_0300 | 32'(NCAND), "ID of release 1.3");
    expect_write(ID, 32'h5A5A_5A5A, 1'b1, "write of ID");
    expect_write(ID, 32'h0000_0000, 1'b1, "write of ID");
    expect_read(ID, ID_VALUE, "ID unchanged by a write");
  endtask

  task automatic check_config_outputs(input logic [31:0] values [CONFIG_COUNT], input string what);
    check(cfg_sched == {values[1][15:0], values[0]}, {what, ": cfg_sched"});
    check(cfg_range == {values[4][15:0], values[3][15:0], values[2][15:0]}, {what, ": cfg_range"});
    check(cfg_phase_offset == {values[7][15:0], values[6][15:0], values[5][15:0]}, {what, ": cfg_phase_offset"});
    check(cfg_weight == values[8][23:0] && cfg_shift == values[8][26:24], {what, ": cfg_weight and cfg_shift"});
    check(cfg_ref_slot == values[9][1:0], {what, ": cfg_ref_slot"});
    check(cfg_dist_offset == values[10][15:0], {what, ": cfg_dist_offset"});
    check(cfg_amp_threshold == values[11][11:0], {what, ": cfg_amp_threshold"});
    check(cfg_resid_threshold == values[12], {what, ": cfg_resid_threshold"});
  endtask

  task automatic test_config_open();
    logic [31:0] values [CONFIG_COUNT];
    for (int index = 0; index < CONFIG_COUNT - 1; index++) begin
      expect_write(CONFIG_ADDRESS[index], 32'hFFFF_FFFF, 1'b0, "configuration write while disabled and idle");
      expect_read(CONFIG_ADDRESS[index], CONFIG_MASK[index], "reserved bits read 0");
      values[index] = $urandom() & CONFIG_MASK[index];
      expect_write(CONFIG_ADDRESS[index], values[index] | ~CONFIG_MASK[index], 1'b0, "configuration write");
    end
    for (int index = 0; index < CONFIG_COUNT - 1; index++) begin
      expect_read(CONFIG_ADDRESS[index], values[index], "configuration read back");
    end
    check_config_outputs(values, "configuration outputs");
    for (int index = 0; index < CONFIG_COUNT - 1; index++) begin
      expect_write(CONFIG_ADDRESS[index], CONFIG_RESET[index], 1'b0, "configuration restore");
    end
  endtask

  task automatic test_config_closed();
    logic [31:0] values [CONFIG_COUNT];
    int writes_before;
    // The schedule and reference slot keep accepted values, so that the lane can be enabled
    for (int index = 0; index < CONFIG_COUNT - 1; index++) begin
      values[index] = $urandom() & CONFIG_MASK[index];
      if (CONFIG_ADDRESS[index] == SCHED0 || CONFIG_ADDRESS[index] == SCHED1 || CONFIG_ADDRESS[index] == REF_SLOT) begin
        values[index] = CONFIG_RESET[index];
      end
      expect_write(CONFIG_ADDRESS[index], values[index], 1'b0, "configuration setup");
    end
    for (int condition = 0; condition < 4; condition++) begin
      if (condition == 3) begin
        expect_write(CTRL, 32'h1, 1'b0, "enable with an accepted schedule");
        expect_read(CTRL, 32'h1, "enable set");
      end else begin
        set_busy(condition == 0, condition == 1, condition == 2);
        expect_read(STATUS, {29'd0, condition == 1, condition == 0, 1'b0}, "live status bits");
      end
      writes_before = lattice_writes;
      for (int index = 0; index < CONFIG_COUNT - 1; index++) begin
        expect_write(CONFIG_ADDRESS[index], ~values[index], 1'b1,
                     $sformatf("configuration write refused (condition %0d)", condition));
        expect_read(CONFIG_ADDRESS[index], values[index], "refused configuration write changes nothing");
      end
      expect_write(LATTICE + 12'h14, 32'h1_2345, 1'b1, "lattice write refused");
      settle(4);
      check(lattice_writes == writes_before, "refused lattice write does not reach the lattice bus");
      check_config_outputs(values, "configuration outputs after refused writes");
      expect_write(STATUS, 32'h0, 1'b0, "STATUS write at any time");
      if (condition == 3) begin
        expect_write(CTRL, 32'h0, 1'b0, "disable");
      end else begin
        expect_write(CTRL, 32'h1, 1'b0, "CTRL write while busy");
        expect_read(CTRL, 32'h1, "enable set while busy");
        expect_write(CTRL, 32'h0, 1'b0, "CTRL write while busy");
        set_busy(1'b0, 1'b0, 1'b0);
      end
      expect_read(CTRL, 32'h0, "enable clear");
    end
    for (int index = 0; index < CONFIG_COUNT - 1; index++) begin
      expect_write(CONFIG_ADDRESS[index], CONFIG_RESET[index], 1'b0, "configuration restore");
    end
  endtask

  task automatic try_schedule(input logic [47:0] schedule, input logic [1:0] ref_slot, input bit accepted,
                              input string what);
    logic [5:0] quads;
    logic [1:0] ref_quads;
    quads = expected_quads(schedule);
    ref_quads = (ref_slot == 2'd3) ? 2'd0 : quads[2*ref_slot +: 2];
    expect_write(SCHED0, schedule[31:0], 1'b0, {what, ": SCHED0"});
    expect_write(SCHED1, {16'd0, schedule[47:32]}, 1'b0, {what, ": SCHED1"});
    expect_write(REF_SLOT, {30'd0, ref_slot}, 1'b0, {what, ": REF_SLOT"});
    check(cfg_quads == quads, $sformatf("%s: cfg_quads %06b, expected %06b", what, cfg_quads, quads));
    check(cfg_active == {quads[5:4] != 0, quads[3:2] != 0, quads[1:0] != 0}, {what, ": cfg_active"});
    check(cfg_ref_quads == ref_quads, {what, ": cfg_ref_quads"});
    expect_write(CTRL, 32'h1, !accepted, {what, ": enable"});
    expect_read(CTRL, {31'd0, accepted}, {what, ": enable after the write"});
    expect_write(CTRL, 32'h0, 1'b0, {what, ": disable"});
  endtask

  task automatic test_enable_rules();
    logic [47:0] schedule;
    try_schedule({SCHED1_RESET[15:0], SCHED0_RESET}, 2'd0, 1'b1, "(1,1,1) ref 0");
    try_schedule({SCHED1_RESET[15:0], SCHED0_RESET}, 2'd2, 1'b1, "(1,1,1) ref 2");
    try_schedule({SCHED1_RESET[15:0], SCHED0_RESET}, 2'd3, 1'b0, "(1,1,1) ref 3");
    try_schedule({16'hD951, 32'hD951_C840}, 2'd1, 1'b1, "(1,2,0) ref 1");
    try_schedule({16'hD951, 32'hD951_C840}, 2'd2, 1'b0, "(1,2,0) ref 2");
    try_schedule({16'hD951, 32'hC840_C840}, 2'd0, 1'b1, "(2,1,0) ref 0");
    try_schedule({16'hD951, 32'hC840_C840}, 2'd2, 1'b0, "(2,1,0) ref 2");
    try_schedule({16'hC840, 32'hC840_C840}, 2'd0, 1'b0, "(3,0,0)");
    try_schedule({16'hEA62, 32'hEA62_D951}, 2'd1, 1'b0, "(0,1,2)");
    try_schedule({16'hD951, 32'hEA62_C840}, 2'd0, 1'b1, "(1,1,1) with slots 1 and 2 swapped in pass order");
    try_schedule({16'h2A6E, 32'h95D1_48C0}, 2'd1, 1'b1, "(1,1,1) in shuffled order");
    try_schedule({16'hEA62, 32'hD951_C800}, 2'd0, 1'b0, "slot 0 with phases 0, 0, 180, 270");
    try_schedule({16'hEA62, 32'hD951_C843}, 2'd0, 1'b0, "a pass in slot 3");
    try_schedule({16'hEA63, 32'hD951_C840}, 2'd0, 1'b0, "a pass in slot 3 replacing slot 2");
    try_schedule({16'hD951, 32'hC840_C840}, 2'd1, 1'b1, "(2,1,0) ref 1");
    for (int trial = 0; trial < 40; trial++) begin
      schedule = 48'({$urandom(), $urandom()});
      try_schedule(schedule, 2'($urandom()), 1'b0, "random schedule");
    end
    try_schedule({SCHED1_RESET[15:0], SCHED0_RESET}, 2'd0, 1'b1, "(1,1,1) restored");
  endtask

  task automatic test_status();
    expect_read(STATUS, 32'h1, "STATUS idle");
    set_busy(1'b1, 1'b1, 1'b0);
    expect_read(STATUS, 32'h6, "STATUS accumulating and readout busy");
    set_busy(1'b0, 1'b0, 1'b1);
    expect_read(STATUS, 32'h0, "STATUS not idle while the unwrapper is busy");
    set_busy(1'b0, 1'b0, 1'b0);
    pulse(tag_error_pulse, 1);
    expect_read(STATUS, 32'h101, "tag error sets bit 8");
    pulse(band_abort_pulse, 1);
    expect_read(STATUS, 32'h301, "band abort sets bit 9");
    expect_write(STATUS, 32'hFFFF_FCFF, 1'b0, "STATUS write of zeros in [9:8]");
    expect_read(STATUS, 32'h301, "zeros clear nothing");
    expect_write(STATUS, 32'h100, 1'b0, "clear bit 8");
    expect_read(STATUS, 32'h201, "bit 8 cleared, bit 9 kept");
    collide_band_abort = 1'b1;
    expect_write(STATUS, 32'h200, 1'b0, "clear bit 9 with an abort in the same cycle");
    collide_band_abort = 1'b0;
    expect_read(STATUS, 32'h201, "bit 9 stays set");
    collide_tag_error = 1'b1;
    expect_write(STATUS, 32'h300, 1'b0, "clear both with a tag error in the same cycle");
    collide_tag_error = 1'b0;
    expect_read(STATUS, 32'h101, "bit 8 stays set, bit 9 cleared");
    expect_write(STATUS, 32'h300, 1'b0, "clear both");
    expect_read(STATUS, 32'h1, "both cleared");
    expect_write(CTRL, 32'h1, 1'b0, "enable");
    pulse(band_abort_pulse, 1);
    expect_write(STATUS, 32'h200, 1'b0, "STATUS clear while enabled");
    expect_read(STATUS, 32'h1, "cleared while enabled");
    expect_write(CTRL, 32'h0, 1'b0, "disable");
  endtask

  task automatic test_counters();
    logic [31:0] band;
    logic [31:0] abort;
    logic [31:0] stalls;
    result_t result;
    ahb_read(BAND_COUNT, result);
    band = result.data;
    ahb_read(ABORT_COUNT, result);
    abort = result.data;
    ahb_read(STALL_COUNT, result);
    stalls = result.data;
    pulse(band_done_pulse, 3);
    pulse(band_abort_pulse, 2);
    pulse(stall_pulse, 7);
    expect_read(BAND_COUNT, band + 3, "BAND_COUNT counts band_done");
    expect_read(ABORT_COUNT, abort + 2, "ABORT_COUNT counts band_abort");
    expect_read(STALL_COUNT, stalls + 7, "STALL_COUNT counts stall");
    collide_stall = 1'b1;
    expect_read(STALL_COUNT, stalls + 7, "read in the cycle of a count gives the value from before");
    collide_stall = 1'b0;
    expect_read(STALL_COUNT, stalls + 8, "the count is kept");
    collide_band_done = 1'b1;
    expect_read(BAND_COUNT, band + 3, "BAND_COUNT read in the cycle of a count");
    collide_band_done = 1'b0;
    collide_band_abort = 1'b1;
    expect_read(ABORT_COUNT, abort + 2, "ABORT_COUNT read in the cycle of a count");
    collide_band_abort = 1'b0;
    expect_read(BAND_COUNT, band + 4, "BAND_COUNT kept");
    expect_read(ABORT_COUNT, abort + 3, "ABORT_COUNT kept");
    expect_write(STATUS, 32'h300, 1'b0, "clear the abort flags");
    // Wrap: load each counter close to 2^32 between events
    @(posedge core_clk);
    #1;
    force u_regs.band_count = 32'hFFFF_FFFE;
    force u_regs.abort_count = 32'hFFFF_FFFF;
    force u_regs.stall_count = 32'hFFFF_FFFD;
    #1;
    release u_regs.band_count;
    release u_regs.abort_count;
    release u_regs.stall_count;
    pulse(band_done_pulse, 2);
    pulse(band_abort_pulse, 1);
    pulse(stall_pulse, 5);
    expect_read(BAND_COUNT, 32'h0, "BAND_COUNT wraps at 2^32");
    expect_read(ABORT_COUNT, 32'h0, "ABORT_COUNT wraps at 2^32");
    expect_read(STALL_COUNT, 32'h2, "STALL_COUNT wraps at 2^32");
    expect_write(STATUS, 32'h300, 1'b0, "clear the abort flags");
  endtask

  // Counter clears

  task automatic pulse_counter(input int index, input int cycles);
    case (index)
      0: pulse(band_done_pulse, cycles);
      1: pulse(band_abort_pulse, cycles);
      default: pulse(stall_pulse, cycles);
    endcase
  endtask

  // Each counter read of a batch against the reference, in order
  task automatic check_counter_reads(input transfer_t items[$], input result_t results[$], input string what);
    logic [31:0] expected;
    foreach (items[index]) begin
      for (int counter = 0; counter < 3; counter++) begin
        if (items[index].select && items[index].trans[1] && !items[index].write
            && items[index].address == COUNTER_ADDRESS[counter]) begin
          if (sampled_counts.size() == 0) begin
            check(1'b0, $sformatf("%s: item %0d read %s never reached the register file", what, index, COUNTER_NAME[counter]));
            continue;
          end
          expected = sampled_counts.pop_front();
          check(!results[index].error && results[index].form_ok && results[index].data == expected,
                $sformatf("%s: item %0d read %s gave %s 0x%08h, expected 0x%08h", what, index, COUNTER_NAME[counter],
                          results[index].error ? "ERROR" : "OKAY", results[index].data, expected));
        end
      end
    end
    check(sampled_counts.size() == 0, {what, ": every counter read reached the register file once"});
  endtask

  // A write of any value clears one counter and leaves the other two, and the
  // read right behind it is the first access the bridge can make after the clear
  task automatic test_counter_clear();
    logic [31:0] values [4] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0001, 32'h5A5A_A5A5};
    logic [31:0] previous [3];
    transfer_t items[$];
    result_t results[$];
    result_t result;
    int gap_min = 1000;
    int gap_max = 0;
    for (int counter = 0; counter < 3; counter++) begin
      foreach (values[value_index]) begin
        for (int other = 0; other < 3; other++) begin
          pulse_counter(other, 2 + other + value_index);
        end
        settle(1);
        for (int other = 0; other < 3; other++) begin
          ahb_read(COUNTER_ADDRESS[other], result);
          previous[other] = result.data;
          check(previous[other] != 0, $sformatf("%s counts before the clear", COUNTER_NAME[other]));
        end
        sampled_counts.delete();
        items = '{write_item(COUNTER_ADDRESS[counter], values[value_index]), read_item(COUNTER_ADDRESS[counter])};
        run_transfers(items, results);
        check(!results[0].error && results[0].form_ok,
              $sformatf("write of 0x%08h to %s gets OKAY", values[value_index], COUNTER_NAME[counter]));
        check(!results[1].error && results[1].data == 32'h0,
              $sformatf("%s reads 0 in the first access after its clear (0x%08h)", COUNTER_NAME[counter], results[1].data));
        gap_min = (read_edge[counter] - clear_edge[counter] < gap_min) ? read_edge[counter] - clear_edge[counter] : gap_min;
        gap_max = (read_edge[counter] - clear_edge[counter] > gap_max) ? read_edge[counter] - clear_edge[counter] : gap_max;
        sampled_counts.delete();
        for (int other = 0; other < 3; other++) begin
          if (other != counter) begin
            expect_read(COUNTER_ADDRESS[other], previous[other],
                        $sformatf("%s kept by a clear of %s", COUNTER_NAME[other], COUNTER_NAME[counter]));
          end
        end
      end
    end
    $display("INFO read behind a clear: %0d to %0d core cycles after it", gap_min, gap_max);
    expect_write(BAND_COUNT, 32'h0, 1'b0, "write of BAND_COUNT");
    pulse(band_done_pulse, 4);
    expect_read(BAND_COUNT, 32'd4, "BAND_COUNT counts on from its clear");
    sampled_counts.delete();
  endtask

  // One event swept over the clear of its counter and the read right behind
  // the clear. Against the clear's edge c, an event sampled at c - 2 or earlier
  // is cleared, one at c - 1 counts in the same cycle as the clear and is kept,
  // and the read sees every kept event that counted before its own edge.
  task automatic test_counter_collision();
    transfer_t items[$];
    result_t results[$];
    result_t result;
    int offset;
    int behind;
    int earlier;
    int same;
    int later;
    int after_read;
    logic [31:0] first;
    logic [31:0] final_value;
    for (int counter = 0; counter < 3; counter++) begin
      earlier = 0;
      same = 0;
      later = 0;
      after_read = 0;
      for (int step = 0; step < 64; step++) begin
        pulse_counter(counter, 3);
        settle(2);
        event_edge[counter] = -100;
        items = '{write_item(COUNTER_ADDRESS[counter], $urandom()), read_item(COUNTER_ADDRESS[counter])};
        fork
          run_transfers(items, results);
          begin
            @(posedge hclk);
            #1;
            #(5.0 * step);
            pulse_counter(counter, 1);
          end
        join
        behind = read_edge[counter];
        settle(2);
        ahb_read(COUNTER_ADDRESS[counter], result);
        offset = event_edge[counter] - clear_edge[counter];
        first = (offset >= -1 && event_edge[counter] <= behind - 2) ? 32'd1 : 32'd0;
        final_value = (offset >= -1) ? 32'd1 : 32'd0;
        if (offset <= -2) begin
          earlier++;
        end else if (offset == -1) begin
          same++;
        end else if (first == 1) begin
          later++;
        end else begin
          after_read++;
        end
        check(!results[0].error && results[0].form_ok && !results[1].error && results[1].form_ok
              && results[1].data == first && result.data == final_value,
              $sformatf("%s clear with an event %0d core cycles from it: read behind the clear 0x%08h, then 0x%08h, expected %0d then %0d",
                        COUNTER_NAME[counter], offset, results[1].data, result.data, first, final_value));
        if (offset == -1) begin
          check(results[1].data == 32'd1, $sformatf("%s reads 1 after a clear in the same cycle as an event", COUNTER_NAME[counter]));
        end
        sampled_counts.delete();
      end
      $display("INFO %s clear swept over an event: %0d earlier, %0d in the same cycle, %0d later, %0d after the read",
               COUNTER_NAME[counter], earlier, same, later, after_read);
      check(earlier > 0 && same > 0 && later > 0 && after_read > 0,
            $sformatf("%s clear sweep reached every case", COUNTER_NAME[counter]));
    end
  endtask

  // Random events on all three ports while the counters are read and cleared
  // back to back, with ID accesses in between
  task automatic test_counter_traffic();
    transfer_t items[$];
    result_t results[$];
    result_t result;
    int clears = 0;
    int counter;
    bit error;
    sampled_counts.delete();
    random_events = 1'b1;
    for (int batch = 0; batch < 60; batch++) begin
      items = {};
      for (int count = 0; count < 1 + $urandom_range(0, 7); count++) begin
        counter = $urandom_range(0, 2);
        case ($urandom_range(0, 7))
          0: items.push_back(write_item(ID, $urandom()));
          1: items.push_back(read_item(ID));
          2, 3: begin
            items.push_back(write_item(COUNTER_ADDRESS[counter], $urandom()));
            clears++;
          end
          default: items.push_back(read_item(COUNTER_ADDRESS[counter]));
        endcase
      end
      run_transfers(items, results);
      foreach (results[index]) begin
        error = items[index].write && items[index].address == ID;
        check(results[index].form_ok && results[index].error == error
              && (items[index].address != ID || items[index].write || results[index].data == ID_VALUE),
              $sformatf("counter traffic batch %0d item %0d (0x%03h %s)", batch, index, items[index].address,
                        items[index].write ? "write" : "read"));
      end
      check_counter_reads(items, results, $sformatf("counter traffic batch %0d", batch));
      repeat ($urandom_range(0, 3)) @(posedge hclk);
    end
    random_events = 1'b0;
    settle(2);
    for (int index = 0; index < 3; index++) begin
      ahb_read(COUNTER_ADDRESS[index], result);
      check(!result.error && result.data == expected_count[index] && result.data != 0,
            $sformatf("%s after the traffic: 0x%08h, expected 0x%08h", COUNTER_NAME[index], result.data,
                      expected_count[index]));
    end
    sampled_counts.delete();
    $display("INFO counter traffic: %0d clears among random events", clears);
  endtask

  // Counter writes while the core domain is in reset get ERROR. Right after the
  // release they get ERROR until the hclk side sees the core up, and the first
  // one served clears the events counted since the release.
  task automatic test_counter_core_reset();
    transfer_t items[$];
    result_t results[$];
    result_t result;
    int count_before;
    int errors;
    for (int counter = 0; counter < 3; counter++) begin
      pulse_counter(counter, 5);
    end
    @(posedge core_clk);
    #1.1;
    core_rst_n = 1'b0;
    settle(1);
    count_before = requests;
    for (int counter = 0; counter < 3; counter++) begin
      ahb_write(COUNTER_ADDRESS[counter], 32'h0, result);
      check(result.error && result.form_ok && result.waits == 1,
            $sformatf("write of %s while the core is in reset gets ERROR", COUNTER_NAME[counter]));
    end
    check(requests == count_before, "no counter write crosses while the core is in reset");
    @(posedge hclk);
    #1;
    core_rst_n = 1'b1;
    errors = 0;
    fork
      begin
        wait (rst_n);
        @(posedge core_clk);
        #0.5;
        band_done_pulse = 1'b1;
        band_abort_pulse = 1'b1;
        stall_pulse = 1'b1;
        repeat (3) @(posedge core_clk);
        #0.5;
        band_done_pulse = 1'b0;
        band_abort_pulse = 1'b0;
        stall_pulse = 1'b0;
      end
      begin
        forever begin
          ahb_write(BAND_COUNT, 32'hFFFF_FFFF, result);
          check(result.form_ok, "write of BAND_COUNT after the core reset release is well formed");
          if (!result.error) break;
          errors++;
          if (errors > 8) begin
            check(1'b0, "write of BAND_COUNT still ERROR long after the core reset release");
            break;
          end
        end
      end
    join
    check(errors > 0, "write of BAND_COUNT just after the core reset release gets ERROR");
    check(count_at_clear[0] == 32'd3,
          $sformatf("first served write of BAND_COUNT cleared the 3 events since the release (count 0x%08h)", count_at_clear[0]));
    sampled_counts.delete();
    items = '{read_item(BAND_COUNT), write_item(ABORT_COUNT, 32'h1), read_item(ABORT_COUNT),
              write_item(STALL_COUNT, 32'h1), read_item(STALL_COUNT)};
    run_transfers(items, results);
    check(!results[1].error && !results[3].error, "counter writes once the core is up get OKAY");
    check(results[0].data == 32'h0 && results[2].data == 32'h0 && results[4].data == 32'h0,
          "counters read 0 after their clears");
    check(count_at_clear[1] == 32'd3 && count_at_clear[2] == 32'd3, "ABORT_COUNT and STALL_COUNT counted from the release");
    check_counter_reads(items, results, "counters after the core reset");
    $display("INFO counter write after the core reset release: %0d ERROR, then OKAY", errors);
  endtask

  task automatic test_lattice();
    logic [17:0] values [NCAND][3];
    int writes_before;
    writes_before = lattice_writes;
    for (int candidate = 0; candidate < NCAND; candidate++) begin
      for (int slot = 0; slot < 3; slot++) begin
        values[candidate][slot] = 18'($urandom());
        if (candidate == 1) begin
          values[candidate][slot] = 18'h20000 | 18'(slot);
        end
        if (candidate == 2) begin
          values[candidate][slot] = 18'h1FFFF - 18'(slot);
        end
        expect_write(LATTICE + 12'(16 * candidate + 4 * slot), {14'h2AB5, values[candidate][slot]}, 1'b0,
                     "lattice write");
        check(lattice[candidate][slot] == values[candidate][slot],
              $sformatf("lattice %0d,%0d reached the unwrapper", candidate, slot));
      end
    end
    check(lattice_writes == writes_before + 3 * NCAND, "one lat_write per lattice write");
    for (int candidate = 0; candidate < NCAND; candidate++) begin
      for (int slot = 0; slot < 3; slot++) begin
        lattice_delay = (candidate + slot) % 5;
        expect_read(LATTICE + 12'(16 * candidate + 4 * slot),
                    {14'b0, values[candidate][slot]},
                    $sformatf("lattice %0d,%0d read, zero-extended (delay %0d)", candidate, slot, lattice_delay));
      end
    end
    lattice_delay = 1;
  endtask

  task automatic test_back_to_back();
    transfer_t items[$];
    transfer_t item;
    result_t results[$];
    logic [31:0] expected [$];
    logic expected_error [$];
    int count_before;
    count_before = lattice_writes;
    items = '{write_item(RANGE0, 32'h0000_1111), read_item(RANGE0), write_item(RANGE1, 32'h0000_2222),
              write_item(RANGE2, 32'h0000_3333), read_item(RANGE1), read_item(RANGE2),
              write_item(RESID_THRESHOLD, 32'h8765_4321), read_item(RESID_THRESHOLD), read_item(12'h01C),
              write_item(ID, 32'h0), read_item(ID), idle_item(1'b1, 2'b00), read_item(RANGE0),
              write_item(LATTICE + 12'h24, 32'h0002_0005), read_item(LATTICE + 12'h24), read_item(LATTICE + 12'h0C),
              write_item(RANGE0, 32'h0000_4444), read_item(RANGE0)};
    expected = '{0, 32'h1111, 0, 0, 32'h2222, 32'h3333, 0, 32'h8765_4321, 0, 0, ID_VALUE, 0, 32'h1111,
                 0, 32'h0002_0005, 0, 0, 32'h4444};
    expected_error = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 0, 0, 0, 0, 0, 1, 0, 0};
    item = read_item(RANGE1);
    item.size = 3'b001;
    items.insert(6, item);
    expected.insert(6, 32'h2222);
    expected_error.insert(6, 0);
    item = read_item(RESID_THRESHOLD + 12'h3);
    item.size = 3'b000;
    items.push_back(item);
    expected.push_back(32'h8765_4321);
    expected_error.push_back(0);
    item = read_item(RANGE2 + 12'h1);
    item.size = 3'b001;
    items.push_back(item);
    expected.push_back(0);
    expected_error.push_back(1);
    item = read_item(RANGE2 + 12'h2);
    item.size = 3'b001;
    items.push_back(item);
    expected.push_back(32'h3333);
    expected_error.push_back(0);
    items.push_back(read_item(RANGE0));
    expected.push_back(32'h4444);
    expected_error.push_back(0);
    item = write_item(RANGE1, 32'hFFFF);
    item.address = RANGE1 + 12'h2;
    items.insert(3, item);
    expected.insert(3, 0);
    expected_error.insert(3, 1);
    run_transfers(items, results);
    foreach (results[index]) begin
      check(results[index].form_ok && results[index].error == expected_error[index]
            && (results[index].error || items[index].write || !items[index].select || !items[index].trans[1]
                || results[index].data == expected[index]),
            $sformatf("back-to-back item %0d (0x%03h %s): %s 0x%08h", index, items[index].address,
                      items[index].write ? "write" : "read", results[index].error ? "ERROR" : "OKAY",
                      results[index].data));
    end
    check(lattice_writes == count_before + 1, "back-to-back lattice write reached the lattice bus once");
    expect_read(RANGE1, 32'h2222, "refused back-to-back write changed nothing");
    for (int index = 0; index < CONFIG_COUNT - 1; index++) begin
      expect_write(CONFIG_ADDRESS[index], CONFIG_RESET[index], 1'b0, "configuration restore");
    end
  endtask

  // Random back-to-back traffic against a model of the configuration registers
  task automatic test_random_traffic();
    logic [31:0] model [CONFIG_COUNT];
    transfer_t items[$];
    transfer_t item;
    result_t results[$];
    int choices[$];
    int choice;
    bit error;
    logic [31:0] data;
    for (int index = 0; index < CONFIG_COUNT - 1; index++) begin
      expect_write(CONFIG_ADDRESS[index], CONFIG_RESET[index], 1'b0, "configuration restore");
    end
    for (int index = 0; index < CONFIG_COUNT; index++) begin
      model[index] = CONFIG_RESET[index];
    end
    for (int batch = 0; batch < 40; batch++) begin
      items = {};
      choices = {};
      for (int count = 0; count < 1 + $urandom_range(0, 11); count++) begin
        choice = $urandom_range(0, CONFIG_COUNT - 2);
        case ($urandom_range(0, 9))
          0: begin
            item = read_item(CONFIG_ADDRESS[choice] + 12'($urandom_range(0, 3)));
            item.size = 3'($urandom_range(0, 7));
          end
          1: begin
            item = idle_item(1'($urandom_range(0, 1)), 2'($urandom_range(0, 1)));
            choice = -2;
          end
          2: begin
            item = write_item(CONFIG_ADDRESS[choice] + 12'($urandom_range(0, 3)), $urandom());
            item.size = 3'($urandom_range(0, 7));
          end
          3, 4, 5: begin
            item = write_item(CONFIG_ADDRESS[choice], $urandom());
          end
          default: begin
            item = read_item(CONFIG_ADDRESS[choice]);
          end
        endcase
        // A size or offset that is not served is refused
        if (choice >= 0 && !access_fits(item.write, item.size, item.address[1:0])) begin
          choice = -1;
        end
        items.push_back(item);
        choices.push_back(choice);
      end
      run_transfers(items, results);
      foreach (results[index]) begin
        error = (choices[index] == -1);
        data = 32'h0;
        if (choices[index] >= 0) begin
          if (items[index].write) begin
            model[choices[index]] = items[index].data & CONFIG_MASK[choices[index]];
          end else begin
            data = model[choices[index]];
          end
        end
        check(results[index].form_ok && results[index].error == error
              && (error || items[index].write || choices[index] < 0 || results[index].data == data),
              $sformatf("random batch %0d item %0d", batch, index));
        if (!error && choices[index] >= 0 && !results[index].error) begin
          record_waits(1'b1, items[index].write, results[index].waits);
        end
      end
      repeat ($urandom_range(0, 3)) @(posedge hclk);
    end
    for (int index = 0; index < CONFIG_COUNT - 1; index++) begin
      expect_write(CONFIG_ADDRESS[index], CONFIG_RESET[index], 1'b0, "configuration restore");
    end
  endtask

  task automatic wait_core_up();
    while (!core_up) @(posedge hclk);
    settle(2);
  endtask

  task automatic test_core_down();
    result_t result;
    int count_before;
    @(posedge core_clk);
    #1.1;
    core_rst_n = 1'b0;
    settle(1);
    count_before = requests;
    ahb_read(RANGE0, result);
    check(result.error && result.form_ok && result.waits == 1, "read while the core is in reset gets ERROR");
    ahb_write(RANGE0, 32'h77, result);
    check(result.error && result.form_ok && result.waits == 1, "write while the core is in reset gets ERROR");
    ahb_read(LATTICE, result);
    check(result.error && result.form_ok, "lattice read while the core is in reset gets ERROR");
    check(requests == count_before, "nothing crosses while the core is in reset");
    // Accesses right after the release, before the hclk side sees it, still get ERROR
    @(posedge hclk);
    #1;
    core_rst_n = 1'b1;
    ahb_read(RANGE0, result);
    check(result.error && result.form_ok, "read just after the core reset release gets ERROR");
    wait_core_up();
    expect_read(RANGE0, 32'h0, "read once the hclk side sees the core up");
    check(requests_since_reset == 1, "only the new read reached the register file");
  endtask

  // Transfers that the reset sweeps interrupt
  typedef enum int {
    REGISTER_READ,
    REGISTER_WRITE,
    LATTICE_READ
  } sweep_kind_t;

  localparam logic [11:0] SWEEP_LATTICE = LATTICE + 12'(16 * 5 + 4 * 2);

  function automatic string kind_name(input sweep_kind_t kind);
    case (kind)
      REGISTER_READ: return "read";
      REGISTER_WRITE: return "write";
      default: return "slow lattice read";
    endcase
  endfunction

  // Core reset asserted at every phase of one transfer
  task automatic core_reset_sweep(input sweep_kind_t kind);
    result_t results[$];
    result_t result;
    transfer_t item;
    int okays = 0;
    int errors = 0;
    logic [31:0] value;
    logic [31:0] expected;
    lattice_delay = 6;
    for (int step = 0; step < 110; step++) begin
      wait_core_up();
      value = 32'h0000_1000 + 32'(step);
      expect_write(RANGE1, value, 1'b0, "core reset sweep setup");
      expect_write(SWEEP_LATTICE, 32'h0002_0000 | value, 1'b0, "core reset sweep setup");
      settle(3);
      case (kind)
        REGISTER_READ: begin
          item = read_item(RANGE1);
          expected = value;
        end
        REGISTER_WRITE: begin
          item = write_item(RANGE1, value ^ 32'h0000_FFFF);
          expected = 32'h0;
        end
        default: begin
          item = read_item(SWEEP_LATTICE);
          expected = 32'h0002_0000 | value;
        end
      endcase
      fork
        begin
          run_transfers('{item}, results);
        end
        begin
          @(posedge hclk);
          #1;
          #(2.222 * step);
          core_rst_n = 1'b0;
          repeat (9) @(posedge core_clk);
          #1.3;
          core_rst_n = 1'b1;
        end
      join
      result = results[0];
      if (result.error) begin
        errors++;
      end else begin
        okays++;
      end
      check(result.form_ok && (result.error || kind == REGISTER_WRITE || result.data == expected),
            $sformatf("core reset at %0.3f ns into a %s: %s 0x%08h (held 0x%08h)", 2.222 * step, kind_name(kind),
                      result.error ? "ERROR" : "OKAY", result.data, expected));
      wait_core_up();
      settle(6);
      check(requests_since_reset == 0, $sformatf("no request served after the core reset (step %0d)", step));
      expect_read(RANGE1, 32'h0, $sformatf("register at its reset value after the core reset (step %0d)", step));
    end
    lattice_delay = 1;
    $display("INFO core reset sweep of a %s: %0d OKAY, %0d ERROR", kind_name(kind), okays, errors);
    check(okays > 0 && errors > 0, "core reset sweep reached both outcomes");
  endtask

  // hresetn asserted at every phase of one transfer, then a new access in the
  // first cycle after the release
  task automatic hresetn_sweep(input sweep_kind_t kind);
    result_t results[$];
    result_t follow[$];
    result_t result;
    transfer_t item;
    int completed = 0;
    int aborted = 0;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] other_value;
    // A slow lattice read is still waiting for lat_rvalid when the next request comes
    lattice_delay = (kind == LATTICE_READ) ? 12 : 1;
    for (int step = 0; step < 60; step++) begin
      old_value = 32'h0000_1000 + 32'(step);
      new_value = 32'h0000_2000 + 32'(step);
      other_value = 32'h0000_3000 + 32'(step);
      expect_write(RANGE0, old_value, 1'b0, "hresetn sweep setup");
      expect_write(RANGE2, other_value, 1'b0, "hresetn sweep setup");
      expect_write(SWEEP_LATTICE, 32'h0002_0000 | old_value, 1'b0, "hresetn sweep setup");
      settle(3);
      case (kind)
        REGISTER_READ: item = read_item(RANGE0);
        REGISTER_WRITE: item = write_item(RANGE0, new_value);
        default: item = read_item(SWEEP_LATTICE);
      endcase
      fork
        begin
          run_transfers('{item}, results);
        end
        begin
          realtime asserted;
          @(posedge hclk);
          #1;
          #(5.0 * step);
          hresetn = 1'b0;
          asserted = $realtime;
          #0.5;
          check(hreadyout && !hresp, "hreadyout high and hresp low in hresetn");
          do begin
            @(posedge hclk);
          end while ($realtime - asserted < 39.0);
          #1;
          check(hreadyout && !hresp, "hreadyout high and hresp low in hresetn");
          hresetn = 1'b1;
        end
      join
      result = results[0];
      if (result.aborted) begin
        aborted++;
      end else begin
        completed++;
        check(!result.error && result.form_ok
              && (kind == REGISTER_WRITE || result.data == ((kind == LATTICE_READ) ? (32'h0002_0000 | old_value) : old_value)),
              $sformatf("%s completed before hresetn", kind_name(kind)));
      end
      if (kind == REGISTER_WRITE) begin
        run_transfers('{write_item(RANGE2, other_value ^ 32'h0000_0F0F), read_item(RANGE2)}, follow, 1'b1);
        check(follow[0].address_waits == 0 && !follow[0].error && follow[0].form_ok,
              $sformatf("write taken in the first cycle after hresetn and served (step %0d)", step));
        check(!follow[1].error && follow[1].data == (other_value ^ 32'h0000_0F0F),
              $sformatf("write after hresetn took effect (step %0d): 0x%08h", step, follow[1].data));
        ahb_read(RANGE0, result);
        check(!result.error && (result.data == old_value || result.data == new_value),
              $sformatf("write interrupted by hresetn (step %0d) left 0x%08h", step, result.data));
      end else begin
        run_transfers('{read_item(RANGE2)}, follow, 1'b1);
        check(follow[0].address_waits == 0 && !follow[0].error && follow[0].form_ok
              && follow[0].data == other_value,
              $sformatf("read taken in the first cycle after hresetn (step %0d): %s 0x%08h, expected 0x%08h",
                        step, follow[0].error ? "ERROR" : "OKAY", follow[0].data, other_value));
      end
      settle(12);
    end
    lattice_delay = 1;
    $display("INFO hresetn sweep of a %s: %0d interrupted, %0d completed first", kind_name(kind), aborted, completed);
    check(aborted > 0 && completed > 0, "hresetn sweep reached both outcomes");
  endtask

  // Wait states of accesses that find the bridge at rest, at drifting phases
  task automatic test_latency();
    result_t result;
    for (int trial = 0; trial < 24; trial++) begin
      settle(8 + trial % 5);
      ahb_read(RANGE0, result);
      check(!result.error && result.waits >= 4 && result.waits <= 5,
            $sformatf("read at rest takes 4 or 5 wait states (%0d)", result.waits));
      record_waits(1'b0, 1'b0, result.waits);
      settle(8 + trial % 3);
      ahb_write(RANGE0, 32'(trial), result);
      check(!result.error && result.waits >= 5 && result.waits <= 6,
            $sformatf("write at rest takes 5 or 6 wait states (%0d)", result.waits));
      record_waits(1'b0, 1'b1, result.waits);
    end
  endtask

  // Byte and halfword accesses

  // Every size and offset, read and write, at one word address. A served read returns the whole
  // word, and refused accesses get ERROR at once and do not cross. A read that fits at an unmapped
  // address crosses and gets ERROR after the wait states. A refused write would change the register:
  // CTRL takes enable with an accepted schedule, STATUS clears its set bits and the others take the
  // inverted word.
  task automatic narrow_matrix(input logic [11:0] base, input bit mapped, input bit lattice_entry);
    result_t result;
    result_t results[$];
    transfer_t item;
    logic [31:0] word;
    logic [31:0] poke;
    int requests_before;
    int reads_before;
    int writes_before;
    int served;
    bit fits;
    string access;
    word = 32'h0;
    if (mapped) begin
      ahb_read(base, result);
      check(!result.error, $sformatf("word read of 0x%03h before its byte and halfword accesses", base));
      word = result.data;
    end
    poke = (base == CTRL) ? 32'h1 : (base == STATUS) ? 32'h300 : ~word;
    requests_before = requests;
    reads_before = lattice_reads;
    writes_before = lattice_writes;
    served = 0;
    for (int is_write = 0; is_write < 2; is_write++) begin
      for (int size = 0; size < 8; size++) begin
        for (int offset = 0; offset < 4; offset++) begin
          fits = access_fits(is_write != 0, 3'(size), 2'(offset));
          if (is_write != 0 && fits) continue;
          item = (is_write != 0) ? write_item(base + 12'(offset), poke) : read_item(base + 12'(offset));
          item.size = 3'(size);
          access = $sformatf("hsize %0d %s of 0x%03h", size, (is_write != 0) ? "write" : "read", base + 12'(offset));
          run_transfers('{item}, results);
          if (fits) begin
            served++;
          end
          if (fits && mapped) begin
            check(!results[0].error && results[0].form_ok && results[0].data == word,
                  $sformatf("%s: %s 0x%08h, expected OKAY 0x%08h", access, results[0].error ? "ERROR" : "OKAY", results[0].data, word));
          end else if (fits) begin
            check(results[0].error && results[0].form_ok && results[0].waits > 1,
                  $sformatf("%s gets ERROR after the wait states (%0d)", access, results[0].waits));
          end else begin
            check(results[0].error && results[0].form_ok && results[0].waits == 1,
                  $sformatf("%s gets the two-cycle ERROR at once", access));
          end
        end
      end
    end
    settle(4);
    check(requests == requests_before + served, $sformatf("at 0x%03h only the %0d reads that fit cross", base, served));
    check(lattice_writes == writes_before, $sformatf("no lattice write from refused writes at 0x%03h", base));
    check(lattice_reads == reads_before + (lattice_entry ? served : 0),
          $sformatf("lattice reads from byte and halfword reads at 0x%03h", base));
    if (mapped) begin
      expect_read(base, word, "refused writes change nothing");
    end
  endtask

  // Every register with a value that a refused write would change: configuration at random values
  // with an accepted schedule, counters and STATUS bits 9:8 set by events
  task automatic test_narrow_registers();
    logic [11:0] unmapped [$] = '{12'h018, 12'h064, 12'h0FC, LATTICE + 12'h0C, LATTICE + 12'(16 * (NCAND - 1)) + 12'h0C,
                                  LATTICE + 12'(16 * NCAND), 12'h800, 12'hFFC};
    logic [31:0] values [CONFIG_COUNT];
    for (int index = 0; index < CONFIG_COUNT - 1; index++) begin
      values[index] = $urandom() & CONFIG_MASK[index];
      if (CONFIG_ADDRESS[index] == SCHED0 || CONFIG_ADDRESS[index] == SCHED1 || CONFIG_ADDRESS[index] == REF_SLOT) begin
        values[index] = CONFIG_RESET[index];
      end
      expect_write(CONFIG_ADDRESS[index], values[index], 1'b0, "configuration setup");
    end
    expect_write(LATTICE + 12'(16 * (NCAND - 1) + 8), 32'h0001_5A5A, 1'b0, "lattice setup");
    pulse(band_done_pulse, 2);
    pulse(band_abort_pulse, 3);
    pulse(stall_pulse, 4);
    pulse(tag_error_pulse, 1);
    foreach (COUNTER_ADDRESS[index]) begin
      narrow_matrix(COUNTER_ADDRESS[index], 1'b1, 1'b0);
    end
    sampled_counts.delete();
    narrow_matrix(ID, 1'b1, 1'b0);
    narrow_matrix(CTRL, 1'b1, 1'b0);
    narrow_matrix(STATUS, 1'b1, 1'b0);
    for (int index = 0; index < CONFIG_COUNT - 1; index++) begin
      narrow_matrix(CONFIG_ADDRESS[index], 1'b1, 1'b0);
    end
    narrow_matrix(LATTICE, 1'b1, 1'b1);
    narrow_matrix(LATTICE + 12'(16 * (NCAND - 1) + 8), 1'b1, 1'b1);
    foreach (unmapped[index]) begin
      narrow_matrix(unmapped[index], 1'b0, 1'b0);
    end
    check(!cfg_enable, "no refused write of CTRL set enable");
    check_config_outputs(values, "configuration outputs after byte and halfword accesses");
    expect_read(STATUS, 32'h301, "STATUS bits kept through refused writes");
    expect_write(STATUS, 32'h300, 1'b0, "clear the status bits");
    for (int index = 0; index < CONFIG_COUNT - 1; index++) begin
      expect_write(CONFIG_ADDRESS[index], CONFIG_RESET[index], 1'b0, "configuration restore");
    end
  endtask

  // A read whose address phase is taken by the given rising edge of hclk
  task automatic read_at_rise(input int rise, input transfer_t item, output result_t result);
    result_t results[$];
    do begin
      @(posedge hclk);
      #1;
    end while (hclk_rises < rise - 1);
    check(hclk_rises == rise - 1, $sformatf("read placed at hclk edge %0d in time", rise));
    run_transfers('{item}, results, 1'b1);
    result = results[0];
  endtask

  // Served byte and halfword reads take the wait states of a word read. Four hclk cycles are nine
  // core cycles less 8 ps, so reads placed a multiple of four cycles apart meet core_clk at almost
  // the same phase, and a narrow read between two word reads that agree must match them. Each
  // trial starts 37 cycles after the last, 2.3 ns later in the core cycle.
  task automatic test_narrow_latency();
    result_t first;
    result_t narrow;
    result_t last;
    transfer_t item;
    int start;
    int agreed = 0;
    int fewest = 1000;
    int most = 0;
    expect_write(RANGE0, 32'h0000_6B2D, 1'b0, "narrow latency setup");
    start = hclk_rises + 4;
    for (int trial = 0; trial < 24; trial++) begin
      item = read_item(RANGE0 + 12'((trial % 3 == 2) ? (trial & 2) : (trial % 4)));
      item.size = (trial % 3 == 2) ? 3'b001 : 3'b000;
      read_at_rise(start, read_item(RANGE0), first);
      read_at_rise(start + 12, item, narrow);
      read_at_rise(start + 24, read_item(RANGE0), last);
      check(!narrow.error && narrow.data == 32'h0000_6B2D,
            $sformatf("hsize %0d read of 0x%03h served with the whole word", item.size, item.address));
      if (first.waits == last.waits) begin
        check(narrow.waits == first.waits,
              $sformatf("hsize %0d read of 0x%03h takes %0d wait states, word reads at the same phase %0d",
                        item.size, item.address, narrow.waits, first.waits));
        agreed++;
        fewest = (narrow.waits < fewest) ? narrow.waits : fewest;
        most = (narrow.waits > most) ? narrow.waits : most;
      end
      start += 37;
    end
    $display("INFO byte and halfword reads at the phase of a word read: %0d of 24 trials, %0d to %0d wait states", agreed, fewest, most);
    check(agreed >= 20, "word reads around a byte or halfword read agree in most trials");
    check(fewest < most, "narrow latency trials reached both wait state counts");
    expect_write(RANGE0, 32'h0, 1'b0, "narrow latency restore");
  endtask

  // Byte reads over a core reset: refused while the core is in reset, refused in the cycle before
  // the hclk side sees it up, and served in the first cycle after
  task automatic test_narrow_core_up();
    result_t results[$];
    transfer_t item;
    for (int trial = 0; trial < 2; trial++) begin
      @(posedge core_clk);
      #1.1;
      core_rst_n = 1'b0;
      settle(1);
      item = read_item(ID + 12'(2 * trial));
      item.size = 3'(trial);
      run_transfers('{item}, results);
      check(results[0].error && results[0].form_ok && results[0].waits == 1,
            $sformatf("hsize %0d read of ID while the core is in reset gets ERROR at once", trial));
      @(posedge hclk);
      #1;
      core_rst_n = 1'b1;
      item = read_item(ID + 12'(trial + 1));
      item.size = 3'b000;
      if (trial == 0) begin
        wait (u_reset_sync_core_up.u_sync.stage_first);
        #1;
        run_transfers('{item}, results, 1'b1);
        check(results[0].error && results[0].form_ok,
              "byte read in the last cycle before the hclk side sees the core up gets ERROR");
      end else begin
        wait (core_up);
        #1;
        run_transfers('{item}, results, 1'b1);
        check(!results[0].error && results[0].form_ok && results[0].data == ID_VALUE,
              $sformatf("byte read in the first cycle the hclk side sees the core up: %s 0x%08h",
                        results[0].error ? "ERROR" : "OKAY", results[0].data));
      end
      wait_core_up();
    end
  endtask

  // Byte and halfword reads taken in the first cycle after hresetn rises
  task automatic test_narrow_after_hresetn();
    result_t results[$];
    transfer_t item;
    expect_write(RANGE2, 32'h0000_C35A, 1'b0, "hresetn setup");
    for (int trial = 0; trial < 5; trial++) begin
      item = read_item(RANGE2 + 12'((trial < 4) ? trial : 2));
      item.size = (trial < 4) ? 3'b000 : 3'b001;
      @(posedge hclk);
      #1;
      hresetn = 1'b0;
      repeat (2) @(posedge hclk);
      #1;
      hresetn = 1'b1;
      run_transfers('{item}, results, 1'b1);
      check(results[0].address_waits == 0 && !results[0].error && results[0].form_ok && results[0].data == 32'h0000_C35A,
            $sformatf("hsize %0d read of 0x%03h in the first cycle after hresetn: %s 0x%08h", item.size, item.address,
                      results[0].error ? "ERROR" : "OKAY", results[0].data));
      settle(2);
    end
    expect_write(RANGE2, 32'h0, 1'b0, "hresetn restore");
  endtask

  // Sequence
  initial begin
    repeat (3) @(posedge hclk);
    check(hreadyout && !hresp, "hreadyout high and hresp low in hresetn");
    #1;
    core_rst_n = 1'b1;
    repeat (2) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    wait_core_up();

    test_reset_values();
    test_zero_wait();
    test_refused_transfers();
    test_unmapped();
    test_read_only();
    test_config_open();
    test_config_closed();
    test_enable_rules();
    test_status();
    test_counters();
    test_counter_clear();
    test_counter_collision();
    test_counter_traffic();
    test_lattice();
    test_back_to_back();
    test_narrow_registers();
    test_latency();
    test_narrow_latency();
    test_random_traffic();
    test_core_down();
    test_narrow_core_up();
    test_counter_core_reset();
    core_reset_sweep(REGISTER_READ);
    core_reset_sweep(REGISTER_WRITE);
    core_reset_sweep(LATTICE_READ);
    wait_core_up();
    hresetn_sweep(REGISTER_READ);
    hresetn_sweep(REGISTER_WRITE);
    hresetn_sweep(LATTICE_READ);
    test_narrow_after_hresetn();
    test_random_traffic();

    $display("INFO OKAY read at rest: %0d to %0d wait states", waits_min[0][0], waits_max[0][0]);
    $display("INFO OKAY write at rest: %0d to %0d wait states", waits_min[0][1], waits_max[0][1]);
    $display("INFO OKAY read back to back: %0d to %0d wait states", waits_min[1][0], waits_max[1][0]);
    $display("INFO OKAY write back to back: %0d to %0d wait states", waits_min[1][1], waits_max[1][1]);
    $display("%0d passed, %0d failed", passes, failures);
    if (failures != 0) begin
      $fatal(1, "bridge unit test failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "bridge unit test timed out");
  end

endmodule
