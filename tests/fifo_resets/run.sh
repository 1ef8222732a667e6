#!/bin/bash
# Flag FIFO reset sweep
set -u
cd "$(dirname "$0")/../.." || exit 2

FIFO_RTL=${FIFO_RTL:-rtl}
FIFO_OUT=${FIFO_OUT:-build/fifo_resets/sweep}
MODES=${MODES:-0 1 2 3 4}
REFILLS=${REFILLS:-0 1 4}
GAPS=${GAPS:-12 60}
SEEDS=${SEEDS:-80}
EVENTS=${EVENTS:-40}
JOBS=${JOBS:-2}
RUN_SECONDS=${RUN_SECONDS:-30}
PLUSARGS=${PLUSARGS:-}

out=$FIFO_OUT
mkdir -p "$out"
rm -rf "$out/runs" "$out/obj" "$out/summary.txt" "$out/summary.tsv"
mkdir -p "$out/runs"

fail_setup() {
  echo "FIFO RESETS FAIL: $1" | tee "$out/summary.txt"
  exit 1
}

# Collect the sources
models=tests/sync_jitter
sources=("$FIFO_RTL/fea_pkg.sv" "$models/sync_bit.sv" "$models/reset_sync.sv" "$FIFO_RTL/flag_fifo.sv"
         tests/fifo_resets/fifo_resets_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail_setup "missing source $file"
done
grep -q "output logic rst_next" "$models/reset_sync.sv" || fail_setup "$models/reset_sync.sv has no rst_next output"

# Pick the FIFO's form. Release 1.3 has no wr_rst_next port and discards
# the words left in the FIFO at a quad reset, as its documents allowed, so
# that loss is accepted there unless FLUSH_DISCARDS=0.
defines=()
if grep -q "wr_rst_next" "$FIFO_RTL/flag_fifo.sv"; then
  defines+=(-DFIFO_RST_NEXT)
  echo "FIFO from $FIFO_RTL has wr_rst_next"
else
  echo "FIFO from $FIFO_RTL has no wr_rst_next (release 1.3)"
fi
FLUSH_DISCARDS=${FLUSH_DISCARDS:-auto}
form_args=""
if [ "$FLUSH_DISCARDS" = 1 ] || { [ "$FLUSH_DISCARDS" = auto ] && [ ${#defines[@]} = 0 ]; }; then
  form_args="+flush_discards"
  echo "  words in the FIFO at a quad reset may be lost"
else
  echo "  a quad reset must lose no word"
fi

# Compile the bench
echo "compiling with $models/sync_bit.sv and $models/reset_sync.sv"
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -Wno-ZERODLY --x-initial unique --x-assign unique "${defines[@]}" -j "$JOBS" \
    --Mdir "$out/obj" --top-module fifo_resets_tb -o bench "${sources[@]}" > "$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  fail_setup "compile failed, see $out/compile.log"
fi
[ -x "$out/obj/bench" ] || fail_setup "compile gave no executable, see $out/compile.log"
echo "compiled in $(( $(date +%s) - start )) s"

# List the runs
: > "$out/runs.txt"
for mode in $MODES; do
  for refill in $REFILLS; do
    for gap in $GAPS; do
      for seed in $(seq 1 "$SEEDS"); do
        echo "mode=$mode,refill=$refill,gap=$gap,seed=$seed" >> "$out/runs.txt"
      done
    done
  done
done
total=$(wc -l < "$out/runs.txt")
[ "$total" -gt 0 ] || fail_setup "no runs listed"
echo "$total runs, $JOBS at a time: modes $MODES, refill $REFILLS, gaps $GAPS ns, seeds 1 to $SEEDS"

# Run one case. Both reset pins change apart from their clocks, so both
# reset synchronizers may resolve late.
run_one() {
  local index=${1%% *}
  local name=${1#* }
  local log=$out/runs/$name.log
  local args
  args=$(echo "$name" | sed 's/gap=/max_gap=/; s/^/+/; s/,/ +/g')
  # shellcheck disable=SC2086
  timeout "$RUN_SECONDS" prlimit --core=0 "$out/obj/bench" $args +events="$EVENTS" \
    +reset_late=u_quad_reset,u_core_reset $form_args $PLUSARGS > "$log" 2>&1
  echo $? > "$out/runs/$name.rc"
  if [ $((index % 200)) = 0 ] || [ "$index" = "$total" ]; then
    echo "  run $index of $total done"
  fi
}

export -f run_one
export out total EVENTS RUN_SECONDS PLUSARGS form_args

start=$(date +%s)
awk '{ print NR, $0 }' "$out/runs.txt" | xargs -P "$JOBS" -I{} bash -c 'run_one "$1"' _ {}
echo "runs took $(( $(date +%s) - start )) s"

# Judge every run from its exit code and log
awk -F'\t' -v out="$out" -v limit="$RUN_SECONDS" '
  BEGIN {
    count = split("offered read refused flush_offers core_drops flush_drops lost unread stale repeated " \
      "refused_reads unknown overflows max_latency_ns", field, " ")
    printf "mode\trefill\tgap\tseed\tverdict"
    for (i = 1; i <= count; i++) printf "\t%s", field[i]
    printf "\tfirst failure\n"
  }
  {
    name = $1
    log_file = out "/runs/" name ".log"
    rc = ""
    result = ""
    last = ""
    first = ""
    lines = 0
    if ((getline rc < (out "/runs/" name ".rc")) <= 0) rc = ""
    close(out "/runs/" name ".rc")
    while ((getline line < log_file) > 0) {
      lines++
      if (line ~ /^result /) result = line
      if (line !~ /^- / && line != "") last = line
      if (first == "" && line ~ /^\[[0-9.]+ ns\] [A-Z]+ |%Error|%Fatal/) first = line
    }
    close(log_file)

    if (rc == "") why = "never ran"
    else if (rc == 124) why = "timed out after " limit " s"
    else if (lines == 0) why = "no log"
    else if (result == "") why = "did not finish, exit code " rc
    else if (rc == 0 && last == "BENCH PASS") why = ""
    else why = first != "" ? first : "exit code " rc ", last line " last

    split(name, part, "[=,]")
    printf "%s\t%s\t%s\t%s\t%s", part[2], part[4], part[6], part[8], why == "" ? "PASS" : "FAIL"
    delete value
    words = split(result, pair, " ")
    for (i = 2; i <= words; i++) { split(pair[i], item, "="); value[item[1]] = item[2] }
    for (i = 1; i <= count; i++) printf "\t%s", (field[i] in value) ? value[field[i]] : "-"
    printf "\t%s\n", why
  }' "$out/runs.txt" > "$out/summary.tsv"

# Write the summary
{
  echo "flag FIFO reset sweep: FIFO from $FIFO_RTL, $EVENTS reset events a run${form_args:+, $form_args}${PLUSARGS:+, $PLUSARGS}"
  echo
  awk -F'\t' '
    NR == 1 { next }
    {
      key = sprintf("%s\t%s\t%s", $1, $2, $3)
      if (!(key in runs)) order[++count] = key
      runs[key]++
      if ($5 != "PASS") failed[key]++
      if ($14 > 0) stale[key]++
      if ($12 + $13 > 0) lost[key]++
      if ($15 + $16 + $17 + $18 > 0) other[key]++
      words[key] += $7
      flush[key] += $9
      core[key] += $10
      flush_drops[key] += $11
      if ($19 + 0 > latency[key]) latency[key] = $19 + 0
    }
    END {
      printf "%-4s %-6s %-7s %5s %6s %6s %6s %6s %8s %6s %11s %12s %8s\n", "mode", "refill", "gap ns", "runs",
        "failed", "stale", "lost", "other", "words", "flush", "core drops", "flush drops", "latency"
      for (i = 1; i <= count; i++) {
        key = order[i]
        split(key, part, "\t")
        printf "%-4s %-6s %-7s %5d %6d %6d %6d %6d %8d %6d %11d %12d %8.3f\n", part[1], part[2], part[3],
          runs[key], failed[key], stale[key], lost[key], other[key], words[key], flush[key], core[key],
          flush_drops[key], latency[key]
      }
    }' "$out/summary.tsv"
  echo
  echo "Failed, stale, lost and other count runs. Lost covers lost and unread words, and other covers repeated,"
  echo "refused and unknown words and overflows. Words, flush, core drops and flush drops are totals of words read,"
  echo "of words offered at the edge before a quad reset acts, of words lost to a core reset and of words lost to"
  echo "a quad reset (release 1.3 only). Latency is the longest time from offer to read in ns."
  echo
  echo "failing runs"
  awk -F'\t' 'NR > 1 && $5 != "PASS" { printf "  mode=%s,refill=%s,gap=%s,seed=%s  %s\n", $1, $2, $3, $4, $20 }' \
    "$out/summary.tsv" | head -20
  awk -F'\t' 'NR > 1 && $5 != "PASS" { n++ } END { if (n > 20) printf "  and %d more\n", n - 20 }' "$out/summary.tsv"
} > "$out/summary.txt"
cat "$out/summary.txt"
echo "summary in $out/summary.txt and $out/summary.tsv, logs in $out/runs"

# Give the verdict
read -r passed failed stale lost other < <(awk -F'\t' 'NR > 1 {
    if ($5 == "PASS") p++; else f++
    if ($14 > 0) s++
    if ($12 + $13 > 0) l++
    if ($15 + $16 + $17 + $18 > 0) o++
  } END { print p + 0, f + 0, s + 0, l + 0, o + 0 }' "$out/summary.tsv")
if [ "$failed" -eq 0 ] && [ "$passed" -eq "$total" ]; then
  echo "FIFO RESETS PASS $passed of $total runs, FIFO from $FIFO_RTL${form_args:+ with $form_args}"
  exit 0
fi
echo "FIFO RESETS FAIL $failed of $total runs failed, stale words in $stale, lost words in $lost," \
  "other faults in $other, FIFO from $FIFO_RTL${form_args:+ with $form_args}"
exit 1
