`timescale 1ns / 1ps

module tb_param_commit;
  import awash_pkg::*;

  localparam int BLOCKS = NUM_PROC_BLOCKS;
  localparam int LAST = CROSSINGS_PER_ORBIT - 1;
  localparam int ORBIT_CYCLES = CROSSINGS_PER_ORBIT * SLOTS_PER_CROSSING;
  localparam int DRAIN_CYCLES = 32 * SLOTS_PER_CROSSING;
  // timing copy, store register and copy_done_q
  localparam int DONE_DELAY = 3;

  localparam logic [15:0] COMMIT        = 16'h00;
  localparam logic [15:0] ACTIVE_SEQ    = 16'h04;
  localparam logic [15:0] STATUS        = 16'h08;
  localparam logic [15:0] SWITCH_ORBIT  = 16'h0C;
  localparam logic [15:0] COMMIT_COUNT  = 16'h10;
  localparam logic [15:0] LOAD_DEFAULTS = 16'h14;

  localparam int IDLE = 0;
  localparam int WAITING = 1;
  localparam int DRAINING = 2;
  localparam int COPYING = 3;

  logic         clk = 1'b0;
  logic         rst = 1'b0;
  proc_timing_t tm = '0;
  param_ctl_t   param_ctl;
  logic         copy_done [BLOCKS];
  reg_req_t     reg_req = '0;
  reg_rsp_t     reg_rsp;

  always #4.158 clk = !clk;

  param_commit #(.NUM_BLOCKS(BLOCKS)) dut (
    .clk       (clk),
    .rst       (rst),
    .tm        (tm),
    .param_ctl (param_ctl),
    .copy_done (copy_done),
    .reg_req   (reg_req),
    .reg_rsp   (reg_rsp)
  );

  // results per case, run.sh compares the misses with the listed ones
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
      if (printed < 60) begin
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

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // crossing timing as proc_timing hands it over one cycle ahead (tm_early), cleared by
  // rst except the slot and first, counting from crossing 0 of orbit 0 after it
  int tm_bcid = LAST - 400;
  int tm_orbit = 7;
  int tm_slot = 0;
  bit tm_orbit_start = 1'b0;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      tm_bcid  <= 0;
      tm_orbit <= 0;
      tm_orbit_start <= 1'b0;
    end else if (tm_slot == 2) begin
      tm_bcid  <= (tm_bcid == LAST) ? 0 : tm_bcid + 1;
      tm_orbit <= (tm_bcid == LAST) ? tm_orbit + 1 : tm_orbit;
      tm_orbit_start <= tm_bcid == LAST;
    end
  end

  always @(posedge clk)
    tm_slot <= (tm_slot == 2) ? 0 : tm_slot + 1;

  always_comb begin
    tm = '0;
    tm.slot  = 2'(tm_slot);
    tm.first = tm_slot == 2;
    if (!rst) begin
      tm.bcid        = 12'(tm_bcid);
      tm.orbit       = 32'(tm_orbit);
      tm.xnum        = 10'(tm_bcid);
      tm.orbit_start = tm_orbit_start;
      tm.bcid_locked = 1'b1;
    end
  end

  // parameter stores: copy_done low for a set number of cycles after copy_start and after
  // load_defaults, or while held
  int  copy_length [BLOCKS];
  int  load_length [BLOCKS];
  bit  hold [BLOCKS];
  int  busy_from [BLOCKS];
  int  busy_until [BLOCKS];
  int  last_done_rise = -1;

  initial
    for (int b = 0; b < BLOCKS; b++) begin
      copy_done[b] = 1'b1;
      hold[b] = 1'b0;
      busy_from[b] = -1;
      busy_until[b] = -2;
    end

  // store copy and load lengths
  initial begin
    copy_length = '{0, 0, 2, 304, 24, 6, 0, 0, 0, 0};
    load_length = '{0, 0, 2, 304, 40, 6, 0, 0, 0, 0};
  end

  always @(posedge clk) begin
    bit all_done;
    all_done = 1'b1;
    for (int b = 0; b < BLOCKS; b++) begin
      int length;
      bit busy;
      length = param_ctl.copy_start ? copy_length[b] : param_ctl.load_defaults ? load_length[b] : 0;
      if (length > 0) begin
        busy_from[b]  = cycle + DONE_DELAY;
        busy_until[b] = cycle + DONE_DELAY + length - 1;
      end
      busy = hold[b] || (cycle + 1 >= busy_from[b] && cycle + 1 <= busy_until[b]);
      copy_done[b] <= !busy;
      all_done &= !busy;
    end
    if (all_done && !all_done_now)
      last_done_rise = cycle + 1;
  end

  bit all_done_now;

  always_comb begin
    all_done_now = 1'b1;
    for (int b = 0; b < BLOCKS; b++)
      all_done_now &= copy_done[b];
  end

  // events at the outputs, sampled at the falling edge of each cycle
  int           toggle_cycle [$];
  proc_timing_t toggle_tm [$];
  int           copy_start_cycle [$];
  int           load_cycle [$];
  int           pending_fall [$];
  int           pending_rise [$];
  param_ctl_t   ctl_before = '0;
  int           ack_cycle [$];
  reg_rsp_t     ack_value [$];
  bit           outstanding = 1'b0;
  proc_timing_t tm_now;

  always @(negedge clk) begin
    tm_now = tm;
    if (cycle > 0) begin
      if (param_ctl.active != ctl_before.active) begin
        toggle_cycle.push_back(cycle);
        toggle_tm.push_back(tm);
      end
      if (param_ctl.pending && !ctl_before.pending)
        pending_rise.push_back(cycle);
      if (!param_ctl.pending && ctl_before.pending)
        pending_fall.push_back(cycle);
    end
    if (param_ctl.copy_start)
      copy_start_cycle.push_back(cycle);
    if (param_ctl.load_defaults)
      load_cycle.push_back(cycle);
    ctl_before = param_ctl;
    check(!$isunknown(param_ctl) && !$isunknown(reg_rsp.ack), $sformatf("unknown output %b %b", param_ctl,
                                                                     reg_rsp.ack));
    if (reg_rsp.ack) begin
      check(outstanding, "answer without a request");
      ack_cycle.push_back(cycle);
      ack_value.push_back(reg_rsp);
    end
  end

  // the value before the first clock edge, as the stores sample it
  param_ctl_t first_edge_ctl = '0;

  always @(posedge clk)
    if (cycle == 0)
      first_edge_ctl = param_ctl;

  // the testbench acts 1 ns after the falling edge, after the monitor
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      #1;
    end
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target)
      idle(1);
  endtask

  // wait for the next cycle at this crossing and slot of the tm input
  task automatic wait_port(input int bcid, input int slot);
    do
      idle(1);
    while (!(tm_now.bcid == 12'(bcid) && tm_now.slot == 2'(slot) && !rst));
  endtask

  // a request in the current cycle and its answer within the bus limit of 12 cycles
  int request_cycle;

  task automatic access(input logic we, input logic [15:0] offset, input logic [31:0] wdata,
                        output logic [1:0] status, output logic [31:0] rdata);
    int acks;
    acks = ack_cycle.size();
    reg_req.req   = 1'b1;
    reg_req.we    = we;
    reg_req.addr  = {BLK_PARAM, offset};
    reg_req.wdata = wdata;
    request_cycle = cycle;
    outstanding   = 1'b1;
    idle(1);
    reg_req = '0;
    while (ack_cycle.size() == acks && cycle <= request_cycle + 12)
      idle(1);
    check(ack_cycle.size() == acks + 1, $sformatf("%s of %h: no answer within 12 cycles", we ? "write" : "read",
                                                  offset));
    if (ack_cycle.size() > acks) begin
      status = ack_value[acks].status;
      rdata  = ack_value[acks].rdata;
    end else begin
      status = 2'bxx;
      rdata  = 'x;
    end
    idle(2);
    outstanding = 1'b0;
    check(ack_cycle.size() <= acks + 1, $sformatf("%0d answers to one request", ack_cycle.size() - acks));
  endtask

  function automatic logic [31:0] status_word(int state, bit index, bit pending);
    return {28'd0, 2'(state), index, pending};
  endfunction

  task automatic expect_read(input logic [15:0] offset, input logic [31:0] want, input string what);
    logic [1:0] status;
    logic [31:0] rdata;
    access(1'b0, offset, 32'h0, status, rdata);
    check(status == REG_OK && rdata === want, $sformatf("%s: read of %h gave status %0d data %h, expected %h", what,
                                                        offset, status, rdata, want));
  endtask

  task automatic expect_write(input logic [15:0] offset, input logic [31:0] wdata, input logic [1:0] want,
                              input string what);
    logic [1:0] status;
    logic [31:0] rdata;
    access(1'b1, offset, wdata, status, rdata);
    check(status === want, $sformatf("%s: write of %h to %h answered %0d, expected %0d", what, wdata, offset,
                                     status, want));
  endtask

  int          cut_crossings [7] = '{LAST - 4, LAST - 3, LAST - 2, LAST - 1, LAST, 0, 1};
  logic [15:0] read_registers [5] = '{ACTIVE_SEQ, SWITCH_ORBIT, COMMIT_COUNT, STATUS, COMMIT};
  logic [15:0] read_only [4] = '{ACTIVE_SEQ, STATUS, SWITCH_ORBIT, COMMIT_COUNT};
  logic [15:0] unused_offsets [5] = '{16'h18, 16'h1C, 16'h40, 16'hFC, 16'hFFFC};

  // what the chapter says the registers hold
  logic [15:0] active_seq = 16'd0;
  logic [31:0] switch_orbit = 32'd0;
  logic [31:0] commit_count = 32'd0;
  bit          active_index = 1'b0;
  logic [15:0] next_seq = 16'd1;

  task automatic expect_idle(input string what);
    expect_read(ACTIVE_SEQ, 32'(active_seq), what);
    expect_read(COMMIT, 32'(active_seq), what);
    expect_read(SWITCH_ORBIT, switch_orbit, what);
    expect_read(COMMIT_COUNT, commit_count, what);
    expect_read(STATUS, status_word(IDLE, active_index, 1'b0), what);
    check(param_ctl.active == active_index && !param_ctl.pending,
          $sformatf("%s: param_ctl %b, expected active %0d and no pending", what, param_ctl, active_index));
  endtask

  // after a commit was taken: the switch at crossing 0 of the given orbit, copy_start 32
  // crossings later, pending until every store is done, then the new values
  int mark = 0;

  task automatic follow_commit(input logic [15:0] seq, input int orbit, input string what);
    int toggles, copies, switch_at, loads, limit;
    toggles = mark;
    limit = cycle + 4 * ORBIT_CYCLES;
    while (toggle_cycle.size() == toggles && cycle < limit)
      idle(1);
    check(toggle_cycle.size() == toggles + 1, $sformatf("%s: %0d switches", what, toggle_cycle.size() - toggles));
    if (toggle_cycle.size() == toggles + 1) begin
      switch_at = toggle_cycle[toggles];
      copies = 0;
      foreach (copy_start_cycle[k])
        copies += copy_start_cycle[k] < switch_at;
      loads = 0;
      foreach (load_cycle[k])
        loads += load_cycle[k] < switch_at;
      check(toggle_tm[toggles].bcid == 0 && toggle_tm[toggles].slot == 0 && toggle_tm[toggles].orbit == orbit,
            $sformatf("%s: switch at crossing %0d slot %0d of orbit %0d, expected crossing 0 slot 0 of orbit %0d",
                      what, toggle_tm[toggles].bcid, toggle_tm[toggles].slot, toggle_tm[toggles].orbit, orbit));
      wait_cycle(switch_at + DRAIN_CYCLES + 2);
      check(copy_start_cycle.size() == copies + 1 && copy_start_cycle[copies] == switch_at + DRAIN_CYCLES,
            $sformatf("%s: copy_start %0d times, first %0d cycles after the switch, expected once after %0d", what,
                      copy_start_cycle.size() - copies,
                      copy_start_cycle.size() > copies ? copy_start_cycle[copies] - switch_at : -1, DRAIN_CYCLES));
      active_index = !active_index;
      active_seq = seq;
      switch_orbit = 32'(orbit);
      commit_count++;
      while (param_ctl.pending && cycle < switch_at + 4 * ORBIT_CYCLES)
        idle(1);
      check(!param_ctl.pending && all_done_now && pending_fall.size() > 0 &&
            pending_fall[$] > last_done_rise - 1 && pending_fall[$] <= last_done_rise + 3,
            $sformatf("%s: pending fell in cycle %0d, every copy_done high from cycle %0d", what,
                      pending_fall.size() > 0 ? pending_fall[$] : -1, last_done_rise));
      check(load_cycle.size() == loads, $sformatf("%s: load_defaults during a commit", what));
      expect_idle({what, ", after the copy"});
    end
  endtask

  // a commit write in the current cycle
  task automatic commit(input logic [15:0] seq, input logic [1:0] want, input string what);
    if (!param_ctl.pending)
      mark = toggle_cycle.size();
    expect_write(COMMIT, 32'(seq), want, what);
  endtask

  function automatic logic [15:0] new_seq();
    next_seq = next_seq + 16'd7;
    if (next_seq == active_seq)
      next_seq++;
    return next_seq;
  endfunction

  initial begin
    logic [15:0] seq, other;
    logic [1:0] status;
    logic [31:0] rdata;
    int at, loads, toggles, orbit, switch_cycle;

    #1;
    idle(20);
    start_case("power_up");
    check(toggle_cycle.size() == 0 && copy_start_cycle.size() == 0 && load_cycle.size() == 0 &&
          pending_rise.size() == 0, "param_ctl pulsed after power-up");
    expect_idle("power-up");
    check(param_ctl == '0 && first_edge_ctl == '0, $sformatf("param_ctl %b at the first edge, %b after it",
                                                          first_edge_ctl, param_ctl));

    // a commit written on the clk_proc bus in each slot of the last crossings of an orbit; it
    // reaches this port two cycles later, where tm runs a cycle ahead
    start_case("cut_off");
    foreach (cut_crossings[k])
      for (int slot = 0; slot < 3; slot++) begin
        int bus_crossing;
        bus_crossing = cut_crossings[k];
        wait_port(bus_crossing, slot);
        orbit = tm_now.orbit;
        idle(3);
        seq = new_seq();
        commit(seq, REG_OK, $sformatf("bus crossing %0d slot %0d", bus_crossing, slot));
        follow_commit(seq, bus_crossing == LAST ? orbit + 2 : orbit + 1,
                      $sformatf("bus crossing %0d slot %0d", bus_crossing, slot));
      end

    // every register read in every cycle around the switch
    start_case("read_around_switch");
    foreach (read_registers[r])
      for (int offset = -4; offset <= 4; offset++) begin
        logic [15:0] register;
        logic [31:0] old_value, new_value;
        bit index;
        register = read_registers[r];
        wait_port(3000, 0);
        seq = new_seq();
        orbit = tm_now.orbit + 1;
        commit(seq, REG_OK, "commit before the switch");
        expect_read(STATUS, status_word(WAITING, active_index, 1'b1), "waiting for crossing 0");
        expect_read(COMMIT, 32'(seq), "pending number");
        case (register)
          ACTIVE_SEQ:   begin old_value = 32'(active_seq); new_value = 32'(seq); end
          SWITCH_ORBIT: begin old_value = switch_orbit; new_value = 32'(orbit); end
          COMMIT_COUNT: begin old_value = commit_count; new_value = commit_count + 1; end
          STATUS: begin
            old_value = status_word(WAITING, active_index, 1'b1);
            new_value = status_word(DRAINING, !active_index, 1'b1);
          end
          default: begin old_value = 32'(seq); new_value = 32'(seq); end
        endcase
        wait_port(LAST - 1, 0);
        switch_cycle = cycle + 5;
        wait_cycle(switch_cycle + offset);
        index = param_ctl.active;
        access(1'b0, register, 32'h0, status, rdata);
        check(status == REG_OK && rdata === (offset <= 0 ? old_value : new_value),
              $sformatf("read of %h %0d cycles after the last cycle of crossing %0d: %h, expected %h", register,
                        offset, LAST, rdata, offset <= 0 ? old_value : new_value));
        if (register == STATUS)
          check(rdata[1] == index, $sformatf("STATUS active bit %0d, param_ctl.active %0d in the cycle of the read",
                                             rdata[1], index));
        follow_commit(seq, orbit, $sformatf("read of %h at %0d", register, offset));
      end

    // commit states through drain and copy, and the pending bit against param_ctl
    start_case("copy_state");
    for (int offset = -3; offset <= 3; offset++) begin
      wait_port(3000, 0);
      seq = new_seq();
      orbit = tm_now.orbit + 1;
      commit(seq, REG_OK, "commit");
      check(param_ctl.pending, "param_ctl.pending low after a commit");
      wait_port(10, 0);
      expect_read(STATUS, status_word(DRAINING, !active_index, 1'b1), "draining");
      wait_port(30, 0);
      at = cycle + 6 + offset;
      wait_cycle(at);
      access(1'b0, STATUS, 32'h0, status, rdata);
      $display("info: STATUS read %0d cycles from copy_start: state %0d", offset, rdata[3:2]);
      check(rdata[3:2] == (offset < 0 ? DRAINING : COPYING) || offset == 0,
            $sformatf("STATUS %h read %0d cycles from copy_start", rdata, offset));
      wait_port(80, 0);
      expect_read(STATUS, status_word(COPYING, !active_index, 1'b1), "copying");
      follow_commit(seq, orbit, "copy_state");
    end

    // a write of the active number does nothing
    start_case("equal_number");
    wait_port(3400, 0);
    commit(active_seq, REG_OK, "active number");
    idle(10);
    check(!param_ctl.pending, "pending after a write of the active number");
    toggles = toggle_cycle.size();
    loads = pending_rise.size();
    expect_write(COMMIT, {16'hFFFF, active_seq}, REG_OK, "active number with bits 31 to 16 set");
    idle(2 * ORBIT_CYCLES);
    check(toggle_cycle.size() == toggles && pending_rise.size() == loads,
          "switch or pending after a write of the active number");
    expect_idle("after writes of the active number");

    // writes while a commit is pending, in each state of the commit
    start_case("retry");
    for (int state = WAITING; state <= COPYING; state++) begin
      wait_port(3000, 0);
      seq = new_seq();
      other = seq + 16'd1;
      orbit = tm_now.orbit + 1;
      commit(seq, REG_OK, "first commit");
      if (state == DRAINING)
        wait_port(2, 0);
      if (state == COPYING)
        wait_port(40, 0);
      expect_read(STATUS, status_word(state, state == WAITING ? active_index : !active_index, 1'b1),
                  $sformatf("state %0d", state));
      loads = load_cycle.size();
      commit(seq, REG_OK, $sformatf("pending number in state %0d", state));
      commit(other, REG_RETRY, $sformatf("another number in state %0d", state));
      commit(active_seq == seq ? seq - 16'd7 : active_seq, REG_RETRY, $sformatf("old number in state %0d", state));
      expect_write(LOAD_DEFAULTS, 32'd1, REG_RETRY, $sformatf("load of defaults in state %0d", state));
      idle(12);
      check(load_cycle.size() == loads, $sformatf("load_defaults after a retried write in state %0d", state));
      expect_read(COMMIT, 32'(seq), $sformatf("pending number in state %0d", state));
      follow_commit(seq, orbit, $sformatf("retries in state %0d", state));
    end

    // load of defaults, repeated
    start_case("load_defaults");
    for (int n = 0; n < 3; n++) begin
      wait_port(500, 0);
      loads = load_cycle.size();
      expect_write(LOAD_DEFAULTS, 32'd1, REG_OK, "load of defaults");
      idle(12);
      check(load_cycle.size() > loads, "no load_defaults after a load of defaults");
      if (n == 0)
        $display("info: load_defaults high for %0d cycles after one write", load_cycle.size() - loads);
      idle(400);
      expect_idle("after a load of defaults");
    end

    // a commit while a store still loads defaults waits for the first crossing 0 after the load
    start_case("wait_for_load");
    load_length[3] = 600;
    wait_port(LAST - 100, 0);
    orbit = tm_now.orbit;
    expect_write(LOAD_DEFAULTS, 32'd1, REG_OK, "long load");
    seq = new_seq();
    commit(seq, REG_OK, "commit during a long load");
    wait_port(10, 0);
    expect_read(STATUS, status_word(WAITING, active_index, 1'b1), "still waiting after the load");
    follow_commit(seq, orbit + 2, "commit during a long load");

    load_length[3] = 150;
    wait_port(LAST - 100, 0);
    orbit = tm_now.orbit;
    expect_write(LOAD_DEFAULTS, 32'd1, REG_OK, "short load");
    seq = new_seq();
    commit(seq, REG_OK, "commit during a short load");
    follow_commit(seq, orbit + 1, "commit during a short load");
    load_length[3] = 304;

    // a store that stays busy across two orbit ends
    wait_port(2000, 0);
    orbit = tm_now.orbit;
    hold[6] = 1'b1;
    seq = new_seq();
    idle(5);
    commit(seq, REG_OK, "commit while a store is busy");
    wait_port(1000, 0);
    wait_port(1000, 0);
    hold[6] = 1'b0;
    follow_commit(seq, orbit + 3, "commit while a store is busy");

    // read-only registers and unused offsets
    start_case("decode_error");
    foreach (read_only[r])
      expect_write(read_only[r], 32'h5A5A_0003, REG_DECODE, "read-only");
    foreach (unused_offsets[r]) begin
      expect_write(unused_offsets[r], 32'h1, REG_DECODE, "unused offset");
      access(1'b0, unused_offsets[r], 32'h0, status, rdata);
      check(status == REG_DECODE, $sformatf("read of unused offset answered %0d", status));
    end
    access(1'b0, LOAD_DEFAULTS, 32'h0, status, rdata);
    $display("info: read of LOAD_DEFAULTS answered status %0d data %h", status, rdata);
    loads = load_cycle.size();
    expect_write(LOAD_DEFAULTS, 32'h0, REG_OK, "write of 0 to LOAD_DEFAULTS");
    idle(12);
    $display("info: write of 0 to LOAD_DEFAULTS gave %0d cycles of load_defaults", load_cycle.size() - loads);
    idle(400);
    expect_idle("after register errors");

    // rst of the domain, tm cleared with it and counting from crossing 0 after it
    start_case("reset_idle");
    wait_port(1000, 0);
    toggles = toggle_cycle.size();
    rst = 1'b1;
    idle(4);
    check(param_ctl.active == active_index && !param_ctl.pending, "param_ctl changed by rst");
    rst = 1'b0;
    expect_read(STATUS, status_word(IDLE, active_index, 1'b0), "first cycle after rst");
    idle(2 * ORBIT_CYCLES);
    check(toggle_cycle.size() == toggles, "switch without a commit after rst");
    expect_idle("after rst");

    start_case("reset_waiting");
    wait_port(1000, 0);
    seq = new_seq();
    commit(seq, REG_OK, "commit before rst");
    wait_port(2000, 0);
    rst = 1'b1;
    idle(5);
    check(param_ctl.active == active_index && param_ctl.pending, "param_ctl changed by rst");
    rst = 1'b0;
    expect_read(STATUS, status_word(WAITING, active_index, 1'b1), "first cycle after rst");
    follow_commit(seq, 1, "commit armed before rst");

    start_case("reset_draining");
    wait_port(3000, 0);
    seq = new_seq();
    orbit = tm_now.orbit + 1;
    commit(seq, REG_OK, "commit before rst");
    wait_port(20, 0);
    copy_start_cycle.delete();
    rst = 1'b1;
    idle(3);
    rst = 1'b0;
    at = cycle;
    expect_read(STATUS, status_word(DRAINING, !active_index, 1'b1), "first cycle after rst while draining");
    while (param_ctl.pending && cycle < at + ORBIT_CYCLES)
      idle(1);
    check(copy_start_cycle.size() == 1, $sformatf("%0d copy_start pulses after rst while draining",
                                                  copy_start_cycle.size()));
    if (copy_start_cycle.size() > 0)
      check(copy_start_cycle[0] == toggle_cycle[$] + DRAIN_CYCLES,
            $sformatf("copy_start %0d cycles after the switch with rst in the drain", copy_start_cycle[0] -
                      toggle_cycle[$]));
    active_index = !active_index;
    active_seq = seq;
    switch_orbit = 32'(orbit);
    commit_count++;
    expect_read(SWITCH_ORBIT, switch_orbit, "drained through rst");
    expect_idle("drained through rst");

    start_case("reset_copying");
    wait_port(3000, 0);
    seq = new_seq();
    orbit = tm_now.orbit + 1;
    commit(seq, REG_OK, "commit before rst");
    wait_port(60, 0);
    rst = 1'b1;
    idle(3);
    rst = 1'b0;
    expect_read(STATUS, status_word(COPYING, !active_index, 1'b1), "first cycle after rst while copying");
    while (param_ctl.pending && cycle < request_cycle + ORBIT_CYCLES)
      idle(1);
    active_index = !active_index;
    active_seq = seq;
    switch_orbit = 32'(orbit);
    commit_count++;
    expect_idle("copied through rst");

    // no transfer is taken while the domain is in reset
    start_case("request_in_reset");
    wait_port(1000, 0);
    rst = 1'b1;
    idle(2);
    seq = new_seq();
    reg_req = '{req: 1'b1, we: 1'b1, addr: {BLK_PARAM, COMMIT}, wdata: 32'(seq)};
    request_cycle = cycle;
    idle(1);
    reg_req = '0;
    idle(6);
    rst = 1'b0;
    idle(6);
    check(ack_cycle[$] < request_cycle, "answer to a commit written during rst");
    check(!param_ctl.pending, "commit written during rst taken");
    if (param_ctl.pending) begin
      mark = toggle_cycle.size();
      follow_commit(seq, 1, "commit written during rst");
      idle(10);
    end

    finish();
  end

  task automatic finish();
    int failed = 0;
    foreach (case_errors[name])
      if (case_errors[name] != 0) begin
        $display("MISS %s: %s", name, case_first[name]);
        failed++;
      end else
        $display("ok %s", name);
    $display("tb_param_commit: %0d cycles, %0d switches, %0d checks, %0d cases failed", cycle, toggle_cycle.size(),
             checks, failed);
    $display("DONE");
    $finish;
  endtask

endmodule
