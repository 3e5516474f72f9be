#!/usr/bin/env bash
# usage: tests/shadow/run.sh [--rtl DIR] [--work DIR] [--test PLUSARG]...
# DIR holds files named as the RTL's, and each --test names one run of the bench (all of them without one);
# RTL_SIM is the simulator's command, which takes -f LIST --top TOP
set -uo pipefail

release=512b578935423c38cef16e2ffbafbcb2252ec0fe
prefix=r13_
rtl=""
work=build/shadow
runs=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$(realpath "${2:?folder}"); shift 2 ;;
    --work) work=${2:?folder}; shift 2 ;;
    --test) runs+=("${2:?plusarg}"); shift 2 ;;
    *) echo "FAIL shadow: unknown argument $1"; exit 1 ;;
  esac
done
cd "$(dirname "$0")/../.."

if [ -z "${RTL_SIM:-}" ]; then
  echo "FAIL shadow: RTL_SIM gives no simulator"
  exit 1
fi
read -r simulator _ <<< "$RTL_SIM"
command -v "$simulator" > /dev/null || { echo "FAIL shadow: no simulator $simulator"; exit 1; }

# release copy with every module renamed
rm -rf "$work/release" && mkdir -p "$work/release"
git show "$release:design.json" > "$work/release/design.json" || { echo "FAIL shadow: no release 1.3 at $release"; exit 1; }
for file in $(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$work/release/design.json"); do
  git show "$release:$file" > "$work/release/$(basename "$file")" || { echo "FAIL shadow: $file is not in release 1.3"; exit 1; }
done
# the pixel port's ready and the front end's second busy sample change the handshakes, so the release copy
# takes the same two changes and the comparison stays on everything else
patch -p0 --forward --no-backup-if-mismatch -d "$work/release" < tests/shadow/mends.patch \
  || { echo "FAIL shadow: tests/shadow/mends.patch does not apply to release 1.3"; exit 1; }
python3 - "$work/release" "$prefix" <<'EOF' || { echo "FAIL shadow: renaming release 1.3's modules"; exit 1; }
import pathlib, re, sys

folder, prefix = pathlib.Path(sys.argv[1]), sys.argv[2]
files = sorted(folder.glob("*.sv"))
texts = {path: path.read_text() for path in files}
modules = set()
for text in texts.values():
    modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
if "pam" not in modules:
    sys.exit("no module pam in the release copy")

# every whole-word use of a declared name, so instances inside the copy follow; macro and cell names are
# never declared here and stay as they are
pattern = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b")
for path, text in texts.items():
    path.write_text(pattern.sub(lambda match: prefix + match.group(1), text))
print(f"{len(modules)} modules of {len(files)} files renamed with {prefix}")
EOF

# file list
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
{
  for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "$sram/$macro.v"
  done
  echo "$cells/sg13g2_stdcell.v"
  echo "$cells/sg13g2_udp.v"
  for file in $(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'); do
    if [ -n "$rtl" ]; then echo "$rtl/$(basename "$file")"; else echo "$file"; fi
  done
  ls "$work"/release/*.sv
  echo tests/shadow/pam_shadow.sv
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'
} > "$work/files.f"
while read -r file; do
  [ -s "$file" ] || { echo "FAIL shadow: $file is missing"; exit 1; }
done < "$work/files.f"

if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
[ ${#runs[@]} -gt 0 ] || { echo "FAIL shadow: design.json lists no bench runs"; exit 1; }
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

# one simulation a run
results=()
failed=0
started=$(date +%s)
for index in "${!runs[@]}"; do
  plusarg=${runs[$index]}
  log=$work/run_$index.log
  run_start=$(date +%s)
  timeout 600 $RTL_SIM -f "$work/files.f" --top "$top" $plusarg +period_ns=7.0 > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - run_start ))

  summary=$(grep -E "^SHADOW (PASS|FAIL|NOT ARMED)" "$log" | tail -1)
  count=$(sed -n 's/^SHADOW [A-Z]*: \([0-9]*\) mismatches.*/\1/p' <<< "$summary")
  bench=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  grep "^SHADOW MISMATCH" "$log"
  if [ $status -eq 0 ] && [ "$count" = 0 ] && [ "$bench" = "BENCH PASS" ] && ! grep -q -E "^ERROR|BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
    [ "$bench" = "BENCH PASS" ] || echo "$plusarg: ${bench:-no BENCH line} (exit $status, log $log)"
    [ -n "$summary" ] || echo "$plusarg: no shadow summary (exit $status, log $log)"
  fi
  cycles=$(sed -n 's/.* over \(.*\) cycles$/over \1 cycles/p' <<< "$summary")
  results+=("$verdict $plusarg, ${count:-no count of} mismatches ${cycles:-(no shadow summary)}, exit $status, $seconds s")
done

printf '%s\n' "${results[@]}"
echo "$(( ${#runs[@]} - failed )) passed, $failed failed, in $(( $(date +%s) - started )) s, against release 1.3 at ${release:0:7} with tests/shadow/mends.patch"
[ $failed -eq 0 ]
