`timescale 1ns / 1ps
// Behavioral PLL. The VCO runs CLKFB_DIV * CLKOP_DIV periods per CLKI_DIV
// reference periods (feedback from CLKOP), re-timed at every CLKI_DIV-th
// reference edge, so CLKOP rises on that edge. Output phase follows
// CPHASE - (DIV - 1) + FPHASE / 8 VCO periods, relative to CLKOP.
// LOCK rises after a lock time of steady reference (plusarg
// +ecp5_pll_lock_ns=N, default 20000 ns; +ecp5_pll_relock_ns=N for every lock
// after the first, default the same) and falls when the reference period
// moves by more than 0.5 % or two reference periods pass without an edge. The
// VCO then keeps running at its last period, as a real VCO would drift on.
// RST stops every output and clears LOCK, with PLLRST_ENA = "ENABLED" only, as
// the PLL generators set it for a used RST. STDBY does the same whatever
// STDBY_ENABLE says, so a design can rely on neither reading of the two fuses.
// The outputs restart on the next reference edge after either is released.
/* verilator lint_off ZERODLY */
module EHXPLLL (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);
  parameter CLKI_DIV = 1;
  parameter CLKFB_DIV = 1;
  parameter CLKOP_DIV = 8;
  parameter CLKOS_DIV = 8;
  parameter CLKOS2_DIV = 8;
  parameter CLKOS3_DIV = 8;
  parameter CLKOP_ENABLE = "ENABLED";
  parameter CLKOS_ENABLE = "DISABLED";
  parameter CLKOS2_ENABLE = "DISABLED";
  parameter CLKOS3_ENABLE = "DISABLED";
  parameter CLKOP_CPHASE = 0;
  parameter CLKOS_CPHASE = 0;
  parameter CLKOS2_CPHASE = 0;
  parameter CLKOS3_CPHASE = 0;
  parameter CLKOP_FPHASE = 0;
  parameter CLKOS_FPHASE = 0;
  parameter CLKOS2_FPHASE = 0;
  parameter CLKOS3_FPHASE = 0;
  parameter FEEDBK_PATH = "CLKOP";
  parameter CLKOP_TRIM_POL = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA = "DIVA";
  parameter OUTDIVIDER_MUXB = "DIVB";
  parameter OUTDIVIDER_MUXC = "DIVC";
  parameter OUTDIVIDER_MUXD = "DIVD";
  parameter PLL_LOCK_MODE = 0;
  parameter PLL_LOCK_DELAY = 200;
  parameter STDBY_ENABLE = "DISABLED";
  parameter REFIN_RESET = "DISABLED";
  parameter SYNC_ENABLE = "DISABLED";
  parameter INT_LOCK_STICKY = "ENABLED";
  parameter DPHASE_SOURCE = "DISABLED";
  parameter PLLRST_ENA = "DISABLED";
  parameter INTFB_WAKE = "DISABLED";

  // vco steps of an eighth of a period only where a fine phase needs them
  localparam integer FINE = (CLKOP_FPHASE == 0 && CLKOS_FPHASE == 0 && CLKOS2_FPHASE == 0 && CLKOS3_FPHASE == 0) ? 1 : 8;
  localparam integer STEPS = FINE * CLKFB_DIV * CLKOP_DIV;

  // phase of each output in eighths of a VCO period, relative to CLKOP
  localparam integer OP_STEPS  = FINE * (CLKOP_CPHASE - CLKOP_DIV + 1) + CLKOP_FPHASE * FINE / 8;
  localparam integer OS_STEPS  = FINE * (CLKOS_CPHASE - CLKOS_DIV + 1) + CLKOS_FPHASE * FINE / 8 - OP_STEPS;
  localparam integer OS2_STEPS = FINE * (CLKOS2_CPHASE - CLKOS2_DIV + 1) + CLKOS2_FPHASE * FINE / 8 - OP_STEPS;
  localparam integer OS3_STEPS = FINE * (CLKOS3_CPHASE - CLKOS3_DIV + 1) + CLKOS3_FPHASE * FINE / 8 - OP_STEPS;

  longint lock_ps, first_lock_ps, relock_ps;
  integer lock_ns, relock_ns;
  bit     locked_once = 1'b0;
  initial begin
    lock_ns = 20000;
    if ($value$plusargs("ecp5_pll_lock_ns=%d", lock_ns)) ;
    relock_ns = lock_ns;
    if ($value$plusargs("ecp5_pll_relock_ns=%d", relock_ns)) ;
    first_lock_ps = longint'(lock_ns) * 1000;
    relock_ps = longint'(relock_ns) * 1000;
    lock_ps = first_lock_ps;
  end


  // $realtime goes through a real variable because one simulator truncates it in an expression
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  wire halt = (RST === 1'b1 && PLLRST_ENA == "ENABLED") || STDBY === 1'b1;

  // reference measurement
  integer ref_count = 0;
  longint align_time = -1;
  longint align_period = 0;
  longint steady_since = 0;
  longint elapsed;
  bit     align_pending = 1'b0;
  bit     free_running = 1'b0;
  reg     lock_reg = 1'b0;

  always @(posedge CLKI or posedge halt) begin
    if (halt) begin
      ref_count = 0;
      align_time = -1;
      align_period = 0;
      align_pending = 1'b0;
      free_running = 1'b0;
      lock_reg = 1'b0;
    end else if (ref_count + 1 >= CLKI_DIV) begin
      ref_count = 0;
      if (align_time >= 0) begin
        elapsed = now_ps() - align_time;
        if (align_period == 0 || elapsed * 1000 > align_period * 1005 ||
            elapsed * 1000 < align_period * 995) begin
          steady_since = now_ps();
          lock_reg = 1'b0;
        end else if (now_ps() - steady_since >= lock_ps) begin
          lock_reg = 1'b1;
          locked_once = 1'b1;
          lock_ps = relock_ps;
        end
        align_period = elapsed;
      end
      align_time = now_ps();
      align_pending = 1'b1;
      free_running = 1'b0;
    end else begin
      ref_count = ref_count + 1;
    end
  end

  // missing reference
  initial forever begin
    if (align_period > 0) begin
      #((align_period / 4) / 1000.0);
      if (align_time >= 0 && now_ps() - align_time > 2 * align_period) begin
        lock_reg = 1'b0;
        if (!halt) free_running = 1'b1;
      end
    end else begin
      #10;
    end
  end

  // vco
  longint tick = 0;
  longint period;
  integer step;
  reg op = 1'b0, os = 1'b0, os2 = 1'b0, os3 = 1'b0;

  function automatic bit high(longint t, integer offset, integer div);
    longint position;
    begin
      position = (t - longint'(offset)) % longint'(FINE * div);
      if (position < 0) position = position + FINE * div;
      high = 2 * position < FINE * div;
    end
  endfunction

  initial forever begin
    wait (align_pending || free_running);
    align_pending = 1'b0;
    period = align_period;
    if (period == 0 || halt) begin
      {op, os, os2, os3} = 4'b0;
      free_running = 1'b0;
    end else begin
      tick = (tick + longint'(STEPS) - 1) / longint'(STEPS) * longint'(STEPS);
      for (step = 0; step < STEPS; step = step + 1) begin
        if (align_pending || halt) break;
        op  = high(tick, 0, CLKOP_DIV);
        os  = high(tick, OS_STEPS, CLKOS_DIV);
        os2 = high(tick, OS2_STEPS, CLKOS2_DIV);
        os3 = high(tick, OS3_STEPS, CLKOS3_DIV);
        tick = tick + 1;
        #(((step + 1) * period / STEPS - step * period / STEPS) / 1000.0);
      end
      if (halt) {op, os, os2, os3} = 4'b0;
    end
  end

  assign CLKOP  = op  & (CLKOP_ENABLE == "ENABLED");
  assign CLKOS  = os  & (CLKOS_ENABLE == "ENABLED");
  assign CLKOS2 = os2 & (CLKOS2_ENABLE == "ENABLED");
  assign CLKOS3 = os3 & (CLKOS3_ENABLE == "ENABLED");
  assign LOCK = lock_reg & !halt;
  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

endmodule
