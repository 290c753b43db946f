module param_commit
  import awash_pkg::*;
#(
  parameter int NUM_BLOCKS = NUM_PROC_BLOCKS,
  parameter int DRAIN_CROSSINGS = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  proc_timing_t tm,
  output param_ctl_t   param_ctl,
  input  logic         copy_done [NUM_BLOCKS],
  input  reg_req_t     reg_req,
  output reg_rsp_t     reg_rsp
);

  typedef enum logic [1:0] {IDLE, ARMED, DRAIN, COPY} state_t;

  // the set select, the sequence numbers and the commit state are never reset
  // by rst, so a clk_proc reset cannot bring back an older set
  state_t      state = IDLE;
  logic        active = 1'b0;
  logic [15:0] active_seq = '0;
  logic [15:0] pending_seq = '0;
  logic [31:0] switch_orbit = '0;
  logic [5:0]  drain_count = '0;
  logic [2:0]  copy_wait = '0;
  logic        copy_start = 1'b0;
  logic        load_defaults = 1'b0;
  logic [31:0] commit_count = '0;

  logic all_done;
  logic pending;

  always_comb begin
    all_done = 1'b1;
    for (int i = 0; i < NUM_BLOCKS; i++)
      all_done &= copy_done[i];
  end

  assign pending = state != IDLE;

  assign param_ctl.active        = active;
  assign param_ctl.pending       = pending;
  assign param_ctl.copy_start    = copy_start;
  assign param_ctl.load_defaults = load_defaults;

  // A commit that arrives in the cycle of the switch point is taken at once, so the
  // cut-off is the last slot of crossing 3562 on the clk_proc bus, two register
  // stages ahead of this input.
  logic commit_write;
  logic switch_point;

  // rst rises between clock edges and could split a commit between the bits of the
  // state and the sequence number, or an answer, so commits and requests are held only
  // once rst_q has taken it
  logic rst_q = 1'b1;
  logic commit_held;

  always_ff @(posedge clk)
    rst_q <= rst;

  assign commit_held  = rst && rst_q;
  assign commit_write = reg_req.req && !commit_held && reg_req.we && reg_req.addr[15:2] == 14'h0 && state == IDLE
                        && reg_req.wdata[15:0] != active_seq;
  assign switch_point = tm.first && tm.bcid == 12'(CROSSINGS_PER_ORBIT - 1) && all_done;

  // The switch itself acts in its cycle on the set select and the state. The sequence
  // number, the switch orbit and the commit count follow a cycle later from registers,
  // so that the switch decode drives few enables; a read in that cycle is answered with
  // the values that the switch loads.
  logic        switched = 1'b0;
  logic [15:0] switched_seq;
  logic [31:0] orbit_q;

  // the sequence number of a switch in this cycle, loaded in every cycle without an enable
  always_ff @(posedge clk) begin
    orbit_q      <= tm.orbit;
    switched_seq <= (state == ARMED) ? pending_seq : reg_req.wdata[15:0];
    if (switched) begin
      active_seq   <= switched_seq;
      switch_orbit <= orbit_q + 32'd1;
      commit_count <= commit_count + 32'd1;
    end
  end

  // commit sequence
  always_ff @(posedge clk) begin
    copy_start <= 1'b0;
    switched   <= 1'b0;
    if (commit_write)
      pending_seq <= reg_req.wdata[15:0];

    case (state)
      IDLE:
        if (commit_write && switch_point) begin
          active       <= !active;
          switched     <= 1'b1;
          drain_count  <= '0;
          state        <= DRAIN;
        end else if (commit_write) begin
          state <= ARMED;
        end
      // a default load still being written delays the switch to a later orbit
      ARMED:
        if (switch_point) begin
          active       <= !active;
          switched     <= 1'b1;
          drain_count  <= '0;
          state        <= DRAIN;
        end
      DRAIN:
        if (tm.first) begin
          drain_count <= drain_count + 6'd1;
          if (drain_count == 6'(DRAIN_CROSSINGS - 1)) begin
            copy_start <= 1'b1;
            copy_wait  <= '0;
            state      <= COPY;
          end
        end
      // the copy pulse and the done flags each pass a register per unit
      COPY:
        if (copy_wait != 3'd7)
          copy_wait <= copy_wait + 3'd1;
        else if (all_done)
          state <= IDLE;
    endcase
  end

  // registers; a request during rst is neither answered nor performed, while the
  // commit state above runs on through the reset
  always_ff @(posedge clk) begin
    reg_rsp       <= '0;
    load_defaults <= 1'b0;
    if (commit_held) begin
      reg_rsp <= '0;
    end else if (reg_req.req) begin
      reg_rsp.ack <= 1'b1;
      case (reg_req.addr[15:2])
        14'h0: begin
          if (reg_req.we && pending && reg_req.wdata[15:0] != pending_seq)
            reg_rsp.status <= REG_RETRY;
          reg_rsp.rdata <= {16'd0, pending ? pending_seq : active_seq};
        end
        // in the cycle after a switch these three read the values that the switch loads
        14'h1: begin
          if (reg_req.we) reg_rsp.status <= REG_DECODE;
          reg_rsp.rdata <= {16'd0, switched ? switched_seq : active_seq};
        end
        14'h2: begin
          if (reg_req.we) reg_rsp.status <= REG_DECODE;
          reg_rsp.rdata <= {28'd0, state, active, pending};
        end
        14'h3: begin
          if (reg_req.we) reg_rsp.status <= REG_DECODE;
          reg_rsp.rdata <= switched ? orbit_q + 32'd1 : switch_orbit;
        end
        14'h4: begin
          if (reg_req.we) reg_rsp.status <= REG_DECODE;
          reg_rsp.rdata <= switched ? commit_count + 32'd1 : commit_count;
        end
        14'h5: begin
          if (!reg_req.we)
            reg_rsp.status <= REG_DECODE;
          else if (pending)
            reg_rsp.status <= REG_RETRY;
          else
            load_defaults <= reg_req.wdata[0];
        end
        default: reg_rsp.status <= REG_DECODE;
      endcase
    end
  end

endmodule
