#!/bin/sh
# build and run the eth_port testbenches with verilator
set -e
cd "$(dirname "$0")/../../.."
out=build/eth/sim
rtl=${RTL_DIR:-rtl}
mkdir -p $out
sources="rtl/pkg/awash_pkg.sv $rtl/eth/eth_pkg.sv $(ls $rtl/eth/*.sv | grep -v eth_pkg.sv | tr '\n' ' ')"
cells="rtl/sim/bram_check.sv rtl/sim/ecp5/IDDRX1F.v rtl/sim/ecp5/ODDRX1F.v"
status=0
for tb in ${TESTBENCHES:-tb_eth_port tb_eth_reg_bridge tb_eth_rx_mac tb_eth_link tb_eth_async_fifo}; do
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --Mdir $out/obj_$tb \
    --top-module $tb $sources $cells tests/unit/eth/$tb.sv > $out/build_$tb.log 2>&1 || {
    echo "FAIL $tb: build failed, see $out/build_$tb.log"; exit 1; }
  rm -f $out/$tb.frames
  timeout 1200 $out/obj_$tb/V$tb +frames=$out/$tb.frames "$@" > $out/$tb.log 2>&1 || true
  tail -n 3 $out/$tb.log
  case $tb in
    # every failing case must be listed with its first message in known_misses.txt, and every
    # listed case must fail with that message
    tb_eth_reg_bridge)
      grep "^info: " $out/$tb.log || true
      if ! grep -q "^DONE" $out/$tb.log; then
        echo "FAIL $tb: no end of run in $out/$tb.log"
        status=1
        continue
      fi
      grep "^MISS " $out/$tb.log | sed 's/^MISS //' | sort > $out/$tb.misses
      grep "^$tb " tests/unit/eth/known_misses.txt | sed "s/^$tb //; s/ | .*//" | sort > $out/$tb.listed
      grep "^$tb: " $out/$tb.log || true
      if diff $out/$tb.listed $out/$tb.misses > $out/$tb.diff; then
        sed "s/^/KNOWN MISS $tb /" $out/$tb.listed
        echo "PASS $tb"
      else
        sed 's/^</listed, not seen:/; s/^>/failed, not listed:/' $out/$tb.diff | grep ":"
        echo "FAIL $tb, see $out/$tb.log"
        status=1
      fi ;;
    *)
      grep -q "^PASS" $out/$tb.log || { echo "FAIL $tb, see $out/$tb.log"; status=1; } ;;
  esac
done

# responses and readout packets decoded by the host-side reference
case " ${TESTBENCHES:-tb_eth_port} " in
  *" tb_eth_port "*)
    python3 tests/unit/eth/check_frames.py $out/tb_eth_port.frames > $out/check_frames.log 2>&1 || status=1
    tail -n 2 $out/check_frames.log ;;
esac
exit $status
