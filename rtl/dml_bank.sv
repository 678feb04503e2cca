// One bank slice: the read-add-write loop and the readout read on port 0.
// The pin flops take an accumulate operation from the bus, the macro samples
// its read at edge A, the data is captured at A+1, the sum is registered with
// the write command at A+2 and the macro samples the write at A+3. The head
// keeps operations on one slice at least four cycles apart and keeps readout
// reads off the cycles of the loop, so only one command reaches the pins.
module dml_bank #(
  parameter int SLOT = 0,
  parameter int BANK = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               scan_hold,

  input  logic               acc_valid,
  input  logic [1:0]         acc_slot,
  input  logic [1:0]         acc_bank,
  input  logic [8:0]         acc_addr,
  input  logic               acc_first,
  input  logic               acc_half,
  input  logic signed [12:0] acc_term,

  input  logic               read_valid,
  input  logic [1:0]         read_bank,
  input  logic [8:0]         read_addr,

  output logic [31:0]        read_data
);

  logic               acc_hit;
  logic               read_hit;
  logic               command_load;
  logic               clk_command;
  logic               clk_write;
  logic [2:0]         loop_stage;
  logic [8:0]         loop_addr;
  logic               loop_first;
  logic               loop_half;
  logic signed [12:0] loop_term;
  logic               write_due;
  logic [15:0]        base;
  logic [15:0]        sum;
  logic               csb_q;
  logic               web_q;
  logic [8:0]         addr_q;
  logic [3:0]         wmask_q;
  logic [31:0]        din_q;

  // Decode
  assign acc_hit = acc_valid && acc_slot == 2'(SLOT) && acc_bank == 2'(BANK);
  assign read_hit = read_valid && read_bank == 2'(BANK);
  assign write_due = loop_stage[2];
  assign command_load = write_due || acc_hit || read_hit;

  // Slice clocks: the loop and address registers tick with any command, the
  // write data with a write
  dml_clock_gate_scan u_gate_command (
    .clk     (clk),
    .enable  (command_load),
    .scan_en (scan_en),
    .clk_out (clk_command)
  );

  dml_clock_gate_scan u_gate_write (
    .clk     (clk),
    .enable  (write_due),
    .scan_en (scan_en),
    .clk_out (clk_write)
  );

  // Loop timing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_stage <= '0;
    end else begin
      loop_stage <= {loop_stage[1:0], acc_hit};
    end
  end

  always_ff @(posedge clk_command) begin
    if (acc_hit) begin
      loop_addr <= acc_addr;
      loop_first <= acc_first;
      loop_half <= acc_half;
      loop_term <= acc_term;
    end
  end

  // Sum, from the captured word
  assign base = loop_first ? 16'd0 : (loop_half ? read_data[15:0] : read_data[31:16]);
  assign sum = base + 16'(loop_term);

  // Port 0 command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb_q <= 1'b1;
      web_q <= 1'b1;
    end else begin
      csb_q <= !(write_due || (acc_hit && !acc_first) || read_hit);
      web_q <= !write_due;
    end
  end

  always_ff @(posedge clk_command) begin
    if (write_due) begin
      addr_q <= loop_addr;
    end else if (acc_hit) begin
      addr_q <= acc_addr;
    end else if (read_hit) begin
      addr_q <= read_addr;
    end
  end

  // A first pass writes the whole word with zero in the other half
  always_ff @(posedge clk_write) begin
    din_q[31:16] <= (loop_first && loop_half) ? 16'd0 : sum;
    din_q[15:0] <= (loop_first && !loop_half) ? 16'd0 : sum;
    wmask_q <= loop_first ? 4'b1111 : (loop_half ? 4'b0011 : 4'b1100);
  end

  // Deselect the macro while the scan chains shift
  dml_sram u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .csb     (csb_q | scan_hold),
    .web     (web_q),
    .wmask   (wmask_q),
    .addr    (addr_q),
    .din     (din_q),
    .rdata   (read_data)
  );

endmodule
