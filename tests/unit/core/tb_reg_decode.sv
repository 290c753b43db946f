`timescale 1ns / 1ps

module tb_reg_decode;
  import awash_pkg::*;

  localparam int BLOCKS = NUM_PROC_BLOCKS;
  localparam int ERROR_DELAY = REG_ACK_TIMEOUT + 5;
  localparam int NEVER = 1000;

  logic     clk = 1'b0;
  logic     rst = 1'b1;
  reg_req_t req = '0;
  reg_rsp_t rsp;
  reg_req_t blk_req [BLOCKS];
  reg_rsp_t blk_rsp [BLOCKS];

  always #4.158 clk = !clk;

  reg_decode #(.NUM_BLOCKS(BLOCKS)) dut (
    .clk     (clk),
    .rst     (rst),
    .req     (req),
    .rsp     (rsp),
    .blk_req (blk_req),
    .blk_rsp (blk_rsp)
  );

  // results per case, a listed case must fail
  string case_name = "power_up";
  int    case_errors [string];
  string case_first [string];
  int    checks = 0;
  int    printed = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!case_errors.exists(case_name))
      case_errors[case_name] = 0;
    if (!ok) begin
      if (case_errors[case_name] == 0)
        case_first[case_name] = what;
      case_errors[case_name]++;
      if (printed < 40) begin
        printed++;
        $display("%t %s: %s", $realtime, case_name, what);
      end
    end
  endtask

  task automatic start_case(input string name);
    case_name = name;
    if (!case_errors.exists(name))
      case_errors[name] = 0;
  endtask

  // cycle count, every signal is sampled at the falling edge of its cycle
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // blocks, each answering a programmable number of cycles after its request
  int         delay [BLOCKS];
  logic [1:0] answer_status [BLOCKS];
  int         due [BLOCKS];
  reg_req_t   seen [BLOCKS];

  function automatic logic [31:0] block_data(int block, reg_req_t request);
    return {8'(block), 8'hA5, request.addr[15:2], 2'b00} ^ request.wdata;
  endfunction

  initial
    for (int b = 0; b < BLOCKS; b++) begin
      delay[b] = 3;
      answer_status[b] = REG_OK;
      due[b] = -1;
      seen[b] = '0;
      blk_rsp[b] = '0;
    end

  always @(posedge clk)
    for (int b = 0; b < BLOCKS; b++) begin
      blk_rsp[b] <= '0;
      if (due[b] == cycle + 1) begin
        blk_rsp[b].ack    <= 1'b1;
        blk_rsp[b].status <= answer_status[b];
        blk_rsp[b].rdata  <= block_data(b, seen[b]);
        due[b] <= -1;
      end
      if (blk_req[b].req && delay[b] == 1) begin
        blk_rsp[b].ack    <= 1'b1;
        blk_rsp[b].status <= answer_status[b];
        blk_rsp[b].rdata  <= block_data(b, blk_req[b]);
      end
      if (blk_req[b].req) begin
        seen[b] <= blk_req[b];
        due[b] <= delay[b] == 1 ? -1 : cycle + delay[b];
      end
    end

  // Answer bound of each block of the image in cycles from its request (design structure chapter,
  // Answer bounds). While bound_check is set, a block that answers later fails the case.
  int BOUND [BLOCKS] = '{1, 6, 12, 5, 4, 3, 4, 3, 3, 1};
  bit bound_check = 1'b0;
  int age [BLOCKS];

  initial
    for (int b = 0; b < BLOCKS; b++)
      age[b] = -1;

  always @(posedge clk)
    for (int b = 0; b < BLOCKS; b++) begin
      if (rst || !bound_check) begin
        age[b] = -1;
      end else begin
        if (age[b] >= 0)
          age[b]++;
        if (age[b] >= 0 && blk_rsp[b].ack) begin
          age[b] = -1;
        end else if (age[b] >= BOUND[b]) begin
          check(1'b0, $sformatf("block %0d gave no answer within its bound of %0d cycles", b, BOUND[b]));
          age[b] = -1;
        end
        if (blk_req[b].req)
          age[b] = 0;
      end
    end

  // every request passed to a block and every answer, by cycle
  int passed_cycle [$];
  int passed_block [$];
  int ack_cycle [$];
  reg_rsp_t ack_value [$];

  always @(negedge clk) begin
    for (int b = 0; b < BLOCKS; b++)
      if (blk_req[b].req === 1'b1) begin
        passed_cycle.push_back(cycle);
        passed_block.push_back(b);
      end
    if (rsp.ack === 1'b1) begin
      ack_cycle.push_back(cycle);
      ack_value.push_back(rsp);
    end
    if (!rst) begin
      check(!$isunknown(rsp.ack), "rsp.ack unknown");
      for (int b = 0; b < BLOCKS; b++)
        check(!$isunknown(blk_req[b].req), $sformatf("blk_req[%0d].req unknown", b));
    end
  end

  task automatic clear_logs();
    passed_cycle.delete();
    passed_block.delete();
    ack_cycle.delete();
    ack_value.delete();
  endtask

  // the testbench acts 1 ns after the falling edge, after the monitor
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      #1;
    end
  endtask

  function automatic int passed_to(int block);
    int count = 0;
    foreach (passed_block[k])
      count += passed_block[k] == block;
    return count;
  endfunction

  function automatic int first_passed(int block);
    foreach (passed_block[k])
      if (passed_block[k] == block)
        return passed_cycle[k];
    return -1;
  endfunction

  // one request in the current cycle, called at a falling edge
  int request_cycle;

  task automatic issue(input logic we, input logic [31:0] addr, input logic [31:0] wdata);
    req.req   = 1'b1;
    req.we    = we;
    req.addr  = addr;
    req.wdata = wdata;
    request_cycle = cycle;
    idle(1);
    req = '0;
  endtask

  function automatic logic [31:0] block_addr(int block, logic [15:0] offset);
    return {BLK_PROC + 16'(block), offset};
  endfunction

  // a request to block b must reach that block alone two cycles later, and its answer come
  // back five cycles after the block's
  task automatic access_block(input int b, input int block_delay, input logic [15:0] offset,
                              input logic we, input logic [31:0] wdata);
    int start;
    reg_req_t want;
    logic [31:0] addr;
    addr = block_addr(b, offset);
    delay[b] = block_delay;
    answer_status[b] = 2'($urandom_range(2, 0));
    clear_logs();
    issue(we, addr, wdata);
    start = request_cycle;
    idle(block_delay + 8);
    want = '{req: 1'b1, we: we, addr: addr, wdata: wdata};
    check(passed_to(b) == 1 && first_passed(b) == start + 2,
          $sformatf("block %0d: request of cycle %0d passed %0d times, first in cycle %0d, expected %0d", b, start,
                    passed_to(b), first_passed(b), start + 2));
    check(seen[b][63:2] == want[63:2] && seen[b].wdata == wdata && seen[b].we == we,
          $sformatf("block %0d: request %h passed as %h", b, want, seen[b]));
    for (int other = 0; other < BLOCKS; other++)
      if (other != b)
        check(passed_to(other) == 0,
              $sformatf("request to block %0d also passed to block %0d", b, other));
    check(ack_cycle.size() == 1, $sformatf("block %0d delay %0d: %0d answers", b, block_delay, ack_cycle.size()));
    if (ack_cycle.size() >= 1) begin
      check(ack_cycle[0] == start + 5 + block_delay,
            $sformatf("block %0d delay %0d: answer in cycle %0d, expected %0d", b, block_delay,
                      ack_cycle[0] - start, 5 + block_delay));
      check(ack_value[0].status == answer_status[b] && ack_value[0].rdata == block_data(b, want),
            $sformatf("block %0d: answer %h, expected status %0d data %h", b, ack_value[0], answer_status[b],
                      block_data(b, want)));
    end
  endtask

  // a request that must be answered with a decode error by the decoder itself
  task automatic expect_decode_error(input logic [31:0] addr, input int error_delay, input int target,
                                     input string what);
    int start;
    clear_logs();
    issue(1'($urandom), addr, $urandom);
    start = request_cycle;
    idle(ERROR_DELAY + 6);
    for (int b = 0; b < BLOCKS; b++)
      check(passed_to(b) == (b == target ? 1 : 0),
            $sformatf("%s: block %0d got %0d requests", what, b, passed_to(b)));
    check(ack_cycle.size() == 1, $sformatf("%s: %0d answers", what, ack_cycle.size()));
    if (ack_cycle.size() >= 1) begin
      check(ack_value[0].status == REG_DECODE,
            $sformatf("%s: status %0d, expected decode error", what, ack_value[0].status));
      if (error_delay >= 0)
        check(ack_cycle[0] == start + error_delay,
              $sformatf("%s: answer %0d cycles after the request, expected %0d", what, ack_cycle[0] - start,
                        error_delay));
      else
        check(ack_cycle[0] <= start + ERROR_DELAY,
              $sformatf("%s: answer %0d cycles after the request", what, ack_cycle[0] - start));
      if (error_delay < 0 && unused_latency < 0)
        unused_latency = ack_cycle[0] - start;
    end
  endtask

  int unused_latency = -1;
  int late_taken [int];

  initial begin
    logic [15:0] unused [$];

    #1;
    idle(4);
    rst = 1'b0;
    idle(3);

    // every block at every delay the bus allows
    start_case("blocks");
    for (int b = 0; b < BLOCKS; b++)
      for (int d = 1; d <= 12; d++)
        access_block(b, d, 16'(4 * $urandom_range(255, 0)), 1'($urandom), $urandom);

    // each block at its bound, which the decoder must take
    start_case("block_bounds");
    bound_check = 1'b1;
    for (int b = 0; b < BLOCKS; b++) begin
      check(BOUND[b] <= REG_ACK_TIMEOUT, $sformatf("bound %0d of block %0d past the decoder's wait", BOUND[b], b));
      for (int d = 1; d <= BOUND[b]; d++)
        access_block(b, d, 16'(4 * $urandom_range(255, 0)), 1'($urandom), $urandom);
    end
    bound_check = 1'b0;

    // addr[1:0] is ignored by the blocks and may be anything
    start_case("byte_address");
    for (int b = 0; b < BLOCKS; b++)
      access_block(b, 4, 16'h0013 + 16'(b), 1'b0, $urandom);

    // back to back, the next request in the cycle after the answer
    start_case("back_to_back");
    for (int n = 0; n < 200; n++)
      access_block($urandom_range(BLOCKS - 1, 0), $urandom_range(12, 1), 16'($urandom) & 16'hFFFC, 1'($urandom),
                   $urandom);

    // blocks outside the clk_proc range and past its last block
    start_case("unused_block");
    unused = '{16'h0000, 16'h0001, 16'h00FF, 16'h010A, 16'h010F, 16'h01FF, 16'h0200, 16'h0300, 16'h1100, 16'h8100,
               16'hFFFF};
    foreach (unused[u])
      expect_decode_error({unused[u], 16'($urandom)}, -1, -1, $sformatf("block %h", unused[u]));

    // a block that does not answer in time, or never
    start_case("time_out");
    for (int b = 0; b < BLOCKS; b++) begin
      delay[b] = NEVER;
      expect_decode_error(block_addr(b, 16'h0040), ERROR_DELAY, b, $sformatf("silent block %0d", b));
      due[b] = -1;
      delay[b] = 3;
    end
    for (int d = REG_ACK_TIMEOUT + 1; d <= REG_ACK_TIMEOUT + 24; d += 3) begin
      delay[2] = d;
      expect_decode_error(block_addr(2, 16'h0008), ERROR_DELAY, 2, $sformatf("block 2 at delay %0d", d));
      idle(d);
      check(ack_cycle.size() == 1, $sformatf("late answer of delay %0d passed on", d));
      delay[2] = 3;
    end

    // the answer that comes after the time-out, during the next request, is not taken for it
    start_case("late_answer");
    for (int gap = 0; gap <= 10; gap++)
      for (int late = 0; late < BLOCKS; late++) begin
        int next;
        next = (late + 1 + $urandom_range(BLOCKS - 2, 0)) % BLOCKS;
        delay[late] = REG_ACK_TIMEOUT + 4 + gap;
        clear_logs();
        issue(1'b0, block_addr(late, 16'h0010), $urandom);
        while (ack_cycle.size() == 0 && cycle < request_cycle + ERROR_DELAY + 2)
          idle(1);
        check(ack_cycle.size() == 1 && ack_value[0].status == REG_DECODE,
              $sformatf("block %0d at delay %0d: no decode error", late, delay[late]));
        access_block(next, 8, 16'h0020, 1'b0, $urandom);
        delay[late] = 3;
        idle(8);
      end

    // answers past the 12 cycles of the bus
    start_case("limit");
    for (int d = 13; d <= REG_ACK_TIMEOUT; d++) begin
      delay[5] = d;
      answer_status[5] = REG_OK;
      clear_logs();
      issue(1'b0, block_addr(5, 16'h0004), 32'h0);
      idle(ERROR_DELAY + d);
      check(ack_cycle.size() == 1, $sformatf("block 5 at delay %0d: %0d answers", d, ack_cycle.size()));
      if (ack_cycle.size() == 1) begin
        late_taken[d] = ack_value[0].status != REG_DECODE;
        $display("info: block answering %0d cycles after its request: %s in cycle %0d", d,
                 late_taken[d] ? "answer taken" : "decode error", ack_cycle[0] - request_cycle);
        check(late_taken[d] ? ack_cycle[0] == request_cycle + 5 + d : ack_cycle[0] == request_cycle + ERROR_DELAY,
              $sformatf("block 5 at delay %0d: answer in cycle %0d", d, ack_cycle[0] - request_cycle));
      end
      delay[5] = 3;
    end
    $display("info: unused block answered %0d cycles after the request", unused_latency);

    // reset in every cycle of a request, then an access in the first cycle after it
    start_case("reset_mid_request");
    for (int at = 0; at <= 18; at++)
      for (int length = 1; length <= 3; length++) begin
        int victim, next, answers, rise;
        victim = $urandom_range(BLOCKS - 1, 0);
        next = (victim + 1 + $urandom_range(BLOCKS - 2, 0)) % BLOCKS;
        delay[victim] = 10;
        clear_logs();
        issue(1'b1, block_addr(victim, 16'h0030), $urandom);
        idle(at);
        rst = 1'b1;
        rise = cycle;
        idle(length);
        rst = 1'b0;
        answers = ack_cycle.size();
        check(answers == 0 || ack_cycle[0] <= rise,
              $sformatf("reset %0d cycles after the request: answered in cycle %0d", rise - request_cycle,
                        answers > 0 ? ack_cycle[0] - request_cycle : -1));
        access_block(next, 3 + (at % 9), 16'h0034, 1'b0, $urandom);
        idle(12);
        check(ack_cycle.size() == 1, $sformatf("reset %0d cycles after the request: %0d answers after it",
                                                at + 1, ack_cycle.size()));
        delay[victim] = 3;
      end

    // the same with resets of two and three cycles, the shortest that rst_unit gives; the first
    // edge after the rise acts as if no reset had come, the reset acts from the second, and the
    // ports show it from the first
    start_case("unit_reset_mid_request");
    for (int at = 0; at <= 18; at++)
      for (int length = 2; length <= 3; length++) begin
        int victim, next, rise;
        victim = $urandom_range(BLOCKS - 1, 0);
        next = (victim + 1 + $urandom_range(BLOCKS - 2, 0)) % BLOCKS;
        delay[victim] = 10;
        clear_logs();
        issue(1'b1, block_addr(victim, 16'h0038), $urandom);
        idle(at);
        rst = 1'b1;
        rise = cycle;
        idle(length);
        rst = 1'b0;
        foreach (passed_cycle[k])
          check(passed_cycle[k] <= rise && passed_block[k] == victim,
                $sformatf("reset of %0d cycles %0d cycles after the request: block %0d got a request %0d cycles after the rise",
                          length, rise - request_cycle, passed_block[k], passed_cycle[k] - rise));
        foreach (ack_cycle[k])
          check(ack_cycle[k] <= rise,
                $sformatf("reset of %0d cycles %0d cycles after the request: answered %0d cycles after the rise", length,
                          rise - request_cycle, ack_cycle[k] - rise));
        access_block(next, 3 + (at % 9), 16'h003C, 1'b0, $urandom);
        idle(12);
        check(ack_cycle.size() == 1, $sformatf("reset of %0d cycles %0d cycles after the request: %0d answers after it",
                                                length, rise - request_cycle, ack_cycle.size()));
        delay[victim] = 3;
      end

    // a request during rst is neither passed nor answered
    start_case("request_in_reset");
    for (int at = 0; at < 3; at++) begin
      clear_logs();
      rst = 1'b1;
      idle(at);
      issue(1'b1, block_addr(3, 16'h0000), 32'h1);
      idle(3 - at);
      rst = 1'b0;
      idle(ERROR_DELAY + 4);
      for (int b = 0; b < BLOCKS; b++)
        check(passed_to(b) == 0, $sformatf("request in reset cycle %0d passed to block %0d", at, b));
      check(ack_cycle.size() == 0, $sformatf("request in reset cycle %0d answered", at));
    end

    // a request in the last cycle before rst is not passed during it
    start_case("request_before_reset");
    for (int length = 1; length <= 3; length++) begin
      int rise;
      clear_logs();
      issue(1'b1, block_addr(4, 16'h0000), 32'h1);
      rst = 1'b1;
      rise = cycle;
      idle(length);
      rst = 1'b0;
      idle(ERROR_DELAY + 4);
      foreach (passed_cycle[k])
        check(passed_cycle[k] < rise || passed_cycle[k] >= rise + length,
              $sformatf("request before a reset of %0d cycles passed to block %0d in reset cycle %0d", length,
                        passed_block[k], passed_cycle[k] - rise));
    end

    start_case("after_reset");
    for (int b = 0; b < BLOCKS; b++) begin
      rst = 1'b1;
      idle(2);
      rst = 1'b0;
      access_block(b, 1 + b, 16'h0050, 1'b1, $urandom);
    end

    idle(20);
    finish();
  end

  // run.sh compares the misses with the listed ones
  task automatic finish();
    int failed = 0;
    foreach (case_errors[name])
      if (case_errors[name] != 0) begin
        $display("MISS %s: %s", name, case_first[name]);
        failed++;
      end else
        $display("ok %s", name);
    $display("tb_reg_decode: %0d cycles, %0d checks, %0d cases failed", cycle, checks, failed);
    $display("DONE");
    $finish;
  endtask

endmodule
