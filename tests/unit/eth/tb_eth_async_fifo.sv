`timescale 1ns / 1ps

module tb_eth_async_fifo;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("%t FAIL %s", $realtime, what);
    end
  endtask

  localparam int WIDTH = 11;

  // clk_rx a little slow against clk_eth, as in the port
  logic wr_clk = 1'b0, rd_clk = 1'b0;

  always #4.0008 wr_clk = !wr_clk;
  always #4 rd_clk = !rd_clk;

  logic             wr_rst = 1'b1, rd_rst = 1'b1;
  logic             wr_en = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_full;
  logic [WIDTH-1:0] rd_data;
  logic             rd_empty;

  eth_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(4)) dut (
    .wr_clk   (wr_clk),
    .wr_rst   (wr_rst),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .rd_clk   (rd_clk),
    .rd_rst   (rd_rst),
    .rd_en    (1'b1),
    .rd_data  (rd_data),
    .rd_empty (rd_empty)
  );

  // words written and read, in order; the read side takes a word in every cycle it is not empty
  logic [WIDTH-1:0] written [$];
  logic [WIDTH-1:0] read_words [$];
  int               reads_in_reset = 0;

  always @(posedge wr_clk)
    if (!wr_rst && wr_en && !wr_full)
      written.push_back(wr_data);

  // the reset is synchronous, so the read side is empty from the first edge inside it
  logic rd_rst_last = 1'b1;

  always @(posedge rd_clk) begin
    rd_rst_last <= rd_rst;
    if (rd_rst && rd_rst_last && !rd_empty)
      reads_in_reset++;
    if (!rd_rst && !rd_empty)
      read_words.push_back(rd_data);
  end

  task automatic compare(input string what);
    check(read_words.size() == written.size(), $sformatf("%s: %0d words written, %0d read", what, written.size(),
                                                         read_words.size()));
    foreach (read_words[i])
      if (i < written.size())
        check(read_words[i] == written[i], $sformatf("%s: word %0d read %h, written %h", what, i, read_words[i],
                                                     written[i]));
    written.delete();
    read_words.delete();
  endtask

  // a burst of words, one per write cycle from the current one
  int next_value = 1;

  task automatic burst(input int words);
    for (int i = 0; i < words; i++) begin
      wr_en   = 1'b1;
      wr_data = WIDTH'(next_value);
      next_value++;
      @(negedge wr_clk);
    end
    wr_en = 1'b0;
  endtask

  // Both sides reset as eth_port does it: the write side with rst_rx, the read side held
  // until it has seen rst_rx released, here some read cycles later. Words left in the FIFO
  // are lost; the first write and read cycles after each reset are driven.
  task automatic reset_both(input int read_hold, input int words_before);
    if (words_before > 0) begin
      burst(words_before);
      wr_en = 1'b0;
    end
    @(negedge rd_clk);
    rd_rst = 1'b1;
    @(negedge wr_clk);
    wr_rst = 1'b1;
    repeat (3) @(negedge wr_clk);
    written.delete();
    read_words.delete();
    check(rd_empty, "read side empty during the reset");

    // first write cycle after the write reset
    wr_rst = 1'b0;
    check(!wr_full, "write side not full in the first cycle after its reset");
    burst(3);

    // first read cycle after the read reset, with the three words already written
    repeat (read_hold) @(negedge rd_clk);
    @(negedge rd_clk);
    rd_rst = 1'b0;
    check(rd_empty, "read side empty in the first cycle after its reset");
    repeat (20) @(negedge rd_clk);
    compare($sformatf("reset with %0d words in, read side %0d cycles later", words_before, read_hold));
  endtask

  initial begin
    repeat (4) @(negedge wr_clk);
    reset_both(4, 0);
    burst(40);
    repeat (20) @(negedge rd_clk);
    compare("after power-up");

    for (int words = 0; words <= 16; words += 4)
      for (int hold = 0; hold <= 6; hold += 2)
        reset_both(hold, words);

    check(reads_in_reset == 0, $sformatf("%0d words offered while the read side was in reset", reads_in_reset));
    $display("tb_eth_async_fifo: %0d checks, %0d errors, %0d words", checks, errors, next_value - 1);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
