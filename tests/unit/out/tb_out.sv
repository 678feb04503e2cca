// Unit test of dml_out under the readout's credit scheme
`timescale 1ns / 1ps

module tb_out;
  import dml_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [31:0] out_data;
  logic        pop;

  dml_out u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_data  (in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data (out_data),
    .pop      (pop)
  );

  always #5 clk = ~clk;

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $realtime, text);
    end
  endfunction

  // Sender: one word per credit. With same_cycle set, a credit returned by a
  // pop is spent in the same cycle, which is stricter than the readout.
  int          credits = OUT_DEPTH;
  int          send_percent = 0;
  int          ready_percent = 0;
  bit          same_cycle = 1'b0;
  logic [31:0] sent[$];
  longint      words_sent = 0;
  longint      words_taken = 0;
  longint      cycles = 0;
  longint      busy_cycles = 0;
  bit          held_valid = 1'b0;
  logic [31:0] held_data;
  bit          send_one = 1'b0;
  int          same_cycle_sends = 0;
  int          words_inside;
  int          arrived_last = 0;
  bit          take_before = 1'b0;

  always @(posedge clk) begin
    cycles++;
    // A word takes two cycles to the output register, through the prefetch
    // register, so the word that came in at the last edge does not count yet.
    words_inside = sent.size() - arrived_last;
    if (rst_n) begin
      if (words_inside > 0 && !out_valid) begin
        fail($sformatf("out_valid low with %0d words words_inside", words_inside));
      end
      if (pop !== take_before) begin
        fail("pop is not the last cycle's out_valid & out_ready");
      end
      take_before = out_valid && out_ready;
      arrived_last = in_valid ? 1 : 0;
      if (held_valid && !(out_valid && out_data == held_data)) begin
        fail("output word changed or withdrawn taken_before it was taken");
      end
      if (in_valid) begin
        sent.push_back(in_data);
        words_sent++;
      end
      if (out_valid && out_ready) begin
        words_taken++;
        if (sent.size() == 0) begin
          fail($sformatf("word %h taken with none sent", out_data));
        end else if (out_data !== sent[0]) begin
          fail($sformatf("word %0d: got %h, expected %h", words_taken, out_data, sent[0]));
          void'(sent.pop_front());
        end else begin
          void'(sent.pop_front());
        end
        credits++;
      end
      if (out_valid) begin
        busy_cycles++;
      end
      held_valid = out_valid && !out_ready;
      held_data = out_data;
    end else begin
      held_valid = 1'b0;
      take_before = 1'b0;
      arrived_last = 0;
    end

    // Next cycle's drive
    if (credits > 0 && (send_one || $urandom_range(99) < send_percent)) begin
      send_one = 1'b0;
      in_valid <= 1'b1;
      in_data <= $urandom;
      credits--;
    end else begin
      in_valid <= 1'b0;
      in_data <= $urandom;
    end
    out_ready <= $urandom_range(99) < ready_percent;
  end

  // The same-cycle credit: a word may go in while the full FIFO is popped
  always @(negedge clk) begin
    if (same_cycle && credits == 0 && out_valid && out_ready && $urandom_range(1) == 1) begin
      in_valid = 1'b1;
      in_data = $urandom;
      credits--;
      same_cycle_sends++;
    end
  end

  // Settings change between edges, so that the next edge uses them
  task automatic run(string name, int send, int ready, int count);
    $display("[%0t] %s", $realtime, name);
    #1;
    send_percent = send;
    ready_percent = ready;
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    #1;
    send_percent = 0;
    ready_percent = 100;
    repeat (OUT_DEPTH + 10) @(posedge clk);
    if (sent.size() != 0 || out_valid) begin
      fail($sformatf("%0d words left after draining", sent.size()));
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    if (out_valid !== 1'b0) begin
      fail("out_valid high after reset");
    end

    // Empty: a word into an empty FIFO comes out two cycles later
    $display("[%0t] empty", $realtime);
    @(posedge clk);
    send_percent = 0;
    ready_percent = 100;
    repeat (4) @(posedge clk);
    if (out_valid) begin
      fail("out_valid high while empty");
    end
    #1;
    send_one = 1'b1;
    @(posedge clk);
    #1;
    if (!in_valid) begin
      fail("sender did not send");
    end
    @(posedge clk);
    #1;
    if (out_valid) begin
      fail("word into an empty FIFO out the next cycle, ahead of the prefetch register");
    end
    @(posedge clk);
    #1;
    if (!out_valid || out_data != sent[0]) begin
      fail("word into an empty FIFO not out two cycles later");
    end
    drain();

    // Full: OUT_DEPTH words with the sink stopped, then taken one a cycle
    run("fill", 100, 0, OUT_DEPTH + 20);
    if (credits != 0 || sent.size() != OUT_DEPTH) begin
      fail($sformatf("fill: %0d words words_inside, %0d credits left", sent.size(), credits));
    end
    begin
      longint taken_before;
      run("empty at full rate", 0, 100, 1);
      taken_before = words_taken;
      repeat (OUT_DEPTH) @(posedge clk);
      #1;
      if (words_taken - taken_before != longint'(OUT_DEPTH)) begin
        fail($sformatf("full FIFO gave %0d words in %0d cycles", words_taken - taken_before, OUT_DEPTH));
      end
    end
    drain();

    // Streaming and back-pressure
    begin
      longint taken_before;
      taken_before = words_taken;
      run("stream", 100, 100, 1000);
      if (words_taken - taken_before < 995) begin
        fail($sformatf("stream: %0d words in 1000 cycles", words_taken - taken_before));
      end
    end
    run("back-pressure 50/50", 50, 50, 20000);
    run("slow sink", 100, 20, 20000);
    run("slow source", 20, 90, 20000);
    same_cycle = 1'b1;
    run("credits spent in the cycle they return", 100, 60, 20000);
    same_cycle = 1'b0;
    run("bursts", 100, 0, 200);
    run("bursts", 0, 100, 30);
    run("bursts", 100, 100, 300);
    drain();

    // Reset with words words_inside
    run("reset with words inside", 100, 30, 500);
    #2;
    rst_n = 1'b0;
    #1;
    if (out_valid !== 1'b0) begin
      fail("out_valid high during reset");
    end
    sent.delete();
    credits = OUT_DEPTH;
    send_percent = 0;
    @(posedge clk);
    #2;
    rst_n = 1'b1;
    run("after reset", 70, 70, 5000);
    drain();

    $display("%0d words sent, %0d taken, out_valid high in %0d of %0d cycles, %0d words sent into a full FIFO as it was popped",
             words_sent, words_taken, busy_cycles, cycles, same_cycle_sends);
    if (same_cycle_sends == 0) begin
      fail("no word was sent into a full FIFO as it was popped");
    end
    if (errors == 0) begin
      $display("PASS tb_out");
      $finish;
    end else begin
      $display("FAIL tb_out: %0d errors", errors);
      $fatal(1, "tb_out failed");
    end
  end

endmodule
