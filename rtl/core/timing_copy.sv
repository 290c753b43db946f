module timing_copy
  import awash_pkg::*;
#(
  parameter int DELAY = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  proc_timing_t tm_early,
  input  param_ctl_t   param_ctl_early,
  output proc_timing_t tm,
  output param_ctl_t   param_ctl
);

  // DELAY cycles behind the shared tm, never ahead of it. Each stage is a register of its own
  // generate block, because yosys drops keep on a process that writes an unpacked array in a
  // loop and then merges the equal stages of every copy into one.
  proc_timing_t tm_stage   [DELAY+1];
  logic [1:0]   slot_stage [DELAY+1];

  for (genvar i = 0; i <= DELAY; i++) begin : g_stage
    proc_timing_t tm_in, tm_q;
    logic [1:0]   slot_in, slot_q;

    if (i == 0) begin : g_first
      assign tm_in   = tm_early;
      assign slot_in = tm_early.slot;
    end else begin : g_next
      assign tm_in   = tm_stage[i-1];
      assign slot_in = slot_stage[i-1];
    end

    // cleared with the unit, as the shared tm is, so that a unit whose clock has stopped
    // does not hold a stale crossing
    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) tm_q <= '0;
      else     tm_q <= tm_in;
    end

    // the slot runs on through reset
    (* keep *)
    always_ff @(posedge clk) slot_q <= slot_in;

    assign tm_stage[i]   = tm_q;
    assign slot_stage[i] = slot_q;
  end

  (* keep *)
  always_ff @(posedge clk) param_ctl <= param_ctl_early;

  initial param_ctl = '0;

  always_comb begin
    tm      = tm_stage[DELAY];
    tm.slot = slot_stage[DELAY];
  end

endmodule
