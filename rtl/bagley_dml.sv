// Bagley-DML demodulation lane, one flat level with twelve bank macros.
// The core, fs and hclk domains each get their clock through a test
// controller or mux and their resets through synchronizers with test bypass.
module bagley_dml (
  input  logic        fs_clk,
  input  logic        fs_rst_n,
  input  logic        fs_valid,
  output logic        fs_ready,
  input  logic [47:0] fs_data,
  input  logic [4:0]  fs_tag,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Clocks and resets
  logic                  core_gclk;
  logic                  fs_gclk;
  logic                  hclk_g;
  logic                  core_rst_sync_n;
  logic                  fifo_fs_rst_n;
  logic                  core_up;
  logic                  scan_hold;

  // Ingest to accumulator
  logic                  px_valid;
  logic signed [12:0]    px_d;
  logic [3:0]            px_pass;
  logic                  px_first;
  logic                  px_ready;
  logic                  band_abort;
  logic                  tag_error;

  // Accumulator, banks and readout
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
  logic [2:0][3:0][31:0] bank_data;
  logic                  stall;
  logic                  accumulating;
  logic                  band_done;
  logic                  readout_busy;

  // Readout, CORDICs, unwrapper and output FIFO
  logic [47:0]           cordic_i;
  logic [47:0]           cordic_q;
  logic [dml_pkg::CORDIC_LATENCY-1:0] cordic_valid;
  logic [47:0]           cordic_phase;
  logic [47:0]           cordic_mag;
  logic                  pixel_valid;
  logic                  pixel_first;
  logic                  pixel_last;
  logic                  word_valid;
  logic [31:0]           word_data;
  logic                  unwrap_busy;
  logic                  pop;

  // Register bridge and configuration
  logic                  reg_req;
  logic                  reg_write;
  logic [11:0]           reg_addr;
  logic [31:0]           reg_wdata;
  logic                  reg_done;
  logic                  reg_error;
  logic [31:0]           reg_rdata;
  logic                  cfg_enable;
  logic [47:0]           cfg_sched;
  logic [2:0]            cfg_active;
  logic [1:0]            cfg_ref_slot;
  logic [1:0]            cfg_ref_quads;
  logic [47:0]           cfg_range;
  logic [47:0]           cfg_phase_offset;
  logic [23:0]           cfg_weight;
  logic [2:0]            cfg_shift;
  logic [15:0]           cfg_dist_offset;
  logic [11:0]           cfg_amp_threshold;
  logic [31:0]           cfg_resid_threshold;
  logic                  cfg_token;
  logic                  lat_write;
  logic                  lat_read;
  logic [4:0]            lat_cand;
  logic [1:0]            lat_slot;
  logic [17:0]           lat_wdata;
  logic                  lat_rvalid;
  logic [17:0]           lat_rdata;

  // Scan chains are stitched after the floorplan
  assign scan_out = '0;
  assign scan_hold = test_mode & scan_en;

  // Clock controllers
  dml_occ u_occ_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_gclk)
  );

  dml_occ u_occ_fs (
    .clk       (fs_clk),
    .rst_n     (fs_rst_n),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (fs_gclk)
  );

  dml_test_clock_mux u_tmux_h (
    .clk_func (hclk),
    .clk_test (scan_clk),
    .select   (test_mode & scan_en),
    .clk_out  (hclk_g)
  );

  // Reset synchronizers. The fs side of the ingest FIFO takes both domain
  // resets. Its core side takes the core reset and sees fs_rst_n only as a
  // level, through the ingest's own synchronizer, so that no core flop is
  // reset asynchronously from the fs side.
  dml_reset_sync u_rst_core (
    .clk       (core_gclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  dml_reset_sync u_rst_fifo_fs (
    .clk       (fs_gclk),
    .rst_n_in  (fs_rst_n & core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fifo_fs_rst_n)
  );

  dml_reset_sync u_rst_core_h (
    .clk       (hclk_g),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_up)
  );

  // Ingest
  dml_ingest u_ingest (
    .fs_clk     (fs_gclk),
    .fs_rst_n   (fifo_fs_rst_n),
    .fs_valid   (fs_valid),
    .fs_ready   (fs_ready),
    .fs_data    (fs_data),
    .fs_tag     (fs_tag),
    .clk        (core_gclk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .fifo_rst_n (fs_rst_n),
    .enable     (cfg_enable),
    .px_valid   (px_valid),
    .px_d       (px_d),
    .px_pass    (px_pass),
    .px_first   (px_first),
    .px_ready   (px_ready),
    .band_abort (band_abort),
    .tag_error  (tag_error)
  );

  // Accumulator head
  dml_accum u_accum (
    .clk             (core_gclk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .cfg_enable      (cfg_enable),
    .cfg_sched       (cfg_sched),
    .cfg_active      (cfg_active),
    .cfg_token       (cfg_token),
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

  // Bank slices: slot s in macro columns 2s and 2s + 1
  dml_bank #(.SLOT(0), .BANK(0)) u_bank_0_0 (
    .clk        (core_gclk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .scan_hold  (scan_hold),
    .acc_valid  (bus_acc_valid[0]),
    .acc_slot   (bus_acc_slot[0]),
    .acc_bank   (bus_acc_bank[0]),
    .acc_addr   (bus_acc_addr[0]),
    .acc_first  (bus_acc_first[0]),
    .acc_half   (bus_acc_half[0]),
    .acc_term   (bus_acc_term[0]),
    .read_valid (bus_read_valid[0]),
    .read_bank  (bus_read_bank[0]),
    .read_addr  (bus_read_addr[0]),
    .read_data  (bank_data[0][0])
  );

  dml_bank #(.SLOT(0), .BANK(1)) u_bank_0_1 (
    .clk        (core_gclk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .scan_hold  (scan_hold),
    .acc_valid  (bus_acc_valid[0]),
    .acc_slot   (bus_acc_slot[0]),
    .acc_bank   (bus_acc_bank[0]),
    .acc_addr   (bus_acc_addr[0]),
    .acc_first  (bus_acc_first[0]),
    .acc_half   (bus_acc_half[0]),
    .acc_term   (bus_acc_term[0]),
    .read_valid (bus_read_valid[0]),
    .read_bank  (bus_read_bank[0]),
    .read_addr  (bus_read_addr[0]),
    .read_data  (bank_data[0][1])
  );

  dml_bank #(.SLOT(0), .BANK(2)) u_bank_0_2 (
    .clk        (core_gclk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .scan_hold  (scan_hold),
    .acc_valid  (bus_acc_valid[0]),
    .acc_slot   (bus_acc_slot[0]),
    .acc_bank   (bus_acc_bank[0]),
    .acc_addr   (bus_acc_addr[0]),
    .acc_first  (bus_acc_first[0]),
    .acc_half   (bus_acc_half[0]),
    .acc_term   (bus_acc_term[0]),
    .read_valid (bus_read_valid[0]),
    .read_bank  (bus_read_bank[0]),
    .read_addr  (bus_read_addr[0]),
    .read_data  (bank_data[0][2])
  );

  dml_bank #(.SLOT(0), .BANK(3)) u_bank_0_3 (
    .clk        (core_gclk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .scan_hold  (scan_hold),
    .acc_valid  (bus_acc_valid[0]),
    .acc_slot   (bus_acc_slot[0]),
    .acc_bank   (bus_acc_bank[0]),
    .acc_addr   (bus_acc_addr[0]),
    .acc_first  (bus_acc_first[0]),
    .acc_half   (bus_acc_half[0]),
    .acc_term   (bus_acc_term[0]),
    .read_valid (bus_read_valid[0]),
    .read_bank  (bus_read_bank[0]),
    .read_addr  (bus_read_addr[0]),
    .read_data  (bank_data[0][3])
  );

  dml_bank #(.SLOT(1), .BANK(0)) u_bank_1_0 (
    .clk        (core_gclk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .scan_hold  (scan_hold),
    .acc_valid  (bus_acc_valid[1]),
    .acc_slot   (bus_acc_slot[1]),
    .acc_bank   (bus_acc_bank[1]),
    .acc_addr   (bus_acc_addr[1]),
    .acc_first  (bus_acc_first[1]),
    .acc_half   (bus_acc_half[1]),
    .acc_term   (bus_acc_term[1]),
    .read_valid (bus_read_valid[1]),
    .read_bank  (bus_read_bank[1]),
    .read_addr  (bus_read_addr[1]),
    .read_data  (bank_data[1][0])
  );

  dml_bank #(.SLOT(1), .BANK(1)) u_bank_1_1 (
    .clk        (core_gclk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .scan_hold  (scan_hold),
    .acc_valid  (bus_acc_valid[1]),
    .acc_slot   (bus_acc_slot[1]),
    .acc_bank   (bus_acc_bank[1]),
    .acc_addr   (bus_acc_addr[1]),
    .acc_first  (bus_acc_first[1]),
    .acc_half   (bus_acc_half[1]),
    .acc_term   (bus_acc_term[1]),
    .read_valid (bus_read_valid[1]),
    .read_bank  (bus_read_bank[1]),
    .read_addr  (bus_read_addr[1]),
    .read_data  (bank_data[1][1])
  );

  dml_bank #(.SLOT(1), .BANK(2)) u_bank_1_2 (
    .clk        (core_gclk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .scan_hold  (scan_hold),
    .acc_valid  (bus_acc_valid[1]),
    .acc_slot   (bus_acc_slot[1]),
    .acc_bank   (bus_acc_bank[1]),
    .acc_addr   (bus_acc_addr[1]),
    .acc_first  (bus_acc_first[1]),
    .acc_half   (bus_acc_half[1]),
    .acc_term   (bus_acc_term[1]),
    .read_valid (bus_read_valid[1]),
    .read_bank  (bus_read_bank[1]),
    .read_addr  (bus_read_addr[1]),
    .read_data  (bank_data[1][2])
  );

  dml_bank #(.SLOT(1), .BANK(3)) u_bank_1_3 (
    .clk        (core_gclk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .scan_hold  (scan_hold),
    .acc_valid  (bus_acc_valid[1]),
    .acc_slot   (bus_acc_slot[1]),
    .acc_bank   (bus_acc_bank[1]),
    .acc_addr   (bus_acc_addr[1]),
    .acc_first  (bus_acc_first[1]),
    .acc_half   (bus_acc_half[1]),
    .acc_term   (bus_acc_term[1]),
    .read_valid (bus_read_valid[1]),
    .read_bank  (bus_read_bank[1]),
    .read_addr  (bus_read_addr[1]),
    .read_data  (bank_data[1][3])
  );

  dml_bank #(.SLOT(2), .BANK(0)) u_bank_2_0 (
    .clk        (core_gclk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .scan_hold  (scan_hold),
    .acc_valid  (bus_acc_valid[2]),
    .acc_slot   (bus_acc_slot[2]),
    .acc_bank   (bus_acc_bank[2]),
    .acc_addr   (bus_acc_addr[2]),
    .acc_first  (bus_acc_first[2]),
    .acc_half   (bus_acc_half[2]),
    .acc_term   (bus_acc_term[2]),
    .read_valid (bus_read_valid[2]),
    .read_bank  (bus_read_bank[2]),
    .read_addr  (bus_read_addr[2]),
    .read_data  (bank_data[2][0])
  );

  dml_bank #(.SLOT(2), .BANK(1)) u_bank_2_1 (
    .clk        (core_gclk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .scan_hold  (scan_hold),
    .acc_valid  (bus_acc_valid[2]),
    .acc_slot   (bus_acc_slot[2]),
    .acc_bank   (bus_acc_bank[2]),
    .acc_addr   (bus_acc_addr[2]),
    .acc_first  (bus_acc_first[2]),
    .acc_half   (bus_acc_half[2]),
    .acc_term   (bus_acc_term[2]),
    .read_valid (bus_read_valid[2]),
    .read_bank  (bus_read_bank[2]),
    .read_addr  (bus_read_addr[2]),
    .read_data  (bank_data[2][1])
  );

  dml_bank #(.SLOT(2), .BANK(2)) u_bank_2_2 (
    .clk        (core_gclk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .scan_hold  (scan_hold),
    .acc_valid  (bus_acc_valid[2]),
    .acc_slot   (bus_acc_slot[2]),
    .acc_bank   (bus_acc_bank[2]),
    .acc_addr   (bus_acc_addr[2]),
    .acc_first  (bus_acc_first[2]),
    .acc_half   (bus_acc_half[2]),
    .acc_term   (bus_acc_term[2]),
    .read_valid (bus_read_valid[2]),
    .read_bank  (bus_read_bank[2]),
    .read_addr  (bus_read_addr[2]),
    .read_data  (bank_data[2][2])
  );

  dml_bank #(.SLOT(2), .BANK(3)) u_bank_2_3 (
    .clk        (core_gclk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .scan_hold  (scan_hold),
    .acc_valid  (bus_acc_valid[2]),
    .acc_slot   (bus_acc_slot[2]),
    .acc_bank   (bus_acc_bank[2]),
    .acc_addr   (bus_acc_addr[2]),
    .acc_first  (bus_acc_first[2]),
    .acc_half   (bus_acc_half[2]),
    .acc_term   (bus_acc_term[2]),
    .read_valid (bus_read_valid[2]),
    .read_bank  (bus_read_bank[2]),
    .read_addr  (bus_read_addr[2]),
    .read_data  (bank_data[2][3])
  );

  // Readout
  dml_readout u_readout (
    .clk             (core_gclk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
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
    .cordic_valid    (cordic_valid),
    .out_valid       (pixel_valid),
    .out_first       (pixel_first),
    .out_last        (pixel_last),
    .band_done       (band_done),
    .busy            (readout_busy)
  );

  // CORDICs, one beside each slot
  dml_cordic u_cordic_0 (
    .clk       (core_gclk),
    .scan_en   (scan_en),
    .stage_valid (cordic_valid),
    .in_i      (cordic_i[15:0]),
    .in_q      (cordic_q[15:0]),
    .out_phase (cordic_phase[15:0]),
    .out_mag   (cordic_mag[15:0])
  );

  dml_cordic u_cordic_1 (
    .clk       (core_gclk),
    .scan_en   (scan_en),
    .stage_valid (cordic_valid),
    .in_i      (cordic_i[31:16]),
    .in_q      (cordic_q[31:16]),
    .out_phase (cordic_phase[31:16]),
    .out_mag   (cordic_mag[31:16])
  );

  dml_cordic u_cordic_2 (
    .clk       (core_gclk),
    .scan_en   (scan_en),
    .stage_valid (cordic_valid),
    .in_i      (cordic_i[47:32]),
    .in_q      (cordic_q[47:32]),
    .out_phase (cordic_phase[47:32]),
    .out_mag   (cordic_mag[47:32])
  );

  // Unwrapper
  dml_unwrap u_unwrap (
    .clk                 (core_gclk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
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
    .cfg_token           (cfg_token),
    .lat_write           (lat_write),
    .lat_read            (lat_read),
    .lat_cand            (lat_cand),
    .lat_slot            (lat_slot),
    .lat_wdata           (lat_wdata),
    .lat_rvalid          (lat_rvalid),
    .lat_rdata           (lat_rdata),
    .in_valid            (pixel_valid),
    .in_first            (pixel_first),
    .in_last             (pixel_last),
    .in_phase            (cordic_phase),
    .in_mag              (cordic_mag),
    .out_valid           (word_valid),
    .out_data            (word_data),
    .busy                (unwrap_busy)
  );

  // Output FIFO
  dml_out u_out (
    .clk       (core_gclk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (word_valid),
    .in_data   (word_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .pop       (pop)
  );

  // AHB-Lite slave and bridge
  dml_ahb u_ahb (
    .hclk      (hclk_g),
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
    .clk       (core_gclk),
    .rst_n     (core_rst_sync_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_done  (reg_done),
    .reg_error (reg_error),
    .reg_rdata (reg_rdata)
  );

  // Register file
  dml_regs u_regs (
    .clk                 (core_gclk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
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
    .cfg_quads           (),
    .cfg_ref_slot        (cfg_ref_slot),
    .cfg_ref_quads       (cfg_ref_quads),
    .cfg_range           (cfg_range),
    .cfg_phase_offset    (cfg_phase_offset),
    .cfg_weight          (cfg_weight),
    .cfg_shift           (cfg_shift),
    .cfg_dist_offset     (cfg_dist_offset),
    .cfg_amp_threshold   (cfg_amp_threshold),
    .cfg_resid_threshold (cfg_resid_threshold),
    .cfg_token           (cfg_token),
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

endmodule
