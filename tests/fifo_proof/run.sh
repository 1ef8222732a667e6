#!/bin/bash
# Flag FIFO proof
set -u
cd "$(dirname "$0")/../.." || exit 2

MODE=${1:-proof}
FIFO_RTL=${FIFO_RTL:-rtl}
OUT=${FIFO_PROOF_OUT:-build/fifo_proof}
TASK_SECONDS=${TASK_SECONDS:-1800}
PROPERTIES="first_only_when_due first_before_second no_word_lost flushed_before_hold no_write_at_flush_edge
  no_write_in_reset write_when_free no_overflow break_only_after_loss break_after_loss"
STOP_PROPERTIES="first_only_when_due first_before_second no_word_lost flushed_before_hold no_write_at_flush_edge
  no_write_in_reset break_only_after_loss break_after_loss"
REACH_CASES="reach_flushed_word reach_second_word reach_slowest_word reach_word_after_reset reach_word_while_held"
STOP_REACH_CASES="reach_lost_word reach_break_word reach_word_after_break"
SBY_FILE=tests/fifo_proof/fifo_proof.sby
RELEASE13_PATCH=tests/cases/flag_fifo_release13.patch
FIRST_FORM_PATCH=tests/cases/flush_edge_first_form.patch
NO_LOSS_MARK_PATCH=tests/cases/fifo_no_loss_mark.patch

mkdir -p "$OUT"

fail() {
  echo "FIFO PROOF FAIL: $1"
  exit 1
}

# Check the tools and the sources
for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2 python3 patch timeout; do
  command -v "$tool" > /dev/null || fail "no $tool on the PATH"
done
yosys -q -p "help read_slang" > /dev/null 2>&1 || fail "yosys has no read_slang command"
for file in "$SBY_FILE" tests/fifo_proof/fifo_proof.sv tests/fifo_proof/sync_bit.sv tests/fifo_proof/reset_sync.sv \
    tests/fifo_proof/trace.py; do
  [ -f "$file" ] || fail "missing $file"
done
for file in fea_pkg.sv flag_fifo.sv; do
  [ -f "$FIFO_RTL/$file" ] || fail "missing $FIFO_RTL/$file"
done

# Run one sby task and print its verdict as PASS, FAIL or another word
run_task() {
  local task=$1
  local rtl=$2
  local name=${3:-$1}
  local dir=$OUT/$name
  local begin=$SECONDS
  rm -rf "$dir"
  FIFO_RTL=$rtl timeout "$TASK_SECONDS" sby -f -d "$dir" "$SBY_FILE" "$task" > "$OUT/$name.log" 2>&1
  local rc=$?
  local status
  status=$(cat "$dir/status" 2>/dev/null | awk '{print $1}')
  if [ "$rc" = 124 ]; then
    status=TIMEOUT
  elif [ -z "$status" ]; then
    status=ERROR
  fi
  echo "$status $((SECONDS - begin))" > "$OUT/$name.verdict"
}

# Print the failed assertion and the step of a failed task
failed_assertion() {
  sed -n 's/.*summary: *failed assertion fifo_proof\.\([a-z_]*\) .* step \([0-9]*\)$/\1 \2/p' "$OUT/$1.log" | head -1
}

# Copy rtl/ and apply a bad-input patch to the copy
patched_copy() {
  local patch_file=$1
  local dir=$2
  [ -f "$patch_file" ] || fail "missing $patch_file"
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$FIFO_RTL" "$dir/rtl"
  patch -s -p1 -d "$dir" < "$patch_file" || fail "$patch_file does not apply to $FIFO_RTL"
}

# Check a k-induction task's verdict and that its model has every property
check_induction() {
  local task=$1
  local properties=$2
  local verdict seconds
  read -r verdict seconds < "$OUT/$task.verdict"
  grep -q "successful proof by k-induction" "$OUT/$task.log" || verdict="$verdict (no k-induction success line)"
  local assertions
  assertions=$(grep -c "yosys-smt2-assert" "$OUT/$task/model/design_smt2.smt2" 2>/dev/null)
  echo "  $task: $verdict after $seconds s, ${assertions:-no} assertions in the model"
  for property in $properties; do
    grep -q "yosys-smt2-assert .* $property\b" "$OUT/$task/model/design_smt2.smt2" 2>/dev/null \
      || fail "$task has no assertion $property"
  done
  [ "$verdict" = PASS ] || fail "the k-induction proof $task ended $verdict (see $OUT/$task.log)"
}

# Check that a cover task reached each of its cases
check_reach() {
  local task=$1
  local cases=$2
  local depth=$3
  local verdict seconds
  read -r verdict seconds < "$OUT/$task.verdict"
  echo "  $task: $verdict after $seconds s"
  for case in $cases; do
    step=$(sed -n "s/.*reached cover statement fifo_proof\.$case at .* step \([0-9]*\)$/\1/p" "$OUT/$task.log" | head -1)
    [ -n "$step" ] || fail "the proof's environment does not reach $case within $depth steps (see $OUT/$task.log)"
    echo "    $case at step $step"
  done
  [ "$verdict" = PASS ] || fail "the cover task $task ended $verdict (see $OUT/$task.log)"
}

if [ "$MODE" = proof ]; then
  grep -q "wr_rst_next" "$FIFO_RTL/flag_fifo.sv" || fail "$FIFO_RTL/flag_fifo.sv has no wr_rst_next port"
  grep -q "rd_break" "$FIFO_RTL/flag_fifo.sv" || fail "$FIFO_RTL/flag_fifo.sv has no rd_break port"

  # Run the two proofs and their cover tasks side by side
  echo "proving the flag FIFO of $FIFO_RTL by k-induction over 32 steps, with the core clock running (induction)"
  echo "  and with the core clock free to stop (stop_induction), and reaching the proofs' cases (reach, stop_reach)"
  begin=$SECONDS
  for task in induction stop_induction reach stop_reach; do
    run_task "$task" "$FIFO_RTL" &
  done
  wait
  echo "the four tasks took $((SECONDS - begin)) s"

  check_induction induction "$PROPERTIES"
  check_induction stop_induction "$STOP_PROPERTIES"
  check_reach reach "$REACH_CASES" 72
  check_reach stop_reach "$STOP_REACH_CASES" 112
  echo "FIFO PROOF PASS: all ten properties and the lemmas hold on $FIFO_RTL, the eight that allow a full FIFO" \
    "hold with the core clock stopped, and every case is reached"
  exit 0
fi

if [ "$MODE" = margin ]; then
  # Prove the FIFO with both resets' minimum low time cut from 16 edges to 14
  echo "proving the flag FIFO of $FIFO_RTL with 14-edge resets (margin_proof)"
  run_task margin_proof "$FIFO_RTL"
  read -r verdict seconds < "$OUT/margin_proof.verdict"
  grep -q "successful proof by k-induction" "$OUT/margin_proof.log" || verdict="$verdict (no k-induction success line)"
  echo "  $verdict after $seconds s"
  [ "$verdict" = PASS ] || fail "the 14-edge proof ended $verdict (see $OUT/margin_proof.log)"

  # Cut it to 12 edges and look for a failing trace
  echo "searching the flag FIFO of $FIFO_RTL with 12-edge resets (margin)"
  run_task margin "$FIFO_RTL"
  read -r verdict seconds < "$OUT/margin.verdict"
  if [ "$verdict" = PASS ]; then
    echo "FIFO PROOF MARGIN: proved with 14-edge resets; no failing trace within the task's depth with 12-edge resets, after $seconds s"
    exit 0
  fi
  [ "$verdict" = FAIL ] || fail "the margin task ended $verdict (see $OUT/margin.log)"
  read -r name step < <(failed_assertion margin)
  [ -n "$name" ] || fail "the margin task failed on no named assertion (see $OUT/margin.log)"
  echo "  failed on $name at step $step after $seconds s ($OUT/margin/engine_0/trace.vcd):"
  python3 tests/fifo_proof/trace.py "$OUT/margin/engine_0/trace.vcd" --last "$step" --window "$step" | sed 's/^/  /'
  echo "FIFO PROOF MARGIN: proved with 14-edge resets, fails $name with 12-edge resets; the interface's minimum is 16 edges"
  exit 0
fi

[ "$MODE" = fails ] || fail "unknown mode $MODE"

# Show a failing task's counterexample and check its assertion
expect_failure() {
  local task=$1
  local rtl=$2
  local expected=$3
  local what=$4
  local window=${5:-14}
  echo "checking $what ($task)"
  run_task "$task" "$rtl"
  local verdict seconds
  read -r verdict seconds < "$OUT/$task.verdict"
  if [ "$verdict" != FAIL ]; then
    echo "  expected a failure, got $verdict after $seconds s (see $OUT/$task.log)"
    return 1
  fi
  local name step
  read -r name step < <(failed_assertion "$task")
  if ! echo " $expected " | grep -q " $name "; then
    echo "  failed on $name at step $step, expected one of: $expected"
    return 1
  fi
  echo "  failed on $name at step $step after $seconds s ($OUT/$task/engine_0/trace.vcd):"
  python3 tests/fifo_proof/trace.py "$OUT/$task/engine_0/trace.vcd" --last "$step" --window "$window" | sed 's/^/  /'
  return 0
}

status=0

# Release 1.3's FIFO, the exact flush edge left out, must lose a word to a
# late synchronizer
release13=$OUT/release13_rtl
patched_copy "$RELEASE13_PATCH" "$release13"
expect_failure release13 "$release13/rtl" "flushed_before_hold" \
  "release 1.3's FIFO ($RELEASE13_PATCH) against the flush properties" || status=1

# It also takes a word at the edge where its reset starts
expect_failure release13_edge "$release13/rtl" "no_write_at_flush_edge" \
  "release 1.3's FIFO against the exact flush edge" || status=1

# The first form of the fix reads stale slots after back-to-back quad resets
first_form=$OUT/first_form_rtl
patched_copy "$FIRST_FORM_PATCH" "$first_form"
expect_failure first_form "$first_form/rtl" "first_only_when_due first_before_second" \
  "the first form of the fix ($FIRST_FORM_PATCH)" || status=1

# The k-induction proof must not close on the first form either
echo "checking the k-induction proof on the first form of the fix (induction)"
run_task induction "$first_form/rtl" first_form_induction
read -r verdict seconds < "$OUT/first_form_induction.verdict"
failed=$(sed -n 's/.*summary: *failed assertion fifo_proof\.\([a-z_.]*\) .*/\1/p' "$OUT/first_form_induction.log" | head -1)
if [ "$verdict" = PASS ] || [ -z "$failed" ]; then
  echo "  expected the proof to fail, got $verdict (see $OUT/first_form_induction.log)"
  status=1
else
  echo "  $verdict after $seconds s: the induction step fails at $failed"
fi

# A FIFO that never marks the word after a loss must deliver that word
# without its break once a stopped core clock has filled it
no_loss_mark=$OUT/no_loss_mark_rtl
patched_copy "$NO_LOSS_MARK_PATCH" "$no_loss_mark"
expect_failure no_loss_mark "$no_loss_mark/rtl" "break_after_loss" \
  "a FIFO that never sets rd_break ($NO_LOSS_MARK_PATCH)" 40 || status=1

if [ "$status" = 0 ]; then
  echo "FIFO PROOF FAILS PASS: the proof rejects release 1.3's FIFO on the flush edge, the first form of the fix," \
    "and a FIFO without the loss mark"
else
  echo "FIFO PROOF FAILS FAIL: a known-bad FIFO was not rejected as expected"
fi
exit "$status"
