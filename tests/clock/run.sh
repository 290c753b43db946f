#!/usr/bin/env bash
# runs every clock testbench in Verilator and Icarus; build products in build/clock/tests
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/clock/tests
mkdir -p "$out"
rtl=$root/rtl
models="$rtl/sim/ecp5/EHXPLLL.v $rtl/sim/ecp5/ECLKSYNCB.v $rtl/sim/ecp5/ECLKBRIDGECS.v $rtl/sim/ecp5/CLKDIVF.v"
clock="$rtl/pkg/awash_pkg.sv $rtl/clock/reset_sync.sv $rtl/clock/bit_sync.sv $rtl/clock/divider_check.sv $rtl/clock/divider_sync.sv"

declare -A sources plusargs
sources[tb_ecp5_io]="$rtl/sim/ecp5/CLKDIVF.v $rtl/sim/ecp5/ODDRX2F.v $rtl/sim/ecp5/IDDRX2F.v $rtl/sim/ecp5/DELAYF.v"
sources[tb_delayf_taps]="$rtl/sim/ecp5/DELAYF.v"
sources[tb_divider_phase]="$clock $models"
plusargs[tb_divider_phase]="+ecp5_pll_lock_ns=5000"
sources[tb_proc_timing]="$rtl/pkg/awash_pkg.sv $rtl/clock/proc_timing.sv"
sources[tb_recovery_budget]="$clock $rtl/clock/clock_supervisor.sv"
sources[tb_lock_retry]="$clock $rtl/clock/clock_supervisor.sv"
sources[tb_clock_recovery]="$clock $rtl/clock/clock_supervisor.sv $rtl/clock/clock_tree.sv $models"
plusargs[tb_clock_recovery]="+ecp5_pll_lock_ns=30000"

passed=0
failed=0
for tb in tb_ecp5_io tb_delayf_taps tb_divider_phase tb_proc_timing tb_recovery_budget tb_lock_retry tb_clock_recovery; do
  src="${sources[$tb]} $root/tests/clock/$tb.sv"
  args=${plusargs[$tb]:-}

  # verilator
  log=$out/$tb.verilator.log
  if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3 \
       --top-module "$tb" -Mdir "$out/$tb.vl" $src > "$out/$tb.verilator.build.log" 2>&1 \
     && timeout 1200 "$out/$tb.vl/V$tb" $args > "$log" 2>&1 && grep -q "^PASS $tb" "$log"; then
    passed=$((passed + 1)); echo "pass $tb verilator"
  else
    failed=$((failed + 1)); echo "FAIL $tb verilator, see $log"
  fi

  # icarus
  log=$out/$tb.icarus.log
  if iverilog -g2012 -s "$tb" -o "$out/$tb.vvp" $src > "$out/$tb.icarus.build.log" 2>&1 \
     && timeout 2400 vvp -n "$out/$tb.vvp" $args > "$log" 2>&1 && grep -q "^PASS $tb" "$log"; then
    passed=$((passed + 1)); echo "pass $tb icarus"
  else
    failed=$((failed + 1)); echo "FAIL $tb icarus, see $log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
