// Bank slice with gated macro and capture clocks against the ungated slice
module tb_bank;

  localparam int SLOT = 1;
  localparam int BANK = 2;
  localparam int WORDS = 16;
  localparam int CYCLES = 40000;

  // Clock
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  // Bus as the accumulator drives it
  logic               acc_valid = 1'b0;
  logic [1:0]         acc_slot = '0;
  logic [1:0]         acc_bank = '0;
  logic [8:0]         acc_addr = '0;
  logic               acc_first = 1'b0;
  logic               acc_half = 1'b0;
  logic signed [12:0] acc_term = '0;
  logic               read_valid = 1'b0;
  logic [1:0]         read_bank = '0;
  logic [8:0]         read_addr = '0;
  logic [31:0]        gated_data;
  logic [31:0]        folded_data;

  dml_bank #(.SLOT(SLOT), .BANK(BANK)) u_gated (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_hold  (1'b0),
    .acc_valid  (acc_valid),
    .acc_slot   (acc_slot),
    .acc_bank   (acc_bank),
    .acc_addr   (acc_addr),
    .acc_first  (acc_first),
    .acc_half   (acc_half),
    .acc_term   (acc_term),
    .read_valid (read_valid),
    .read_bank  (read_bank),
    .read_addr  (read_addr),
    .read_data  (gated_data)
  );

  dml_bank_folded #(.SLOT(SLOT), .BANK(BANK)) u_folded (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_hold  (1'b0),
    .acc_valid  (acc_valid),
    .acc_slot   (acc_slot),
    .acc_bank   (acc_bank),
    .acc_addr   (acc_addr),
    .acc_first  (acc_first),
    .acc_half   (acc_half),
    .acc_term   (acc_term),
    .read_valid (read_valid),
    .read_bank  (read_bank),
    .read_addr  (read_addr),
    .read_data  (folded_data)
  );

  // Traffic
  // Operations on this slice keep four cycles apart and reads stay off the
  // cycles of an operation or a write, as the head's arbiter keeps them. In
  // the free phase these rules are dropped.
  int unsigned seed;
  int          cycle = 0;
  int          since_hit = 100;
  logic [3:0]  hit_history = '0;
  logic        free_phase = 1'b0;
  logic        hit_now;
  logic        read_now;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    hit_now = 1'b0;
    read_now = 1'b0;
    acc_valid <= 1'b0;
    read_valid <= 1'b0;
    if (rst_n) begin
      if (cycle < 40 * WORDS) begin
        // Each word is written whole once by a first pass
        if (cycle % 40 == 20) begin
          hit_now = 1'b1;
          acc_first <= 1'b1;
          acc_addr <= 9'((cycle / 40) % WORDS);
        end
      end else if (free_phase || since_hit >= 3) begin
        if ($urandom % 3 == 0) begin
          hit_now = 1'b1;
          acc_first <= ($urandom % 8 == 0);
          acc_addr <= 9'($urandom % WORDS);
        end
      end
      if (hit_now) begin
        acc_valid <= 1'b1;
        acc_slot <= 2'(SLOT);
        acc_bank <= 2'(BANK);
        acc_half <= 1'($urandom);
        acc_term <= 13'($urandom);
      end else if ($urandom % 4 == 0) begin
        // Another slice's operation
        acc_valid <= 1'b1;
        acc_slot <= 2'($urandom);
        acc_bank <= 2'((BANK + 1 + $urandom % 3) % 4);
        acc_addr <= 9'($urandom);
        acc_term <= 13'($urandom);
      end
      if (cycle >= 40 * WORDS && (free_phase || (!hit_now && !hit_history[2])) && $urandom % 3 == 0) begin
        read_now = 1'b1;
        read_valid <= 1'b1;
        read_bank <= ($urandom % 4 == 0) ? 2'($urandom) : 2'(BANK);
        read_addr <= 9'($urandom % WORDS);
      end else if ($urandom % 2 == 0) begin
        read_bank <= 2'($urandom);
        read_addr <= 9'($urandom);
      end
    end
    hit_history <= {hit_history[2:0], hit_now};
    since_hit <= hit_now ? 0 : since_hit + 1;
  end

  // Checks, at the falling edge, where the pins and the read data are settled
  int   errors = 0;
  int   uses = 0;
  int   held = 0;
  int   accesses = 0;
  int   macro_edges = 0;
  int   capture_edges = 0;
  int   free_reads = 0;
  logic [1:0] read_seen = '0;

  // Every bit that the ungated slice knows is equal
  function automatic bit refines(logic [31:0] gated, logic [31:0] folded);
    for (int i = 0; i < 32; i++) begin
      if (folded[i] !== 1'bx && gated[i] !== folded[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge u_gated.u_sram.clk_macro) if (rst_n) macro_edges++;
  always @(posedge u_gated.u_sram.clk_rdata_0) if (rst_n) capture_edges++;

  always @(negedge clk) begin
    if (rst_n) begin
      // Macro pins
      if (u_gated.u_sram.csb !== u_folded.u_sram.csb || u_gated.u_sram.web !== u_folded.u_sram.web
          || (!u_folded.u_sram.csb && u_gated.u_sram.addr !== u_folded.u_sram.addr)
          || (!u_folded.u_sram.csb && !u_folded.u_sram.web
              && (!refines(u_gated.u_sram.din, u_folded.u_sram.din)
                  || u_gated.u_sram.wmask !== u_folded.u_sram.wmask))) begin
        errors++;
        if (errors < 10) $display("cycle %0d: macro pins differ", cycle);
      end
      if (!free_phase && !u_folded.u_sram.csb && !u_folded.u_sram.web && $isunknown(u_folded.u_sram.din)) begin
        errors++;
        if (errors < 10) $display("cycle %0d: x written by the ungated slice", cycle);
      end
      if (!u_folded.u_sram.csb) accesses++;

      // Read data two cycles after a read on the pins: equal and known
      if (read_seen[1]) begin
        if (gated_data !== folded_data || $isunknown(gated_data)) begin
          if (free_phase && refines(gated_data, folded_data)) begin
            free_reads++;
          end else begin
            errors++;
            if (errors < 10) $display("cycle %0d: read data %h, ungated %h", cycle, gated_data, folded_data);
          end
        end else begin
          uses++;
        end
      end else if (gated_data !== folded_data) begin
        // Elsewhere the ungated slice holds x from the kit model
        if (folded_data !== 32'bx) begin
          errors++;
          if (errors < 10) $display("cycle %0d: read data %h, ungated %h without x", cycle, gated_data, folded_data);
        end else begin
          held++;
        end
      end
      read_seen <= {read_seen[0], !u_folded.u_sram.csb && u_folded.u_sram.web};
    end
  end

  // Words, macro clock edges and captures
  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (CYCLES) @(posedge clk);
    free_phase <= 1'b1;
    repeat (CYCLES / 4) @(posedge clk);
    acc_valid <= 1'b0;
    read_valid <= 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    for (int word = 0; word < WORDS; word++) begin
      if (!refines(u_gated.u_sram.u_macro.mem[word], u_folded.u_sram.u_macro.mem[word])) begin
        errors++;
        $display("word %0d: %h, ungated %h", word, u_gated.u_sram.u_macro.mem[word], u_folded.u_sram.u_macro.mem[word]);
      end
    end
    if (macro_edges != accesses) begin
      errors++;
      $display("macro clock: %0d edges for %0d accesses", macro_edges, accesses);
    end
    $display("cycles %0d, accesses %0d, macro clock edges %0d, capture edges %0d", cycle, accesses, macro_edges,
             capture_edges);
    $display("read data used %0d times equal, %0d cycles held over x, %0d reads over x in the free phase",
             uses, held, free_reads);
    if (uses == 0 || held == 0) begin
      errors++;
      $display("the traffic did not reach both cases");
    end
    $display("bank bench: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) $error("bank bench: %0d errors", errors);
    $finish;
  end

endmodule
