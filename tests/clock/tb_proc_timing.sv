`timescale 1ns / 1ps
module tb_proc_timing;
  import awash_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4.1587 clk = ~clk;

  logic [1:0] slot = 2'd0;
  logic slot_valid = 1'b0;
  logic bcr_pin = 1'b0, l1a_pin = 1'b0;
  proc_timing_t tm;
  reg_req_t reg_req = '0;
  reg_rsp_t reg_rsp;

  proc_timing dut (
    .clk(clk), .rst(rst), .slot_proc(slot), .slot_valid(slot_valid),
    .bcr_pin(bcr_pin), .l1a_pin(l1a_pin), .tm(tm), .reg_req(reg_req), .reg_rsp(reg_rsp)
  );

  always @(posedge clk) slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;

  int errors = 0;
  task automatic fail(input string what);
    errors++;
    $display("FAIL %s at %0t", what, $time);
  endtask

  task automatic reg_access(input logic we, input logic [15:0] offset, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic [1:0] status);
    @(posedge clk);
    reg_req <= {1'b1, we, BLK_PROC, offset, wdata};
    @(posedge clk);
    reg_req <= '0;
    for (int i = 0; i < 12; i++) if (!reg_rsp.ack) @(posedge clk);
    if (!reg_rsp.ack) fail("no acknowledge");
    rdata = reg_rsp.rdata;
    status = reg_rsp.status;
  endtask

  // crossing model: the pins are driven for one crossing, starting at slot 0
  int crossing = 0;
  always @(posedge clk) if (slot == 2'd2 && slot_valid) crossing <= crossing + 1;

  // returns in slot 0 of the crossing after next, the first one that the pin acts on
  logic [11:0] bcid_driven, bcid_after;

  task automatic pulse_pin(input bit which, input int at_crossing);
    wait (crossing == at_crossing && slot == 2'd0);
    #0.2 bcid_driven = tm.bcid;
    if (which) l1a_pin <= 1'b1; else bcr_pin <= 1'b1;
    repeat (3) @(posedge clk);
    if (which) l1a_pin <= 1'b0; else bcr_pin <= 1'b0;
    #0.2 bcid_after = tm.bcid;
    if (bcid_after != ((bcid_driven == 12'(CROSSINGS_PER_ORBIT - 1)) ? 12'd0 : bcid_driven + 12'd1))
      fail($sformatf("crossing after the pin has bcid %0d, expected it to count on from %0d", bcid_after, bcid_driven));
    repeat (3) @(posedge clk);
  endtask

  // first marks slot 2
  always @(posedge clk) if (!rst && slot_valid) begin
    #0.1;
    if (tm.first !== (tm.slot == 2'd2)) fail("first not on slot 2");
  end

  logic [1:0] sweep_settings [4] = '{2'd0, 2'd1, 2'd2, 2'd3};
  logic [31:0] rdata, orbit_before;
  logic [1:0] status;
  int l1a_seen = 0;
  logic [11:0] l1a_bcid;
  always @(posedge clk) if (tm.first && tm.l1a) begin l1a_seen++; l1a_bcid = tm.bcid; end

  // the crossing fields change only where a crossing starts, and xnum counts every crossing
  proc_timing_t tm_last;
  bit tm_watch = 1'b0;
  always @(posedge clk) begin
    #0.1;
    if (tm_watch && !rst && slot_valid) begin
      if (tm.slot != 2'd0 && {tm.bcid, tm.orbit, tm.xnum, tm.l1a} != {tm_last.bcid, tm_last.orbit, tm_last.xnum, tm_last.l1a})
        fail($sformatf("crossing fields changed in slot %0d", tm.slot));
      if (tm.slot == 2'd0 && tm.xnum != tm_last.xnum + 10'd1)
        fail($sformatf("xnum %0d after %0d at a crossing start", tm.xnum, tm_last.xnum));
    end
    tm_last = tm;
  end

  // bcid and l1a of every crossing, by the testbench's crossing count
  logic [11:0] bcid_at [16384];
  bit          l1a_at [16384];
  bit          seen_at [16384];
  always @(posedge clk) if (!rst && tm.first && crossing < 16384) begin
    bcid_at[crossing] = tm.bcid;
    l1a_at[crossing] = tm.l1a;
    seen_at[crossing] = 1'b1;
  end

  // pin high for one crossing, its edges skew_ns from the clk_proc edge that starts the crossing
  localparam real PERIOD = 8.3174;
  task automatic drive_pin(input bit which, input int at_crossing, input real skew_ns);
    wait (crossing == at_crossing - 1 && slot == 2'd2);
    #(PERIOD + skew_ns);
    if (which) l1a_pin = 1'b1; else bcr_pin = 1'b1;
    #(3 * PERIOD);
    if (which) l1a_pin = 1'b0; else bcr_pin = 1'b0;
  endtask

  // The timing receiver changes its pins 1.0 to 5.0 ns after the bunch clock edge, and the
  // clk_proc edge that starts a crossing follows that edge by 2.0 to 5.0 ns, so the pins move
  // from 4.5 ns before to 3.5 ns after that clk_proc edge with 0.5 ns of board skew. Every
  // setting must give one position for both. SAMPLE_SLOT 0 acts as the sample at the edge
  // that ends the pin crossing (ACCEPT_DELAY 3 of the readout), 1 to 3 one crossing earlier.
  task automatic slot_sweep(input logic [1:0] setting, input real skew_ns, input logic [11:0] offset);
    int bcr_crossing, l1a_crossing, early, found, accepts;
    logic [31:0] unused_data;
    logic [1:0] unused_status;
    early = (setting == 2'd0) ? 0 : 1;
    reg_access(1'b1, 16'h0008, 32'(setting), unused_data, unused_status);
    reg_access(1'b1, 16'h0004, 32'(offset), unused_data, unused_status);
    bcr_crossing = crossing + 4;
    l1a_crossing = bcr_crossing + 7;
    drive_pin(1'b0, bcr_crossing, skew_ns);
    drive_pin(1'b1, l1a_crossing, skew_ns);
    wait (crossing == l1a_crossing + 6);

    found = -1;
    for (int c = bcr_crossing; c < bcr_crossing + 6; c++)
      if (found < 0 && seen_at[c] && bcid_at[c] == offset + 12'd1) found = c;
    if (found != bcr_crossing + 3 - early)
      fail($sformatf("SAMPLE_SLOT %0d, pins %0.1f ns from the edge: bcr of crossing %0d numbered crossing %0d as %0d, expected crossing %0d",
                     setting, skew_ns, bcr_crossing, found, offset + 12'd1, bcr_crossing + 3 - early));

    accepts = 0;
    found = -1;
    for (int c = l1a_crossing; c < l1a_crossing + 6; c++)
      if (seen_at[c] && l1a_at[c]) begin accepts++; found = c; end
    if (accepts != 1 || found != l1a_crossing + 3 - early)
      fail($sformatf("SAMPLE_SLOT %0d, pins %0.1f ns from the edge: %0d accepts, the last in crossing %0d, expected one in %0d",
                     setting, skew_ns, accepts, found, l1a_crossing + 3 - early));
    else if (bcid_at[found] != offset + 12'd8)
      fail($sformatf("SAMPLE_SLOT %0d: accept at bcid %0d, expected %0d", setting, bcid_at[found], offset + 12'd8));
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst = 1'b0;
    reg_access(1'b0, 16'h0008, '0, rdata, status);
    if (rdata != 0) fail($sformatf("SAMPLE_SLOT %0d after power-up, expected 0", rdata));
    reg_access(1'b1, 16'h0004, 32'd100, rdata, status);
    reg_access(1'b1, 16'h0008, 32'd1, rdata, status);
    wait (slot == 2'd2);
    @(posedge clk);
    slot_valid <= 1'b1;
    repeat (6) @(posedge clk);
    tm_watch = 1'b1;

    // first bunch-counter reset: the crossing after next counts on from the offset, not yet locked
    pulse_pin(1'b0, 10);
    #1;
    if (tm.bcid != 12'd101) fail($sformatf("bcid %0d after the first reset, expected 101", tm.bcid));
    if (tm.bcid_locked) fail("locked after one reset");

    // a reset one orbit later is expected and locks
    pulse_pin(1'b0, 10 + CROSSINGS_PER_ORBIT);
    #1;
    if (tm.bcid != 12'd101) fail("bcid after the second reset");
    if (!tm.bcid_locked) fail("not locked after the expected reset");

    // an accept is flagged for one crossing
    pulse_pin(1'b1, 20 + CROSSINGS_PER_ORBIT);
    repeat (12) @(posedge clk);
    if (l1a_seen != 1) fail($sformatf("%0d accepts flagged, expected 1", l1a_seen));
    if (l1a_bcid != bcid_driven + 12'd2)
      fail($sformatf("accept flagged at bcid %0d, expected two crossings after %0d", l1a_bcid, bcid_driven));

    // orbit counts when bcid wraps
    orbit_before = tm.orbit;
    wait (tm.bcid == 12'(CROSSINGS_PER_ORBIT - 1));
    wait (tm.orbit_start);
    #1;
    if (tm.orbit != orbit_before + 1) fail("orbit did not count at bcid 0");

    // a reset at the wrong crossing unlocks and is counted
    pulse_pin(1'b0, crossing + 5);
    #1;
    if (tm.bcid_locked) fail("still locked after a misplaced reset");
    reg_access(1'b0, 16'h0018, '0, rdata, status);
    if (rdata != 1) fail($sformatf("mismatch count %0d, expected 1", rdata));

    // every setting with the pins at both ends of their window
    foreach (sweep_settings[i]) begin
      slot_sweep(sweep_settings[i], -4.5, 12'(200 + 20 * i));
      slot_sweep(sweep_settings[i], 3.5, 12'(210 + 20 * i));
    end
    reg_access(1'b1, 16'h0004, 32'd100, rdata, status);

    // configuration survives rst, counters do not
    tm_watch = 1'b0;
    rst = 1'b1;
    repeat (3) @(posedge clk);
    rst = 1'b0;
    reg_access(1'b0, 16'h0004, '0, rdata, status);
    if (rdata != 100) fail("offset lost in rst");
    reg_access(1'b0, 16'h0014, '0, rdata, status);
    if (rdata != 0) fail("reset count kept through rst");
    reg_access(1'b1, 16'h000C, 32'd1, rdata, status);
    if (status != REG_DECODE) fail("write to a read-only register accepted");
    reg_access(1'b0, 16'h0100, '0, rdata, status);
    if (status != REG_DECODE) fail("unused address answered");

    if (errors == 0) $display("PASS tb_proc_timing");
    else $display("FAIL tb_proc_timing, %0d errors", errors);
    $finish;
  end

endmodule
