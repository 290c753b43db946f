#!/bin/sh
# Plants one fault at a time in a copy of rtl/frontend and checks that run.sh fails on it.
# FRONTEND_BUILD names the build directory (default build/frontend), MUTANT_JOBS the number
# of mutants run side by side (default 2).
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FRONTEND_BUILD:-$root/build/frontend}
work=$build/mutants
jobs=${MUTANT_JOBS:-2}
mkdir -p "$work"

plant() {
  name=$1 file=$2 from=$3 to=$4
  rm -rf "$work/$name" "$work/$name.result"
  mkdir -p "$work/$name"
  cp "$root"/rtl/frontend/*.sv "$work/$name/"
  if ! grep -qF -- "$from" "$work/$name/$file"; then
    echo "$name: pattern not found, mutant not built" > "$work/$name.result"
    return
  fi
  python3 - "$work/$name/$file" "$from" "$to" <<'EOF'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
EOF
  if FRONTEND_BUILD="$work/$name.build" "$root/tests/unit/frontend/run.sh" "$work/$name" > "$work/$name.log" 2>&1; then
    echo "$name: not detected" > "$work/$name.result"
  else
    echo "$name: detected ($(grep -E 'FAIL|build failed' "$work/$name.log" | head -1))" > "$work/$name.result"
  fi
}

names=""
running=0
queue() {
  names="$names $1"
  plant "$@" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait
    running=0
  fi
}

queue filter_rounding filter_bank.sv ">> COEF_FRAC);" ">> (COEF_FRAC - 1));"
queue filter_set_select filter_bank.sv "ring[g][0]: raddr_late_group <= {window_tag[2].set, 2'd1};" "ring[g][0]: raddr_late_group <= {!window_tag[2].set, 2'd1};"
queue filter_range filter_bank.sv "(high_sum == 5'd30 || high_sum == 5'd31)" "(high_sum == 5'd31)"
queue multiplier_sign filter_multiplier.sv ".SIGNEDB(1'b1)," ".SIGNEDB(1'b0),"
queue baseline_shift pedestal_baseline.sv "table_pipe[ch] >>> 10" "table_pipe[ch] >>> 9"
queue baseline_group_slot pedestal_baseline.sv "WRITE_SLOT = WRITE_GROUP;" "WRITE_SLOT = (WRITE_GROUP + 1) % 3;"
queue baseline_half_select pedestal_baseline.sv "table_half <= {table_half[0], table_raddr[11]};" "table_half <= {table_raddr[11], table_raddr[11]};"
queue adc_capture adc_frontend.sv "position[4:2] >= 3'd5" "position[4:2] >= 3'd6"
queue baseline_read_slot pedestal_baseline.sv "table_raddr <= ring[GROUP][1] ? bcid_group[GROUP]" "table_raddr <= ring[GROUP][2] ? bcid_group[GROUP]"
queue baseline_table_wait pedestal_baseline.sv "table_read_count >= 3'd5" "table_read_count >= 3'd4"
queue filter_window_shift filter_bank.sv "assign operand = channel_ring[ch][2] ? window[k+1][ch]" "assign operand = channel_ring[ch][1] ? window[k+1][ch]"
queue adc_capture_ring adc_frontend.sv "capture_now <= ring_next[capture_slot[CHIP]];" "capture_now <= ring_group[capture_slot[CHIP]];"
queue baseline_powerup_reset pedestal_baseline.sv "logic rst_q = 1'b1;" "logic rst_q;"
queue adc_tag_age adc_frontend.sv "tag_history[latency_minus_one - 3'd1];" "tag_history[latency_minus_one - 3'd2];"
wait

status=0
for name in $names; do
  if [ -f "$work/$name.result" ]; then
    cat "$work/$name.result"
    grep -q ": detected" "$work/$name.result" || status=1
  else
    echo "$name: no result"
    status=1
  fi
done
exit $status
