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

  // DELAY cycles behind the shared tm, never ahead of it
  proc_timing_t tm_pipe   [DELAY+1];
  logic [1:0]   slot_pipe [DELAY+1];

  // cleared with the unit, as the shared tm is, so that a unit whose clock has stopped
  // does not hold a stale crossing
  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i <= DELAY; i++)
        tm_pipe[i] <= '0;
    end else begin
      tm_pipe[0] <= tm_early;
      for (int i = 1; i <= DELAY; i++)
        tm_pipe[i] <= tm_pipe[i-1];
    end
  end

  // the slot runs on through reset
  (* keep *)
  always_ff @(posedge clk) begin
    slot_pipe[0] <= tm_early.slot;
    for (int i = 1; i <= DELAY; i++)
      slot_pipe[i] <= slot_pipe[i-1];
  end

  (* keep *)
  always_ff @(posedge clk) param_ctl <= param_ctl_early;

  always_comb begin
    tm      = tm_pipe[DELAY];
    tm.slot = slot_pipe[DELAY];
  end

endmodule
