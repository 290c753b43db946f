module proc_timing
  import awash_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   slot_proc,
  input  logic         slot_valid,
  input  logic         bcr_pin,
  input  logic         l1a_pin,
  output proc_timing_t tm,
  output proc_timing_t tm_early,
  input  reg_req_t     reg_req,
  output reg_rsp_t     reg_rsp
);

  // configuration, kept through rst
  logic [11:0] bcr_offset = 12'd0;
  logic [1:0]  sample_slot = 2'd0;

  // pins, one register each, then taken at the configured slot
  (* syn_useioff = 1 *) logic bcr_in, l1a_in;
  logic bcr_taken, l1a_taken;
  logic sample_now;

  always_ff @(posedge clk) begin
    bcr_in <= bcr_pin;
    l1a_in <= l1a_pin;
  end

  assign sample_now = slot_valid && slot_proc == ((sample_slot == 2'd3) ? 2'd2 : sample_slot);

  // crossing counters
  logic [11:0] bcid;
  logic [31:0] orbit;
  logic [9:0]  xnum;
  logic        locked;
  logic        running;
  logic [11:0] next_bcid, new_bcid;
  logic        bcr_now, l1a_now, bcr_expected;
  logic [31:0] bcr_count, bcr_miss_count, l1a_count;

  // bcid changes once a crossing, so the next value is prepared a cycle ahead
  always_ff @(posedge clk) begin
    next_bcid <= (bcid == 12'(CROSSINGS_PER_ORBIT - 1)) ? 12'd0 : bcid + 12'd1;
    bcr_expected <= running && ((bcid == 12'(CROSSINGS_PER_ORBIT - 1)) ? 12'd0 : bcid + 12'd1) == bcr_offset;
  end

  assign bcr_now = sample_now ? bcr_in : bcr_taken;
  assign l1a_now = sample_now ? l1a_in : l1a_taken;
  assign new_bcid = bcr_now ? bcr_offset : next_bcid;

  // The slot runs through rst, like the divider it follows, so that a unit can keep its own
  // copy of the slot one cycle ahead of tm without a decode on the shared net.
  proc_timing_t tm_q;
  logic [1:0]   slot_q;

  initial slot_q = 2'd0;

  always_ff @(posedge clk) slot_q <= (slot_proc == 2'd2) ? 2'd0 : slot_proc + 2'd1;

  always_comb begin
    tm = tm_q;
    tm.slot = slot_q;
  end

  // next value of tm, so that the per-unit copies registered from it line up with tm
  proc_timing_t tm_d;

  always_comb begin
    tm_d = tm_q;
    tm_d.first = slot_valid && slot_proc == 2'd1;
    if (tm_q.first) begin
      tm_d.bcid        = new_bcid;
      tm_d.orbit       = (new_bcid == 12'd0) ? orbit + 1'b1 : orbit;
      tm_d.xnum        = xnum + 10'd1;
      tm_d.bcid_locked = bcr_now ? bcr_expected : locked;
      tm_d.orbit_start = new_bcid == 12'd0;
      tm_d.l1a         = l1a_now;
    end
  end

  always_comb begin
    tm_early = rst ? '0 : tm_d;
    tm_early.slot = (slot_proc == 2'd2) ? 2'd0 : slot_proc + 2'd1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tm_q <= '0;
      bcid <= 12'd0;
      orbit <= '0;
      xnum <= '0;
      locked <= 1'b0;
      running <= 1'b0;
      bcr_taken <= 1'b0;
      l1a_taken <= 1'b0;
      bcr_count <= '0;
      bcr_miss_count <= '0;
      l1a_count <= '0;
    end else begin
      tm_q <= tm_d;

      if (sample_now) begin
        bcr_taken <= bcr_in;
        l1a_taken <= l1a_in;
      end

      // new crossing on the edge that starts slot 0
      if (tm.first) begin
        running <= 1'b1;
        bcid <= new_bcid;
        xnum <= xnum + 10'd1;
        if (new_bcid == 12'd0) orbit <= orbit + 1'b1;
        if (bcr_now) begin
          locked <= bcr_expected;
          bcr_count <= bcr_count + 1'b1;
          if (!bcr_expected && locked && bcr_miss_count != '1) bcr_miss_count <= bcr_miss_count + 1'b1;
        end
        if (l1a_now) l1a_count <= l1a_count + 1'b1;

        bcr_taken <= 1'b0;
        l1a_taken <= 1'b0;
      end
    end
  end

  // register block
  always_ff @(posedge clk) begin
    if (reg_req.req && reg_req.we && !rst) begin
      case (reg_req.addr[15:2])
        14'h01: bcr_offset <= reg_req.wdata[11:0];
        14'h02: sample_slot <= reg_req.wdata[1:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_rsp <= '0;
    end else begin
      reg_rsp <= '0;
      if (reg_req.req) begin
        reg_rsp.ack <= 1'b1;
        reg_rsp.status <= REG_OK;
        case (reg_req.addr[15:2])
          14'h00: if (reg_req.we) reg_rsp.status <= REG_DECODE;
                  else reg_rsp.rdata <= {28'd0, slot_proc, slot_valid, tm.bcid_locked};
          14'h01: reg_rsp.rdata <= {20'd0, bcr_offset};
          14'h02: reg_rsp.rdata <= {30'd0, sample_slot};
          14'h03: if (reg_req.we) reg_rsp.status <= REG_DECODE; else reg_rsp.rdata <= tm.orbit;
          14'h04: if (reg_req.we) reg_rsp.status <= REG_DECODE; else reg_rsp.rdata <= {20'd0, tm.bcid};
          14'h05: if (reg_req.we) reg_rsp.status <= REG_DECODE; else reg_rsp.rdata <= bcr_count;
          14'h06: if (reg_req.we) reg_rsp.status <= REG_DECODE; else reg_rsp.rdata <= bcr_miss_count;
          14'h07: if (reg_req.we) reg_rsp.status <= REG_DECODE; else reg_rsp.rdata <= l1a_count;
          default: reg_rsp.status <= REG_DECODE;
        endcase
      end
    end
  end

endmodule
