#!/usr/bin/env bash
# runs every check of a landing and closes with the count of passed and failed steps
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local started=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - started)) s)"
  fi
  tail -n 25 "build/ci/$name.log"
}

# model and unit benches
step model python3 tests/model/test_model.py
for unit in $(ls tests/unit/*_tb.sv | sed 's|tests/unit/\(.*\)_tb.sv|\1|'); do
  step "unit_$unit" tests/unit/run.sh "$unit"
done

# the top-level testbench at four, five and six lanes
step lanes make lanes

# a pixel source that lowers pix_valid between offers at three and five lanes, and the hang on release 1.4's ingest
step pacing make pacing
step pacing_release_1_4 make pacing-release-1.4

# the short-reset and hold-back unit benches must fail on release 1.4's normalizer and front end, and the
# hold-back bench with the request's registers loaded in the address phase
step normalizer_reset_release_1_4 make normalizer-reset-release-1.4
step hold_back_release_1_4 make hold-back-release-1.4
step hold_back_fault make hold-back-fault

# the proof of the reset sequencer's surviving mutant, and the proofs failing on changed logic;
# the lane mutant's proof takes about 20 minutes and runs with make formal
step formal make formal FORMAL_CASES=mutant16
step formal_fault make formal-fault

# every testbench run with release 1.3's RTL beside this RTL, outputs compared at every change, and the
# comparison seen to fail on two planted faults
step shadow make shadow
step shadow_fault make shadow-fault

# the SRAM bench must see a read-data clock that runs without a read (mutant survivor 3)
step sram_gate_fault make sram-gate-fault

# the edge-centre tile must pass, and fail with the second centre register loaded at every edge (mutant survivor 107)
step centre make centre
step centre_fault make centre-fault

# the coarse memory must be enabled for 88 of each tile's 100 coarse read requests, and the count must fail
# with the memory enabled for every request
step coarse_reads make coarse-reads
step coarse_reads_fault make coarse-reads-fault

# the four-state run must reject the sequencer's winner_held without its reset (mutant survivor 0)
step winner_reset_fault make winner-reset-fault

# the idle run and assertion must fail on release 1.2's sequencer
step idle_release_1_2 make idle-release-1.2

# the refit accuracy run must fail on release 1.0's refit
step accuracy_release_1_0 make accuracy-release-1.0

# sign-off of the sources: lock, design, bench, coverage and mutants
step signoff_function signoff run signoff/pam.toml --only lock,design,bench,coverage,mutants

# the flow through placement, its equivalence proof, the early sign-off and the floorplan rules
step flow make ci-flow

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
