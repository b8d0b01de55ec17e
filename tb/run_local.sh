#!/usr/bin/env bash
# ============================================================================
# run_local.sh : build the testbench with Verilator and run its plusargs
# ============================================================================
#
# Usage: tb/run_local.sh [all | NAME | +plusargs...]
#   all        every plusargs entry of design.json (default)
#   NAME       the entry whose test is NAME, for example "ahb"
#   +args...   one run with the given plusargs
# Set BUILD=0 to rerun without building, and JOBS to change the thread
# count (default 3). Output goes to build/tb/.

set -euo pipefail

cd "$(dirname "$0")/.."
out=build/tb
mkdir -p "$out"

read_design() {
  python3 -c "import json,sys; d=json.load(open('design.json')); print(eval(sys.argv[1]))" "$1"
}

rtl_files=$(read_design "' '.join(d['files'])")
bench_files=$(read_design "' '.join(d['bench']['files'])")
bench_top=$(read_design "d['bench']['top']")
period=$(read_design "d['clocks'][0]['period_ns']")
mapfile -t plusargs < <(read_design "'\n'.join(d['bench']['plusargs'])")

# Build
jobs=${JOBS:-3}
if [ "${BUILD:-1}" != 0 ]; then
  verilator --binary --timing -j "$jobs" --build-jobs "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$bench_top" -Mdir "$out/obj" -o sim \
    $rtl_files tb/models/*.sv $bench_files > "$out/build.log" 2>&1 || {
      tail -40 "$out/build.log"
      echo "build failed, see $out/build.log"
      exit 1
    }
fi

# Runs
selected=()
case "${1:-all}" in
  all) selected=("${plusargs[@]}") ;;
  +*)  selected=("$*") ;;
  *)   for entry in "${plusargs[@]}"; do
         [[ " $entry " == *" +test=$1 "* ]] && selected+=("$entry")
       done ;;
esac
[ ${#selected[@]} -gt 0 ] || { echo "no run matches $1"; exit 1; }

status=0
for entry in "${selected[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/sim" $entry +period_ns="$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  last=$(grep -v "^- " "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf "%-40s PASS  %6.1f s\n" "$name" "$seconds"
  else
    printf "%-40s FAIL  %6.1f s  %s\n" "$name" "$seconds" "${verdict:-no verdict}"
    status=1
  fi
done
exit $status
