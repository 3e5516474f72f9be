#!/usr/bin/env bash
# usage: tests/formal/run.sh WORK CASE...
# each CASE is tests/formal/CASE.patch, applied to a copy of the RTL module it names; the copy is
# proved equal to the RTL in that module's miter. Only a proof of every task is a pass.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -ms "$1")
shift
limit=${FORMAL_TIMEOUT:-3600}
jobs=${FORMAL_JOBS:-2}

for tool in sby yosys yosys-abc yices-smt2 patch; do
  command -v "$tool" > /dev/null || { echo "FAIL formal: no $tool"; exit 1; }
done
[ $# -gt 0 ] || { echo "FAIL formal: no case given"; exit 1; }

# the lane miter holds the lane parameters of three lanes
lanes=$(sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' "$root/rtl/pam.sv")

# the RTL's concurrent assertions are left out, since the proofs read it through a frontend without them
strip_assertions() {
  python3 - "$1" "$2" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"^[ \t]*\w+[ \t]*:[ \t]*assert[ \t]+property\b.*?\);[ \t]*\n", "", text, flags=re.S | re.M)
if re.search(r"\bassert\b", text):
    sys.exit("an assertion in %s was not removed" % sys.argv[1])
open(sys.argv[2], "w").write(text)
EOF
}

failed=0
for case in "$@"; do
  patch_file=$root/tests/formal/$case.patch
  dir=$work/$case
  rm -rf "$dir"
  mkdir -p "$dir"
  if [ ! -s "$patch_file" ]; then
    echo "FAIL $case: no $patch_file"
    failed=1
    continue
  fi

  target=$(sed -n 's|^+++ b/\(rtl/[a-z_0-9]*\.sv\).*|\1|p' "$patch_file" | head -1)
  module=$(basename "$target" .sv)
  case $module in
    pam_reset_sync) miter=reset_sync; sources="pam_sync pam_reset_sync"; extra="" ;;
    pam_lane)       miter=lane; sources="pam_clock_gate pam_lane pam_sequencer pam_window"; extra="clock_gate_cell.sv clock_toggle.v" ;;
    *) echo "FAIL $case: no miter for ${module:-the patched file}"; failed=1; continue ;;
  esac
  if [ "$miter" = lane ] && [ "$lanes" != 3 ]; then
    echo "FAIL $case: the lane miter is written for three lanes, rtl/pam.sv has ${lanes:-none}"
    failed=1
    continue
  fi

  # original, and the mutant under its own module name
  ok=1
  for source in $sources; do
    strip_assertions "$root/rtl/$source.sv" "$dir/$source.sv" || ok=0
  done
  (cd "$root" && patch -s -p1 -o - < "$patch_file" > "$dir/patched.sv") || ok=0
  strip_assertions "$dir/patched.sv" "$dir/stripped.sv" || ok=0
  sed "s/^module $module\b/module ${module}_mutant/" "$dir/stripped.sv" > "$dir/${module}_mutant.sv"
  grep -q "^module ${module}_mutant\b" "$dir/${module}_mutant.sv" || ok=0
  if cmp -s "$dir/stripped.sv" "$dir/$module.sv"; then
    echo "FAIL $case: the patch changes nothing"
    failed=1
    continue
  fi
  cp "$root/tests/formal/$miter.sby" "$root/tests/formal/${miter}_miter.sv" "$dir/"
  for file in $extra; do
    cp "$root/tests/formal/$file" "$dir/" || ok=0
  done
  if [ $ok -eq 0 ]; then
    echo "FAIL $case: the sources could not be prepared"
    failed=1
    continue
  fi

  # tasks in their file's order; a counterexample ends the case, an undecided task does not
  start=$(date +%s)
  verdict=PASS
  detail=""
  tasks=$(sed -n '/^\[tasks\]/,/^\[/p' "$dir/$miter.sby" | awk 'NF && $1 !~ /^\[/ { print $1 }')
  for task in $tasks; do
    (cd "$dir" && timeout "$limit" sby -j "$jobs" -f "$miter.sby" "$task" >> sby.log 2>&1)
    status=$?
    result=$(awk '{ print $1; exit }' "$dir/${miter}_$task/status" 2>/dev/null)
    [ $status -ne 124 ] || result="TIMEOUT after $limit s"
    [ -n "$result" ] || result="ERROR, sby exit $status"
    if [ "$result" != PASS ]; then
      verdict=FAIL
      detail="$detail $task:$result"
      [ "$result" != FAIL ] || break
    fi
  done
  seconds=$(( $(date +%s) - start ))

  if [ $verdict = PASS ]; then
    echo "PASS $case: every task of the $module miter passed: $(echo $tasks) ($seconds s)"
  else
    echo "FAIL $case:$detail ($seconds s)"
    grep -h -E "summary: (engine_.*returned|  failed assertion|counterexample)|Unreached cover" "$dir/sby.log" | sed 's/^SBY *[0-9:]* /  /' | head -8
    find "$dir" -name trace.vcd -path "*engine_*" | sed 's/^/  trace /' | head -4
    failed=1
  fi
done

exit $failed
