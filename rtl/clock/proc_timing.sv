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
  logic bcr_taken, l1a_taken, bcr_held, l1a_held;
  logic sample_now;

  always_ff @(posedge clk) begin
    bcr_in <= bcr_pin;
    l1a_in <= l1a_pin;
  end

  assign sample_now = slot_valid && slot_proc == ((sample_slot == 2'd0) ? 2'd1 : (sample_slot == 2'd3) ? 2'd2 : sample_slot);

  // crossing counters
  logic        running;
  logic [11:0] next_bcid, offset_next;
  logic        next_is_zero, offset_next_is_zero;
  logic        bcr_prev, l1a_prev, bcr_expected;
  logic [31:0] bcr_count, bcr_miss_count, l1a_count;

  // A pin taken in crossing N acts on crossing N + 2, so that the early timing below is a
  // register whatever SAMPLE_SLOT is. The count is unchanged, because N + 2 gets the
  // offset plus one, as it would have counted from an offset loaded into N + 1.
  always_ff @(posedge clk) begin
    offset_next         <= (bcr_offset == 12'(CROSSINGS_PER_ORBIT - 1)) ? 12'd0 : bcr_offset + 12'd1;
    offset_next_is_zero <= bcr_offset == 12'(CROSSINGS_PER_ORBIT - 1);
  end

  // early timing, one cycle ahead of tm, every field from a register
  proc_timing_t tm_e;
  logic [1:0]   slot_e, slot_q;

  initial begin
    slot_e = 2'd0;
    slot_q = 2'd0;
  end

  // the slot and the crossing start run through rst, like the divider they follow, so that
  // tm.first marks slot 2 from the first cycle after rst
  logic first_e;

  initial first_e = 1'b0;

  always_ff @(posedge clk) begin
    slot_e  <= (slot_proc == 2'd0) ? 2'd2 : slot_proc - 2'd1;
    slot_q  <= slot_e;
    first_e <= slot_valid && slot_proc == 2'd0;
  end

  // the crossing after the current one, prepared while tm_e holds the current one
  always_ff @(posedge clk) begin
    next_bcid    <= (tm_e.bcid == 12'(CROSSINGS_PER_ORBIT - 1)) ? 12'd0 : tm_e.bcid + 12'd1;
    next_is_zero <= tm_e.bcid == 12'(CROSSINGS_PER_ORBIT - 1);
    bcr_expected <= running && tm_e.bcid == bcr_offset;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tm_e <= '0;
      running <= 1'b0;
      bcr_taken <= 1'b0;
      l1a_taken <= 1'b0;
      bcr_prev <= 1'b0;
      l1a_prev <= 1'b0;
      bcr_count <= '0;
      bcr_miss_count <= '0;
      l1a_count <= '0;
    end else begin
      // new crossing on the edge before the one that starts slot 0
      if (first_e) begin
        running <= 1'b1;
        tm_e.bcid        <= bcr_prev ? offset_next : next_bcid;
        tm_e.orbit       <= (bcr_prev ? offset_next_is_zero : next_is_zero) ? tm_e.orbit + 1'b1 : tm_e.orbit;
        tm_e.orbit_start <= bcr_prev ? offset_next_is_zero : next_is_zero;
        tm_e.xnum        <= tm_e.xnum + 10'd1;
        tm_e.l1a         <= l1a_prev;
        if (bcr_prev) begin
          tm_e.bcid_locked <= bcr_expected;
          bcr_count <= bcr_count + 1'b1;
          if (!bcr_expected && tm_e.bcid_locked && bcr_miss_count != '1)
            bcr_miss_count <= bcr_miss_count + 1'b1;
        end
        if (l1a_prev) l1a_count <= l1a_count + 1'b1;
      end

      // pins of this crossing, passed on at its last slot
      if (slot_valid && slot_proc == 2'd2) begin
        bcr_prev  <= (sample_slot == 2'd0) ? bcr_held : sample_now ? bcr_in : bcr_taken;
        l1a_prev  <= (sample_slot == 2'd0) ? l1a_held : sample_now ? l1a_in : l1a_taken;
        bcr_taken <= 1'b0;
        l1a_taken <= 1'b0;
      end else if (sample_now) begin
        bcr_taken <= bcr_in;
        l1a_taken <= l1a_in;
      end
    end
  end

  // SAMPLE_SLOT 0 takes the level at the slot 1 edge, where setup and hold are both positive,
  // and holds it one crossing, so that it acts where the edge that ends its crossing would put it
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bcr_held <= 1'b0;
      l1a_held <= 1'b0;
    end else if (slot_valid && slot_proc == 2'd2) begin
      bcr_held <= bcr_taken;
      l1a_held <= l1a_taken;
    end
  end

  proc_timing_t tm_q;

  always_comb begin
    tm_early = tm_e;
    tm_early.first = first_e;
    tm_early.slot = slot_e;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) tm_q <= '0;
    else     tm_q <= tm_early;

  always_comb begin
    tm = tm_q;
    tm.slot = slot_q;
  end

  // register block. rst rises between clock edges and could split a write between the
  // bits of a register, so writes are held only once rst_q has taken it.
  logic rst_q = 1'b1;
  logic write_held;

  always_ff @(posedge clk)
    rst_q <= rst;

  assign write_held = rst && rst_q;

  always_ff @(posedge clk) begin
    if (reg_req.req && reg_req.we && !write_held) begin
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
