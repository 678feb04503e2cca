// Accumulator head for proofs, with the register file's configuration stage, a read request only
// while a read is pending, as the readout makes it, and the bus seen as the slices see it
module dml_accum_observed import dml_pkg::*; (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     cfg_enable,
  input  logic                     cfg_write,
  input  logic [47:0]              cfg_sched_next,
  input  logic [2:0]               cfg_active_next,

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

  logic [47:0]      cfg_sched;
  logic [2:0]       cfg_active;
  logic             cfg_token;
  logic [2:0][1:0]  acc_slot;
  logic [2:0][1:0]  acc_bank;
  logic [2:0][8:0]  acc_addr;
  logic [2:0]       acc_first;
  logic [2:0]       acc_half;
  logic [2:0][12:0] acc_term;
  logic [2:0][1:0]  read_bank;
  logic [2:0][8:0]  read_addr;

  // Configuration outputs and their update token, as the register file gives
  // them: a new value from an edge on, the token high in the cycle after that
  // edge and in the first cycle after reset.
  always_ff @(posedge clk) begin
    if (cfg_write) begin
      cfg_sched <= cfg_sched_next;
      cfg_active <= cfg_active_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_token <= 1'b1;
    end else begin
      cfg_token <= cfg_write;
    end
  end

  dml_accum u_accum (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .read_request    (read_request && read_pending),
    .read_grant      (read_grant),
    .bus_acc_valid   (bus_acc_valid),
    .bus_acc_slot    (acc_slot),
    .bus_acc_bank    (acc_bank),
    .bus_acc_addr    (acc_addr),
    .bus_acc_first   (acc_first),
    .bus_acc_half    (acc_half),
    .bus_acc_term    (acc_term),
    .bus_read_valid  (bus_read_valid),
    .bus_read_bank   (read_bank),
    .bus_read_addr   (read_addr),
    .stall           (stall),
    .accumulating    (accumulating)
  );

  // A slice reads an operation or a read only with its valid
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      bus_acc_slot[s] = bus_acc_valid[s] ? acc_slot[s] : '0;
      bus_acc_bank[s] = bus_acc_valid[s] ? acc_bank[s] : '0;
      bus_acc_addr[s] = bus_acc_valid[s] ? acc_addr[s] : '0;
      bus_acc_first[s] = bus_acc_valid[s] ? acc_first[s] : '0;
      bus_acc_half[s] = bus_acc_valid[s] ? acc_half[s] : '0;
      bus_acc_term[s] = bus_acc_valid[s] ? acc_term[s] : '0;
      bus_read_bank[s] = bus_read_valid[s] ? read_bank[s] : '0;
      bus_read_addr[s] = bus_read_valid[s] ? read_addr[s] : '0;
    end
  end

endmodule
