#!/bin/sh
# unit testbenches of timing_copy, reg_decode and param_commit with verilator
set -e
cd "$(dirname "$0")/../../.."
out=build/core/sim
rtl=${RTL_DIR:-rtl}
mkdir -p $out
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --Mdir $out/obj_tb_timing_copy \
  --top-module tb_timing_copy rtl/pkg/awash_pkg.sv $rtl/core/timing_copy.sv tests/unit/core/tb_timing_copy.sv \
  > $out/build_tb_timing_copy.log 2>&1 || { echo "FAIL tb_timing_copy: build failed, see $out/build_tb_timing_copy.log"; exit 1; }
timeout 600 $out/obj_tb_timing_copy/Vtb_timing_copy "$@" > $out/tb_timing_copy.log 2>&1 || true
tail -n 3 $out/tb_timing_copy.log
grep -q "^PASS" $out/tb_timing_copy.log || { echo "FAIL tb_timing_copy"; exit 1; }
echo "PASS tb_timing_copy"

# every failing case must be listed with its first message in known_misses.txt, and every
# listed case must fail with that message
for tb in tb_reg_decode tb_param_commit; do
  unit=${tb#tb_}
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --Mdir $out/obj_$tb \
    --top-module $tb rtl/pkg/awash_pkg.sv $rtl/core/$unit.sv tests/unit/core/$tb.sv \
    > $out/build_$tb.log 2>&1 || { echo "FAIL $tb: build failed, see $out/build_$tb.log"; exit 1; }
  timeout 120 $out/obj_$tb/V$tb > $out/$tb.log 2>&1 || true
  grep "^info: " $out/$tb.log || true
  grep "^DONE" $out/$tb.log > /dev/null || { echo "FAIL $tb: no end of run in $out/$tb.log"; exit 1; }
  grep "^MISS " $out/$tb.log | sed 's/^MISS //' | sort > $out/$tb.misses
  grep "^$tb " tests/unit/core/known_misses.txt | sed "s/^$tb //; s/ | .*//" | sort > $out/$tb.listed
  grep "^$tb: " $out/$tb.log
  if ! diff $out/$tb.listed $out/$tb.misses > $out/$tb.diff; then
    sed 's/^</listed, not seen:/; s/^>/failed, not listed:/' $out/$tb.diff | grep ":"
    echo "FAIL $tb"
    exit 1
  fi
  sed "s/^/KNOWN MISS $tb /" $out/$tb.listed
  echo "PASS $tb"
done
