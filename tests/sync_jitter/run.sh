#!/bin/bash
# Synchronizer lateness runs of the testbench
set -u
cd "$(dirname "$0")/../.." || exit 2
root=$PWD

SYNC_RTL=${SYNC_RTL:-rtl}
SYNC_TB=${SYNC_TB:-tb}
SYNC_OUT=${SYNC_OUT:-build/sync_jitter}
SEEDS=${SEEDS:-20}
TESTS=${TESTS:-}
JOBS=${JOBS:-4}
FLUSH_SEEDS=${FLUSH_SEEDS:-4}
FLUSH_OFFSETS=${FLUSH_OFFSETS:-5 6 7 8}
FLUSH_PHASES=${FLUSH_PHASES:-16}
FLUSH_QUADS=${FLUSH_QUADS:-0 1}
RESET_LATE=${RESET_LATE:-}
PLUSARGS=${PLUSARGS:-}
RUN_SECONDS=${RUN_SECONDS:-300}

# Tell the bench that synchronizers may resolve late unless the models are turned off
case " $PLUSARGS " in
  *" +sync_late_off "* | *" +sync_late_percent=0 "*) late_arg="" ;;
  *) late_arg="+sync_late=1" ;;
esac

models=tests/sync_jitter
out=$SYNC_OUT
mkdir -p "$out"
rm -f "$out/summary.txt" "$out/summary.tsv"

fail_setup() {
  echo "SYNC JITTER FAIL: $1" | tee "$out/summary.txt"
  exit 1
}

# Seeds: a count gives 1 to N, anything else is taken as a list
seed_list() {
  if [[ $1 =~ ^[0-9]+$ ]]; then
    seq 1 "$1"
  else
    echo "$1" | tr ' ,' '\n\n' | grep -v '^$'
  fi
}

# Reset pins driven apart from their clocks
echo "reset pins: the testbench drives core_rst_n, rxa_rst_n, rxb_rst_n and ring_rst_n at falling edges of their own"
echo "  clocks (fea_tb_pins.sv, rx_quad in fea_tb.sv), so no reset pin changes asynchronously to its clock"
if [ -n "$RESET_LATE" ]; then
  echo "  reset_sync lateness on for: $RESET_LATE (RESET_LATE)"
else
  echo "  reset_sync lateness off on every instance; RESET_LATE=u_rst_rxa,... turns it on"
fi

# Collect the file list
echo "file list from design.json, RTL from $SYNC_RTL, bench from $SYNC_TB"
[ -d "$SYNC_RTL" ] || fail_setup "no RTL folder $SYNC_RTL"
[ -d "$SYNC_TB" ] || fail_setup "no bench folder $SYNC_TB"
files=()
while read -r file; do
  case "$file" in
    rtl/sync_bit.sv | rtl/reset_sync.sv) ;;
    rtl/*) files+=("$SYNC_RTL/${file#rtl/}") ;;
    tb/*) files+=("$SYNC_TB/${file#tb/}") ;;
    *) files+=("$file") ;;
  esac
done < <(jq -r '.files[], .bench.files[]' design.json)
macros=()
while read -r macro; do
  macros+=("sram/$macro.sv")
done < <(jq -r '.macros[]' design.json)
bench_top=$(jq -r '.bench.top' design.json)
timescale=$(jq -r '.bench.timescale // "1ns/1ps"' design.json)
sources=("$models/sync_bit.sv" "$models/reset_sync.sv" "${macros[@]}" sim/ICGx1_ASAP7_75t_L.sv "${files[@]}")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail_setup "missing source $file"
done

# Build the bench with the models
rm -rf "$out/runs" "$out/obj"
mkdir -p "$out/runs"
echo "compiling $bench_top with $models/sync_bit.sv and $models/reset_sync.sv ($JOBS jobs)"
start=$(date +%s)
if ! verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$JOBS" \
    --Mdir "$out/obj" --top-module "$bench_top" -o bench \
    -I"$SYNC_RTL" -I"$SYNC_TB" -Imodel "${sources[@]}" > "$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  fail_setup "compile failed, see $out/compile.log"
fi
[ -x "$out/obj/bench" ] || fail_setup "compile gave no executable, see $out/compile.log"
echo "compiled in $(( $(date +%s) - start )) s"

# List the runs: every test of design.json over the seeds, then the flush-edge sweep
if [ -z "$TESTS" ]; then
  TESTS=$(jq -r '.bench.plusargs[]' design.json | sed -n 's/.*+test=\([^ ]*\).*/\1/p' | awk '!seen[$0]++' | tr '\n' ' ')
fi
: > "$out/runs.txt"
for test in $TESTS; do
  for seed in $(seed_list "$SEEDS"); do
    echo "test=$test,seed=$seed|+test=$test +seed=$seed" >> "$out/runs.txt"
  done
done
# Give every phase seeds of its own, since a seed fixes the late draws of each synchronizer in turn
if [ "$FLUSH_SEEDS" != 0 ]; then
  for quad in $FLUSH_QUADS; do
    for offset in $FLUSH_OFFSETS; do
      for step in $(seq 0 $((FLUSH_PHASES - 1))); do
        phase=$(( (150588 * step / FLUSH_PHASES + 50) / 100 ))
        for repeat in $(seed_list "$FLUSH_SEEDS"); do
          seed=$((100 * step + repeat))
          echo "test=flush_edge,quad=$quad,offset=$offset,phase=$phase,seed=$seed|+test=flush_edge +seed=$seed +flush_quad=$quad +flush_offset=$offset +rx_phase_ps=$phase" \
            >> "$out/runs.txt"
        done
      done
    done
  done
fi
total=$(wc -l < "$out/runs.txt")
echo "$total runs, $JOBS at a time, tests: $TESTS"
[ "$total" -gt 0 ] || fail_setup "no runs listed"

# Run one case and print its verdict
run_one() {
  local name=${1%%|*}
  local args=${1#*|}
  local log=$out/runs/$name.log
  local seed
  seed=$(echo "$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  local begin=$SECONDS
  # shellcheck disable=SC2086
  timeout "$RUN_SECONDS" prlimit --core=0 "$out/obj/bench" +verilator+seed+"$seed" $args $late_arg $PLUSARGS \
    ${RESET_LATE:+"+reset_late=$RESET_LATE"} +period_ns=1.0 > "$log" 2>&1
  echo $? > "$out/runs/$name.rc"
  local done_count
  done_count=$(find "$out/runs" -name '*.rc' | wc -l)
  printf '[%4d/%d] %-4s %s (%d s)\n' "$done_count" "$total" "$(verdict "$name" | cut -f1)" "$name" \
    $((SECONDS - begin))
}

# Judge a run from its exit code and log; anything unread is a failure
verdict() {
  local name=$1
  local log=$out/runs/$name.log
  local rc_file=$out/runs/$name.rc
  local rc last first
  if [ ! -f "$rc_file" ]; then
    printf 'FAIL\tnever ran\n'
    return
  fi
  if [ ! -s "$log" ]; then
    printf 'FAIL\tno log\n'
    return
  fi
  rc=$(cat "$rc_file")
  last=$(grep -v -e '^- ' -e '^$' "$log" | tail -1)
  first=$(grep -m1 -E 'ERROR:|BENCH FAIL|%Error|%Fatal|Assertion failed' "$log")
  if [ "$rc" = 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$first" ]; then
    printf 'PASS\t\n'
  elif [ "$rc" = 124 ]; then
    printf 'FAIL\ttimed out after %s s\n' "$RUN_SECONDS"
  elif [ -n "$first" ]; then
    printf 'FAIL\t%s\n' "$first"
  else
    printf 'FAIL\texit code %s, last line: %s\n' "$rc" "$last"
  fi
}
export -f run_one verdict
export out total RUN_SECONDS PLUSARGS RESET_LATE late_arg

start=$(date +%s)
tr '\n' '\0' < "$out/runs.txt" | xargs -0 -P "$JOBS" -I{} bash -c 'run_one "$1"' _ {}
echo "runs took $(( $(date +%s) - start )) s"

# Repeat each failure with the late resolutions printed
failed=()
while read -r line; do
  name=${line%%|*}
  [ "$(verdict "$name" | cut -f1)" = PASS ] || failed+=("$line")
done < "$out/runs.txt"
if [ ${#failed[@]} -gt 0 ]; then
  echo "repeating ${#failed[@]} failing runs with +sync_late_log"
  for line in "${failed[@]}"; do
    name=${line%%|*}
    args=${line#*|}
    seed=$(echo "$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    # shellcheck disable=SC2086
    timeout "$RUN_SECONDS" prlimit --core=0 "$out/obj/bench" +verilator+seed+"$seed" $args $late_arg $PLUSARGS \
      ${RESET_LATE:+"+reset_late=$RESET_LATE"} +sync_late_log +period_ns=1.0 > "$out/runs/$name.late.log" 2>&1
  done
fi

# Pick the late resolutions that explain a failure. A flush-edge run keeps those of its own FIFO's read side
# around the reset's act; any other run keeps the last few outside the Gray pointers before its first error.
late_excerpt() {
  local name=$1
  local late=$out/runs/$name.late.log
  [ -f "$late" ] || return
  if [[ $name == test=flush_edge,* ]]; then
    local quad=${name#*quad=}
    quad=${quad%%,*}
    local fifo=u_fifo_a
    [ "$quad" = 1 ] && fifo=u_fifo_b
    local act
    act=$(sed -n 's/.*reset to act at \([0-9.]*\) ns.*/\1/p' "$late" | tail -1)
    [ -n "$act" ] || return
    awk -v act="$act" -v fifo="$fifo" '/sync late:/ && index($0, fifo ".") &&
      ($0 ~ /u_wr_rst_sync|g_wr_ptr_sync|u_wr_hold_sync/) {
        t = substr($1, 2) + 0; if (t >= act - 12 && t <= act + 4) print }' "$late"
  else
    local when
    when=$(grep -m1 -E 'ERROR:|%Error' "$late" | sed -n 's/^\[\([0-9.]*\) ns\].*/\1/p')
    [ -n "$when" ] || when=1e12
    awk -v when="$when" '/sync late:/ && !/g_(wr|rd)_ptr_sync/ { t = substr($1, 2) + 0; if (t <= when) print }' \
      "$late" | tail -6
  fi
}

# Write the summary
{
  printf 'test\tseed\tresult\tfirst failure\n'
  while read -r line; do
    name=${line%%|*}
    test=$(echo "$name" | sed 's/^test=//; s/,seed=.*//')
    seed=${name##*seed=}
    printf '%s\t%s\t%s\n' "$test" "$seed" "$(verdict "$name")"
  done < "$out/runs.txt"
} > "$out/summary.tsv"
passed=$(awk -F'\t' 'NR > 1 && $3 == "PASS"' "$out/summary.tsv" | wc -l)
failures=$(awk -F'\t' 'NR > 1 && $3 != "PASS"' "$out/summary.tsv" | wc -l)
{
  echo "sync jitter runs: RTL $SYNC_RTL, bench $SYNC_TB, reset lateness ${RESET_LATE:-off}, plusargs ${PLUSARGS:-none}, bench told ${late_arg:-nothing}"
  echo
  echo "pass/fail by test"
  awk -F'\t' 'NR > 1 { split($1, part, ","); t = part[1]; n[t]++; if ($3 == "PASS") p[t]++ }
    END { for (t in n) printf "  %-16s %4d of %4d pass\n", t, p[t], n[t] }' "$out/summary.tsv" | sort
  if grep -q '^flush_edge,' "$out/summary.tsv"; then
    echo
    echo "flush_edge by quad and offset"
    awk -F'\t' '$1 ~ /^flush_edge,/ { split($1, part, ","); key = part[2] " " part[3]; n[key]++
        if ($3 == "PASS") p[key]++ }
      END { for (key in n) printf "  %-20s %4d of %4d pass\n", key, p[key], n[key] }' "$out/summary.tsv" | sort
  fi
  echo
  echo "failing runs"
  awk -F'\t' 'NR > 1 && $3 != "PASS" { printf "  %-48s %-4s %s  %s\n", $1, $2, $3, $4 }' "$out/summary.tsv"
  echo
  echo "late resolutions of the failing runs (+sync_late_log)"
  while read -r line; do
    name=${line%%|*}
    [ -f "$out/runs/$name.late.log" ] || continue
    echo "  $name"
    late_excerpt "$name" | sed 's/^/    /' | tee "$out/runs/$name.late.txt"
  done < "$out/runs.txt"
  echo
  echo "$passed passed, $failures failed"
} > "$out/summary.txt"
cat "$out/summary.txt"
echo "summary in $out/summary.txt and $out/summary.tsv, logs in $out/runs"

# Give the verdict last
if [ "$failures" -eq 0 ] && [ "$passed" -eq "$total" ]; then
  echo "SYNC JITTER PASS: $passed of $total runs passed on $SYNC_RTL" | tee -a "$out/summary.txt"
else
  echo "SYNC JITTER FAIL: $failures of $total runs failed on $SYNC_RTL" | tee -a "$out/summary.txt"
  exit 1
fi
