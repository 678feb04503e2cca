// AHB-Lite slave on hclk and its bridge to the core clock. A served transfer
// holds its address, direction and write data in hclk flops and raises a level
// request; the core side copies the transfer into core flops, passes it to the
// register file as one reg_req pulse, holds the read data and error in core
// flops and raises a level acknowledge.
// The hclk side answers from one sampled acknowledge, lowers the request, and
// raises the next one only after it has seen the acknowledge low.
module dml_ahb (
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
  input  logic        core_up,
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  // hclk states
  // The state bits are {hreadyout, hresp, request}, so the outputs and the
  // request come straight from flops. core_up falls asynchronously (its reset
  // synchronizer asserts without a clock), and it enters only the hresp and
  // request bits: either mix of old and new values is a legal state, since
  // 3'b011 acts as ERROR_FIRST and 3'b000 looks at core_up again.
  localparam logic [2:0] READY       = 3'b100;
  localparam logic [2:0] ERROR_FIRST = 3'b010;
  localparam logic [2:0] ERROR_LAST  = 3'b110;
  localparam logic [2:0] HOLD        = 3'b000;
  localparam logic [2:0] REQUEST     = 3'b001;

  logic [2:0]  state;
  logic [2:0]  state_next;
  logic        start;
  logic        read_fits;
  logic        write_fits;
  logic        refuse;
  logic        acknowledge_seen;
  logic [11:0] address;
  logic        write;
  logic [31:0] write_data;

  // Core side
  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    ISSUE,
    ACCESS,
    DROPPED,
    ANSWER
  } core_state_t;

  core_state_t core_state;
  core_state_t core_state_next;
  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        capture;
  logic [11:0] core_address;
  logic        core_write;
  logic [31:0] core_write_data;
  logic [31:0] read_data_held;
  logic        error_held;

  // Address phase
  assign start = hsel & hready & htrans[1] & state[2];

  // Reads of a byte, of an aligned halfword and of an aligned word all return the whole word, and the
  // master takes its byte lanes. Writes must be aligned words.
  always_comb begin
    case (hsize)
      3'b000: read_fits = 1'b1;
      3'b001: read_fits = !haddr[0];
      3'b010: read_fits = (haddr[1:0] == 2'b00);
      default: read_fits = 1'b0;
    endcase
  end

  assign write_fits = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign refuse = hwrite ? !write_fits : !read_fits;

  // hclk state machine
  always_comb begin
    state_next = state;
    casez (state)
      3'b1??: begin
        if (!start) begin
          state_next = READY;
        end else if (refuse | !core_up) begin
          state_next = ERROR_FIRST;
        end else if (!hwrite & !acknowledge_seen) begin
          state_next = REQUEST;
        end else begin
          state_next = HOLD;
        end
      end
      3'b01?: begin
        state_next = ERROR_LAST;
      end
      3'b000: begin
        if (!core_up) begin
          state_next = ERROR_FIRST;
        end else if (!acknowledge_seen) begin
          state_next = REQUEST;
        end
      end
      3'b001: begin
        if (acknowledge_seen) begin
          state_next = error_held ? ERROR_FIRST : READY;
        end else if (!core_up) begin
          state_next = ERROR_FIRST;
        end
      end
      default: begin
        state_next = READY;
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= READY;
    end else begin
      state <= state_next;
    end
  end

  assign hreadyout = state[2];
  assign hresp = state[1];
  assign request = state[0];

  // Held transfer and read data
  // A read raises the request in its address phase, a write one cycle later
  // with the write data, so both are stable before the core side can see it.
  always_ff @(posedge hclk) begin
    if (start) begin
      address <= haddr;
      write <= hwrite;
    end
    if (state == HOLD && write) begin
      write_data <= hwdata;
    end
    if (state == REQUEST && acknowledge_seen) begin
      hrdata <= read_data_held;
    end
  end

  // Acknowledge synchronizer
  // It resets to 1, so that after hresetn the request waits for a fresh low
  // acknowledge: an acknowledge of an access that was in flight at the reset
  // can still be on its way through the two flops.
  dml_sync #(.RESET_VALUE(1'b1)) u_sync_acknowledge (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Request synchronizer
  // It resets to 1, so that after a core reset a request is served only once
  // it has been seen low: a request from before the reset, or one already
  // answered with ERROR, is never served late. core_up must therefore rise no
  // earlier than rst_n, or a request raised while this side is still in reset
  // would wait here until the next reset.
  dml_sync #(.RESET_VALUE(1'b1)) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // Core state machine
  // An access whose request falls before reg_done (hresetn) is finished
  // without an acknowledge, so the next request cannot take its answer.
  always_comb begin
    core_state_next = core_state;
    case (core_state)
      WAIT_LOW: begin
        if (!request_seen) begin
          core_state_next = IDLE;
        end
      end
      IDLE: begin
        if (request_seen) begin
          core_state_next = ISSUE;
        end
      end
      ISSUE: begin
        core_state_next = ACCESS;
      end
      ACCESS: begin
        if (reg_done) begin
          core_state_next = request_seen ? ANSWER : IDLE;
        end else if (!request_seen) begin
          core_state_next = DROPPED;
        end
      end
      DROPPED: begin
        if (reg_done) begin
          core_state_next = IDLE;
        end
      end
      ANSWER: begin
        if (!request_seen) begin
          core_state_next = IDLE;
        end
      end
      default: begin
        core_state_next = WAIT_LOW;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= WAIT_LOW;
      reg_req <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_state <= core_state_next;
      reg_req <= (core_state_next == ISSUE);
      acknowledge <= (core_state_next == ANSWER);
    end
  end

  // Held transfer and read data, core side
  // The transfer is copied when the request is seen, a cycle before reg_req,
  // so that the crossing paths end on these flops and not in the register
  // file's decode. Like the hclk side's held values they are never reset.
  // Their names must not begin with address or write, which the crossing
  // constraints take for the hclk side's held values.
  assign capture = (core_state == IDLE) & request_seen;

  always_ff @(posedge clk) begin
    if (reg_done) begin
      read_data_held <= reg_rdata;
      error_held <= reg_error;
    end
    if (capture) begin
      core_address <= address;
      core_write <= write;
      core_write_data <= write_data;
    end
  end

  // Register file request
  assign reg_write = core_write;
  assign reg_addr = core_address;
  assign reg_wdata = core_write_data;

endmodule
