// Lockstep bench of the gated register file and unwrapper against the ungated sources
module tb_lockstep;
  import dml_pkg::*;

  parameter int CYCLES = 200000;

  // Clock, reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Stimulus
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        tag_error = 1'b0;
  logic        band_abort = 1'b0;
  logic        band_done = 1'b0;
  logic        stall = 1'b0;
  logic        accumulating = 1'b0;
  logic        readout_busy = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic [47:0] in_phase = '0;
  logic [47:0] in_mag = '0;

  // Gated design
  logic        gated_done;
  logic        gated_error;
  logic [31:0] gated_rdata;
  logic        gated_enable;
  logic [47:0] gated_sched;
  logic [2:0]  gated_active;
  logic [5:0]  gated_quads;
  logic [1:0]  gated_ref_slot;
  logic [1:0]  gated_ref_quads;
  logic [47:0] gated_range;
  logic [47:0] gated_phase_offset;
  logic [23:0] gated_weight;
  logic [2:0]  gated_shift;
  logic [15:0] gated_dist_offset;
  logic [11:0] gated_amp_threshold;
  logic [31:0] gated_resid_threshold;
  logic        gated_token;
  logic        gated_lat_write;
  logic        gated_lat_read;
  logic [4:0]  gated_lat_cand;
  logic [1:0]  gated_lat_slot;
  logic [17:0] gated_lat_wdata;
  logic        gated_lat_rvalid;
  logic [17:0] gated_lat_rdata;
  logic        gated_out_valid;
  logic [31:0] gated_out_data;
  logic        gated_busy;

  dml_regs u_gated_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_done            (gated_done),
    .reg_error           (gated_error),
    .reg_rdata           (gated_rdata),
    .cfg_enable          (gated_enable),
    .cfg_sched           (gated_sched),
    .cfg_active          (gated_active),
    .cfg_quads           (gated_quads),
    .cfg_ref_slot        (gated_ref_slot),
    .cfg_ref_quads       (gated_ref_quads),
    .cfg_range           (gated_range),
    .cfg_phase_offset    (gated_phase_offset),
    .cfg_weight          (gated_weight),
    .cfg_shift           (gated_shift),
    .cfg_dist_offset     (gated_dist_offset),
    .cfg_amp_threshold   (gated_amp_threshold),
    .cfg_resid_threshold (gated_resid_threshold),
    .cfg_token           (gated_token),
    .lat_write           (gated_lat_write),
    .lat_read            (gated_lat_read),
    .lat_cand            (gated_lat_cand),
    .lat_slot            (gated_lat_slot),
    .lat_wdata           (gated_lat_wdata),
    .lat_rvalid          (gated_lat_rvalid),
    .lat_rdata           (gated_lat_rdata),
    .tag_error           (tag_error),
    .band_abort          (band_abort),
    .band_done           (band_done),
    .stall               (stall),
    .accumulating        (accumulating),
    .readout_busy        (readout_busy),
    .unwrap_busy         (gated_busy)
  );

  dml_unwrap u_gated_unwrap (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .cfg_active          (gated_active),
    .cfg_ref_slot        (gated_ref_slot),
    .cfg_ref_quads       (gated_ref_quads),
    .cfg_range           (gated_range),
    .cfg_phase_offset    (gated_phase_offset),
    .cfg_weight          (gated_weight),
    .cfg_shift           (gated_shift),
    .cfg_dist_offset     (gated_dist_offset),
    .cfg_amp_threshold   (gated_amp_threshold),
    .cfg_resid_threshold (gated_resid_threshold),
    .cfg_token           (gated_token),
    .lat_write           (gated_lat_write),
    .lat_read            (gated_lat_read),
    .lat_cand            (gated_lat_cand),
    .lat_slot            (gated_lat_slot),
    .lat_wdata           (gated_lat_wdata),
    .lat_rvalid          (gated_lat_rvalid),
    .lat_rdata           (gated_lat_rdata),
    .in_valid            (in_valid),
    .in_first            (in_first),
    .in_last             (in_last),
    .in_phase            (in_phase),
    .in_mag              (in_mag),
    .out_valid           (gated_out_valid),
    .out_data            (gated_out_data),
    .busy                (gated_busy)
  );

  // Ungated design
  logic        folded_done;
  logic        folded_error;
  logic [31:0] folded_rdata;
  logic        folded_enable;
  logic [47:0] folded_sched;
  logic [2:0]  folded_active;
  logic [5:0]  folded_quads;
  logic [1:0]  folded_ref_slot;
  logic [1:0]  folded_ref_quads;
  logic [47:0] folded_range;
  logic [47:0] folded_phase_offset;
  logic [23:0] folded_weight;
  logic [2:0]  folded_shift;
  logic [15:0] folded_dist_offset;
  logic [11:0] folded_amp_threshold;
  logic [31:0] folded_resid_threshold;
  logic        folded_lat_write;
  logic        folded_lat_read;
  logic [4:0]  folded_lat_cand;
  logic [1:0]  folded_lat_slot;
  logic [17:0] folded_lat_wdata;
  logic        folded_lat_rvalid;
  logic [17:0] folded_lat_rdata;
  logic        folded_out_valid;
  logic [31:0] folded_out_data;
  logic        folded_busy;

  dml_regs_folded u_folded_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_done            (folded_done),
    .reg_error           (folded_error),
    .reg_rdata           (folded_rdata),
    .cfg_enable          (folded_enable),
    .cfg_sched           (folded_sched),
    .cfg_active          (folded_active),
    .cfg_quads           (folded_quads),
    .cfg_ref_slot        (folded_ref_slot),
    .cfg_ref_quads       (folded_ref_quads),
    .cfg_range           (folded_range),
    .cfg_phase_offset    (folded_phase_offset),
    .cfg_weight          (folded_weight),
    .cfg_shift           (folded_shift),
    .cfg_dist_offset     (folded_dist_offset),
    .cfg_amp_threshold   (folded_amp_threshold),
    .cfg_resid_threshold (folded_resid_threshold),
    .lat_write           (folded_lat_write),
    .lat_read            (folded_lat_read),
    .lat_cand            (folded_lat_cand),
    .lat_slot            (folded_lat_slot),
    .lat_wdata           (folded_lat_wdata),
    .lat_rvalid          (folded_lat_rvalid),
    .lat_rdata           (folded_lat_rdata),
    .tag_error           (tag_error),
    .band_abort          (band_abort),
    .band_done           (band_done),
    .stall               (stall),
    .accumulating        (accumulating),
    .readout_busy        (readout_busy),
    .unwrap_busy         (folded_busy)
  );

  dml_unwrap_folded u_folded_unwrap (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_active          (folded_active),
    .cfg_ref_slot        (folded_ref_slot),
    .cfg_ref_quads       (folded_ref_quads),
    .cfg_range           (folded_range),
    .cfg_phase_offset    (folded_phase_offset),
    .cfg_weight          (folded_weight),
    .cfg_shift           (folded_shift),
    .cfg_dist_offset     (folded_dist_offset),
    .cfg_amp_threshold   (folded_amp_threshold),
    .cfg_resid_threshold (folded_resid_threshold),
    .lat_write           (folded_lat_write),
    .lat_read            (folded_lat_read),
    .lat_cand            (folded_lat_cand),
    .lat_slot            (folded_lat_slot),
    .lat_wdata           (folded_lat_wdata),
    .lat_rvalid          (folded_lat_rvalid),
    .lat_rdata           (folded_lat_rdata),
    .in_valid            (in_valid),
    .in_first            (in_first),
    .in_last             (in_last),
    .in_phase            (in_phase),
    .in_mag              (in_mag),
    .out_valid           (folded_out_valid),
    .out_data            (folded_out_data),
    .busy                (folded_busy)
  );

  // Compared ports
  // out_data below its two flag bits counts only with out_valid; every other
  // port counts in every cycle.
  logic [384:0] gated_ports;
  logic [384:0] folded_ports;

  assign gated_ports = {gated_done, gated_error, gated_rdata, gated_enable, gated_sched, gated_active, gated_quads,
                        gated_ref_slot, gated_ref_quads, gated_range, gated_phase_offset, gated_weight, gated_shift,
                        gated_dist_offset, gated_amp_threshold, gated_resid_threshold, gated_lat_write,
                        gated_lat_read, gated_lat_cand, gated_lat_slot, gated_lat_wdata, gated_lat_rvalid,
                        gated_lat_rdata, gated_out_valid, gated_out_data[31:30], gated_busy};
  assign folded_ports = {folded_done, folded_error, folded_rdata, folded_enable, folded_sched, folded_active,
                         folded_quads, folded_ref_slot, folded_ref_quads, folded_range, folded_phase_offset,
                         folded_weight, folded_shift, folded_dist_offset, folded_amp_threshold,
                         folded_resid_threshold, folded_lat_write, folded_lat_read, folded_lat_cand,
                         folded_lat_slot, folded_lat_wdata, folded_lat_rvalid, folded_lat_rdata,
                         folded_out_valid, folded_out_data[31:30], folded_busy};

  // Statistics
  int errors = 0;
  int words = 0;
  int words_unequal_invalid = 0;
  int lattice_reads = 0;
  int accepted_writes = 0;
  int tokens = 0;
  int resets = 0;
  int checked = 0;

  task automatic compare();
    if (gated_ports !== folded_ports) begin
      if (errors < 10) begin
        $display("ERROR cycle %0d: ports differ\n  gated  %h\n  folded %h", checked, gated_ports, folded_ports);
      end
      errors++;
    end
    if (folded_out_valid) begin
      words++;
      if (gated_out_data !== folded_out_data) begin
        if (errors < 10) begin
          $display("ERROR cycle %0d: words differ, gated %h folded %h", checked, gated_out_data, folded_out_data);
        end
        errors++;
      end
    end else if (gated_out_data[29:0] !== folded_out_data[29:0]) begin
      words_unequal_invalid++;
    end
    if (folded_lat_rvalid) begin
      lattice_reads++;
    end
    if (gated_token) begin
      tokens++;
    end
    checked++;
  endtask

  // Register access
  localparam logic [11:0] CONFIG_WORDS [14] = '{12'h020, 12'h024, 12'h030, 12'h034, 12'h038, 12'h040, 12'h044,
                                                12'h048, 12'h050, 12'h054, 12'h058, 12'h05C, 12'h060, 12'h004};

  function automatic logic [11:0] random_address();
    int pick;
    pick = int'($urandom % 100);
    if (pick < 45) begin
      return CONFIG_WORDS[$urandom % 14];
    end else if (pick < 80) begin
      return {4'h1, 4'($urandom), 2'($urandom), 2'b00};
    end else if (pick < 95) begin
      return {4'h0, 4'($urandom % 7), 2'($urandom), 2'b00};
    end else begin
      return 12'($urandom);
    end
  endfunction

  function automatic logic [31:0] random_data(logic [11:0] address);
    logic [31:0] data;
    data = $urandom;
    if (address == 12'h004) begin
      data = {31'($urandom), 1'($urandom % 4 == 0)};
    end else if ((address == 12'h020 || address == 12'h024) && $urandom % 2 == 0) begin
      data = address == 12'h020 ? 32'hD951_C840 : 32'h0000_EA62;
    end else if (address == 12'h054) begin
      data = {30'($urandom), 2'($urandom % 3)};
    end
    return data;
  endfunction

  // Drivers change on the falling edge, after the ports are compared
  logic armed = 1'b0;

  task automatic step();
    @(negedge clk);
    if (rst_n && armed) begin
      compare();
    end
  endtask

  task automatic garbage();
    reg_write = 1'($urandom);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic request(logic write, logic [11:0] address, logic [31:0] data);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    if (write && gated_enable == 1'b0 && !accumulating && !readout_busy && !gated_busy) begin
      accepted_writes++;
    end
    step();
    reg_req = 1'b0;
    garbage();
  endtask

  task automatic pixel(int density);
    in_valid = int'($urandom % 100) < density;
    in_first = 1'($urandom);
    in_last = 1'($urandom);
    in_phase = 48'({$urandom, $urandom});
    in_mag = 48'({$urandom, $urandom});
    if ($urandom % 3 == 0) begin
      in_mag[15:0] = 16'($urandom % 9000);
      in_mag[31:16] = 16'($urandom % 9000);
    end
  endtask

  task automatic events(int chance);
    tag_error = int'($urandom % 1000) < chance;
    band_abort = int'($urandom % 1000) < chance;
    band_done = int'($urandom % 1000) < chance;
    stall = int'($urandom % 1000) < chance;
  endtask

  // A reset between two edges, at a time that lines up with neither
  task automatic pulse_reset();
    @(negedge clk);
    #2;
    rst_n = 1'b0;
    resets++;
    repeat (int'($urandom % 4)) @(negedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  initial begin
    int gap;
    int density;
    int quiet;

    garbage();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // The lattice bus registers hold no value in either design before the first request
    request(1'b0, 12'h000, 32'd0);
    repeat (NCAND + 4) begin
      step();
    end
    armed = 1'b1;

    while (checked < CYCLES) begin
      // Configuration: register traffic with the lane idle, gaps from back to back to a lattice read
      accumulating = 1'b0;
      readout_busy = 1'b0;
      in_valid = 1'b0;
      request(1'b1, 12'h004, 32'd0);
      repeat (int'($urandom % 120) + 10) begin
        logic [11:0] address;
        gap = $urandom % 4 == 0 ? int'($urandom % 3) : int'($urandom % 24);
        address = random_address();
        request(1'($urandom % 3 != 0), address, random_data(address));
        repeat (gap) begin
          pixel(0);
          events(5);
          step();
        end
      end

      // Pixels, with register traffic and events beside them
      density = int'($urandom % 101);
      quiet = int'($urandom % 2);
      repeat (int'($urandom % 3000) + 100) begin
        pixel(density);
        events(20);
        accumulating = $urandom % 50 == 0 ? !accumulating : accumulating;
        readout_busy = $urandom % 50 == 0 ? !readout_busy : readout_busy;
        if (!quiet && $urandom % 40 == 0) begin
          logic [11:0] address;
          address = random_address();
          request(1'($urandom % 2), address, random_data(address));
        end else begin
          step();
        end
      end
      in_valid = 1'b0;
      events(0);
      repeat (NCAND + 20) begin
        pixel(0);
        step();
      end

      if ($urandom % 4 == 0) begin
        pulse_reset();
      end
    end

    $display("cycles %0d, words %0d (data unequal while invalid in %0d cycles), lattice reads %0d",
             checked, words, words_unequal_invalid, lattice_reads);
    $display("writes offered while idle %0d, token cycles %0d, resets %0d, errors %0d", accepted_writes, tokens,
             resets, errors);
    if (errors != 0 || words == 0 || lattice_reads == 0) begin
      $fatal(1, "FAIL lockstep");
    end
    $display("PASS lockstep");
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "FAIL lockstep: timed out");
  end

endmodule
