`timescale 1ns / 1ps

module tb_eth_reg_bridge;
  import awash_pkg::*;

  // results per case, a listed case must fail
  string case_name = "plain";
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

  logic clk_eth = 1'b0, clk_proc = 1'b0;
  bit   proc_run = 1'b1;

  always #4 clk_eth = !clk_eth;
  always begin
    #4.1584;
    if (proc_run) clk_proc = !clk_proc;
  end

  logic     rst_eth = 1'b1, rst_proc = 1'b1;
  reg_req_t eth_req = '0, proc_req;
  reg_rsp_t eth_rsp, proc_rsp, proc_rsp_in;
  logic     eth_unknown;

  // an answer on the clk_proc bus that no request asked for
  bit       stray = 1'b0;

  assign proc_rsp_in = stray ? '{ack: 1'b1, status: REG_OK, rdata: 32'hBAD0_0000} : proc_rsp;

  eth_reg_bridge dut (
    .clk_eth  (clk_eth),
    .rst_eth  (rst_eth),
    .eth_req  (eth_req),
    .eth_rsp  (eth_rsp),
    .eth_unknown (eth_unknown),
    .clk_proc (clk_proc),
    .rst_proc (rst_proc),
    .proc_req (proc_req),
    .proc_rsp (proc_rsp_in)
  );

  // clk_proc target; a read returns the stored word, which starts as its address
  logic [31:0] mem [256];
  int          delay = 0;
  int          req_in_reset = 0;
  int          req_at_rise = 0;
  int          reset_edges = 0;
  int          proc_requests = 0;
  reg_req_t    held;

  always @(posedge clk_proc) begin
    proc_rsp <= '0;
    if (rst_proc) begin
      delay = 0;
      if (proc_req.req)
        req_in_reset++;
      if (proc_req.req && reset_edges == 0)
        req_at_rise++;
    end else if (proc_req.req) begin
      proc_requests++;
      held  = proc_req;
      // address bit 12 selects a block that never answers
      delay = proc_req.addr[12] ? 0 : $urandom_range(12, 1);
    end else if (delay > 0) begin
      delay--;
      if (delay == 0) begin
        proc_rsp.ack <= 1'b1;
        if (held.we)
          mem[held.addr[9:2]] = held.wdata;
        else
          proc_rsp.rdata <= mem[held.addr[9:2]];
      end
    end
  end

  // no request on the clk_proc bus in the 32 cycles after rst_proc falls
  int since_proc_reset = 0;
  int quiet_requests = 0;

  always @(posedge clk_proc) begin
    since_proc_reset <= rst_proc ? 0 : since_proc_reset + 1;
    if (!rst_proc && proc_req.req && since_proc_reset < 32)
      quiet_requests++;
  end

  // the first clk_proc edge after rst_proc rises acts as if no reset had come, so a request
  // issued at the edge before the rise can still be taken there; from the second edge until
  // the quiet time after the fall has passed none may be taken
  int    masked_requests = 0;
  string first_masked;

  always @(posedge clk_proc) begin
    reset_edges <= rst_proc ? reset_edges + 1 : 0;
    if (proc_req.req && (rst_proc ? reset_edges >= 1 : since_proc_reset < 32)) begin
      if (masked_requests == 0)
        first_masked = rst_proc ? $sformatf("edge %0d after the rise at %0.3f us", reset_edges + 1, $realtime / 1000.0)
                                : $sformatf("cycle %0d after the fall at %0.3f us", since_proc_reset + 1, $realtime / 1000.0);
      masked_requests++;
    end
  end

  // eth master; every request must be answered within the time-out
  localparam int ANSWER_LIMIT = 160;

  bit unknown;

  task automatic access(input bit we, input logic [31:0] addr, input logic [31:0] wdata,
                        output logic [1:0] status, output logic [31:0] rdata, output int latency);
    @(negedge clk_eth);
    access_now(we, addr, wdata, status, rdata, latency);
  endtask

  // the request in the current cycle, called at a falling edge
  task automatic access_now(input bit we, input logic [31:0] addr, input logic [31:0] wdata,
                            output logic [1:0] status, output logic [31:0] rdata, output int latency);
    bit answered = 0;
    eth_req.req   = 1'b1;
    eth_req.we    = we;
    eth_req.addr  = addr;
    eth_req.wdata = wdata;
    @(negedge clk_eth);
    eth_req.req = 1'b0;
    status  = 2'bxx;
    rdata   = 'x;
    latency = 0;
    for (int t = 0; t < ANSWER_LIMIT && !answered; t++) begin
      if (eth_rsp.ack) begin
        answered = 1;
        status   = eth_rsp.status;
        rdata    = eth_rsp.rdata;
        unknown  = eth_unknown;
        check(!eth_unknown || eth_rsp.status == REG_DOWN, "outcome unknown only with domain down");
      end else begin
        @(negedge clk_eth);
        latency++;
      end
    end
    check(answered, $sformatf("answer within %0d cycles to %h", ANSWER_LIMIT, addr));
  endtask

  function automatic logic [31:0] addr_of(int index);
    return 32'h0100_0000 + 32'(4 * index);
  endfunction

  logic [1:0]  status;
  logic [31:0] rdata;
  int          latency;
  int          first_ok_proc = -1, first_ok_eth = -1;
  int          max_latency = 0;
  int          silent_latency = -1;
  int          outcome [3] = '{0, 0, 0};

  initial begin
    for (int i = 0; i < 256; i++)
      mem[i] = addr_of(i);

    repeat (5) @(negedge clk_eth);
    rst_eth = 1'b0;
    repeat (5) @(negedge clk_proc);
    rst_proc = 1'b0;
    repeat (100) @(posedge clk_eth);

    start_case("plain");
    for (int i = 0; i < 50; i++) begin
      access(1'b1, addr_of(i), 32'hA000_0000 + i, status, rdata, latency);
      check(status == REG_OK, "write");
      access(1'b0, addr_of(i), 0, status, rdata, latency);
      check(status == REG_OK && rdata == 32'hA000_0000 + i, "read back");
      if (latency > max_latency)
        max_latency = latency;
    end

    // a silent block is answered with a decode error by the clk_proc half, and the next
    // access is served
    start_case("silent_block");
    access(1'b1, 32'h0100_1004, 32'hD000_0000, status, rdata, latency);
    check(status == REG_DECODE && !unknown, "write to a silent block gives a decode error");
    silent_latency = latency;
    access(1'b0, 32'h0100_1008, 0, status, rdata, latency);
    check(status == REG_DECODE && !unknown && rdata == '0, "read of a silent block gives a decode error and no data");
    access(1'b0, addr_of(3), 0, status, rdata, latency);
    check(status == REG_OK && rdata == 32'hA000_0003, "access after a silent block");

    // an access in each cycle after a clk_proc reset ends
    start_case("after_proc_reset");
    for (int offset = 0; offset < 80; offset++) begin
      @(negedge clk_proc);
      rst_proc = 1'b1;
      repeat (20) @(negedge clk_proc);
      rst_proc = 1'b0;
      @(posedge clk_eth);
      repeat (offset) @(posedge clk_eth);
      access(1'b0, addr_of(offset % 50), 0, status, rdata, latency);
      check(status == REG_DOWN || (status == REG_OK && rdata == 32'hA000_0000 + offset % 50),
            $sformatf("read %0d cycles after clk_proc reset", offset));
      if (status == REG_OK && first_ok_proc < 0)
        first_ok_proc = offset;
      if (offset == 0)
        check(status == REG_DOWN, "no access in the first cycle after clk_proc reset");
    end
    check(first_ok_proc >= 0, "clk_proc side returns after its reset");

    // an access in each cycle after a clk_eth reset ends
    start_case("after_eth_reset");
    for (int offset = 0; offset < 80; offset++) begin
      @(negedge clk_eth);
      rst_eth = 1'b1;
      repeat (10) @(negedge clk_eth);
      rst_eth = 1'b0;
      repeat (offset) @(posedge clk_eth);
      access(1'b0, addr_of(offset % 50), 0, status, rdata, latency);
      check(status == REG_DOWN || (status == REG_OK && rdata == 32'hA000_0000 + offset % 50),
            $sformatf("read %0d cycles after clk_eth reset", offset));
      if (status == REG_OK && first_ok_eth < 0)
        first_ok_eth = offset;
    end
    check(first_ok_eth >= 0, "bridge returns after a clk_eth reset");

    // a write in the first clk_eth cycle after a clk_eth reset is answered DOWN and not performed,
    // the next access after both halves are out of reset is performed
    start_case("write_after_eth_reset");
    for (int k = 0; k < 8; k++) begin
      int requests;
      @(negedge clk_eth);
      rst_eth = 1'b1;
      repeat (4 + k) @(negedge clk_eth);
      requests = proc_requests;
      rst_eth = 1'b0;
      access_now(1'b1, addr_of(k), 32'hE000_0000 + k, status, rdata, latency);
      check(status == REG_DOWN && !unknown && proc_requests == requests,
            $sformatf("write in the first cycle after a clk_eth reset of %0d cycles: status %0d, unknown %0d, %0d requests passed",
                      4 + k, status, unknown, proc_requests - requests));
      repeat (100) @(posedge clk_eth);
      access(1'b0, addr_of(k), 0, status, rdata, latency);
      check(status == REG_OK && rdata == 32'hA000_0000 + k,
            $sformatf("write in the first cycle after a clk_eth reset performed: %0d %h", status, rdata));
    end

    // an answer on the clk_proc bus in the first clk_proc cycle after rst_proc falls, while a
    // request waits on the clk_eth side: it is not taken, the request is answered DOWN
    start_case("stray_answer");
    for (int k = 0; k < 8; k++) begin
      @(negedge clk_proc);
      rst_proc = 1'b1;
      repeat (20) @(negedge clk_proc);
      fork
        begin
          repeat (k) @(negedge clk_eth);
          access(1'b0, addr_of(k), 0, status, rdata, latency);
        end
        begin
          @(negedge clk_proc);
          rst_proc = 1'b0;
          stray = 1'b1;
          @(negedge clk_proc);
          stray = 1'b0;
        end
      join
      check(status == REG_DOWN && !unknown,
            $sformatf("read around the first cycle after a clk_proc reset: status %0d %h, unknown %0d", status, rdata,
                      unknown));
      repeat (100) @(posedge clk_eth);
      access(1'b0, addr_of(k + 1), 0, status, rdata, latency);
      check(status == REG_OK && rdata == 32'hA000_0000 + k + 1,
            $sformatf("read after a stray answer in the first cycle after a clk_proc reset: %0d %h", status, rdata));
    end

    // clk_proc reset in the middle of a write: OK means written, domain down means not
    // written, and only the outcome-unknown answer leaves either value
    start_case("proc_reset_mid_write");
    for (int k = 0; k < 40; k++) begin
      int         index;
      logic [1:0] write_status;
      bit         write_unknown;
      index = 60 + k;
      fork
        access(1'b1, addr_of(index), 32'hB000_0000 + k, status, rdata, latency);
        begin
          repeat (k) @(negedge clk_proc);
          rst_proc = 1'b1;
          repeat (20) @(negedge clk_proc);
          rst_proc = 1'b0;
        end
      join
      write_status  = status;
      write_unknown = unknown;
      check(status == REG_OK || status == REG_DOWN, "write answered across a clk_proc reset");
      repeat (100) @(posedge clk_eth);
      access(1'b0, addr_of(index), 0, status, rdata, latency);
      check(status == REG_OK && (rdata == addr_of(index) || rdata == 32'hB000_0000 + k),
            $sformatf("value after clk_proc reset at %0d: %0d %h", k, status, rdata));
      if (write_status == REG_OK)
        check(rdata == 32'hB000_0000 + k, $sformatf("write answered OK at %0d not performed", k));
      else if (!write_unknown)
        check(rdata == addr_of(index), $sformatf("write answered domain down at %0d was performed", k));
      outcome[write_status == REG_OK ? 0 : write_unknown ? 2 : 1]++;
    end

    // clk_proc stops during a write, the same rule
    start_case("proc_stop_mid_write");
    for (int k = 0; k < 30; k++) begin
      int         index;
      logic [1:0] write_status;
      bit         write_unknown;
      index = 110 + k;
      fork
        access(1'b1, addr_of(index), 32'hC000_0000 + k, status, rdata, latency);
        begin
          repeat (k) @(posedge clk_proc);
          proc_run = 0;
        end
      join
      write_status  = status;
      write_unknown = unknown;
      proc_run = 1;
      repeat (200) @(posedge clk_eth);
      access(1'b0, addr_of(index), 0, status, rdata, latency);
      check(status == REG_OK && (rdata == addr_of(index) || rdata == 32'hC000_0000 + k),
            $sformatf("value after clk_proc stop at %0d: %0d %h", k, status, rdata));
      if (write_status == REG_OK)
        check(rdata == 32'hC000_0000 + k, $sformatf("write answered OK as clk_proc stops at %0d not performed", k));
      else if (!write_unknown)
        check(rdata == addr_of(index), $sformatf("write answered domain down as clk_proc stops at %0d was performed", k));
      outcome[write_status == REG_OK ? 0 : write_unknown ? 2 : 1]++;
    end
    start_case("every_outcome");
    check(outcome[0] != 0 && outcome[1] != 0 && outcome[2] != 0, "writes across resets and stops give every answer");

    // clk_eth reset in the middle of a read: no answer expected, the next one is right
    start_case("eth_reset_mid_read");
    for (int k = 0; k < 40; k++) begin
      @(negedge clk_eth);
      eth_req.req   = 1'b1;
      eth_req.we    = 1'b0;
      eth_req.addr  = addr_of(k);
      @(negedge clk_eth);
      eth_req.req = 1'b0;
      repeat (k) @(negedge clk_eth);
      rst_eth = 1'b1;
      repeat (4) @(negedge clk_eth);
      rst_eth = 1'b0;
      repeat (100) @(posedge clk_eth);
      access(1'b0, addr_of(k + 1), 0, status, rdata, latency);
      check(status == REG_OK && rdata == 32'hA000_0000 + k + 1, $sformatf("read after clk_eth reset at %0d", k));
    end

    // clk_proc stops while a read is held; a later request must not take its answer
    start_case("proc_stop_mid_read");
    for (int k = 0; k < 30; k++) begin
      fork
        access(1'b0, addr_of(1), 0, status, rdata, latency);
        begin
          repeat (k) @(posedge clk_proc);
          proc_run = 0;
        end
      join
      check(status == REG_DOWN || (status == REG_OK && rdata == 32'hA000_0001), "read as clk_proc stops");
      @(posedge clk_eth);
      fork
        begin
          repeat (40) @(posedge clk_eth);
          proc_run = 1;
        end
      join_none
      access(1'b0, addr_of(2), 0, status, rdata, latency);
      check(status == REG_DOWN || (status == REG_OK && rdata == 32'hA000_0002),
            $sformatf("no stale answer after clk_proc returns, case %0d: %0d %h", k, status, rdata));
      proc_run = 1;
      repeat (200) @(posedge clk_eth);
      access(1'b0, addr_of(3), 0, status, rdata, latency);
      check(status == REG_OK && rdata == 32'hA000_0003, "bridge back after clk_proc stop");
    end

    // clk_proc stopped with a request held, then more requests than tags
    start_case("proc_stop_held");
    for (int k = 0; k < 8; k++) begin
      @(posedge clk_eth);
      fork
        begin
          repeat (k + 2) @(posedge clk_proc);
          proc_run = 0;
        end
      join_none
      access(1'b0, addr_of(5), 0, status, rdata, latency);
      for (int i = 0; i < 20; i++) begin
        access(1'b0, addr_of(6), 0, status, rdata, latency);
        check(status == REG_DOWN, "requests while clk_proc is stopped");
      end
      proc_run = 1;
      repeat (200) @(posedge clk_eth);
      access(1'b0, addr_of(7), 0, status, rdata, latency);
      check(status == REG_OK && rdata == 32'hA000_0007, $sformatf("right answer after a long stop, case %0d: %0d %h", k, status, rdata));
    end

    start_case("request_in_reset");
    check(req_in_reset == 0, "no clk_proc request while in reset");
    start_case("quiet_after_reset");
    check(quiet_requests == 0, $sformatf("%0d clk_proc requests within 32 cycles after rst_proc fell", quiet_requests));
    start_case("request_mask");
    check(masked_requests == 0,
          $sformatf("%0d clk_proc requests from the second edge after rst_proc rose to 32 cycles after it fell, first at %s",
                    masked_requests, first_masked));
    $display("info: %0d clk_proc requests while rst_proc was high, %0d of them at the first edge after the rise",
             req_in_reset, req_at_rise);
    $display("tb_eth_reg_bridge: plain latency %0d clk_eth cycles, silent block %0d, first answer %0d cycles after clk_proc reset, %0d after clk_eth reset",
             max_latency, silent_latency, first_ok_proc, first_ok_eth);
    $display("tb_eth_reg_bridge: writes across a clk_proc reset or stop answered OK %0d, domain down %0d, outcome unknown %0d",
             outcome[0], outcome[1], outcome[2]);
    finish();
  end

  // no DONE line, so that run_tb.sh reports a run without an end
  initial begin
    #50ms;
    $display("time-out in case %s", case_name);
    $finish;
  end

  // run_tb.sh compares the misses with the listed ones
  task automatic finish();
    int failed = 0;
    foreach (case_errors[name])
      if (case_errors[name] != 0) begin
        $display("MISS %s: %s", name, case_first[name]);
        failed++;
      end else
        $display("ok %s", name);
    $display("tb_eth_reg_bridge: %0d checks, %0d cases failed", checks, failed);
    $display("DONE");
    $finish;
  endtask

endmodule
