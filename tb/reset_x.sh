#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."

out=build/reset_x
swaps=()
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --swap) swaps+=("$2"); shift 2 ;;
    *) echo "usage: tb/reset_x.sh [--out DIR] [--swap rtl/FILE.sv=COPY]..." >&2; exit 2 ;;
  esac
done

# TOOLS
for tool in iverilog vvp jq timeout; do
  if ! command -v $tool > /dev/null; then
    echo "RESET-X FAIL $tool not found"
    exit 1
  fi
done
mkdir -p "$out"
iverilog -V 2>&1 | head -n 1

# The RTL has no timescale of its own and is given the bench's.
printf '+timescale+1ns/1ps\n' > "$out/timescale.cf"

# SOURCES
# A swap compiles a copy in place of one source, for a run on a bad input.
# It must name a source of a level and an existing copy, or the check would
# run on the original.
for swap in "${swaps[@]}"; do
  if ! jq -r '.files[]' designs/sfp_top.json designs/sfp_lane.json | grep -x -- "${swap%%=*}" > /dev/null \
      || [ ! -f "${swap#*=}" ]; then
    echo "RESET-X FAIL --swap $swap names no source or no copy"
    exit 1
  fi
  echo "reset-x: ${swap#*=} is compiled in place of ${swap%%=*}"
done

sources() {
  local file swap
  for file in $(jq -r '.files[]' "designs/$1.json"); do
    for swap in "${swaps[@]}"; do
      if [ "${swap%%=*}" = "$file" ]; then
        file=${swap#*=}
      fi
    done
    echo "$file"
  done
}

# COMPILE
# Icarus makes an always_comb with a constant part select sensitive to the
# whole vector and says so with a "sorry". That only adds evaluations, so
# those lines are accepted. Any other line from the compiler fails the run.
compile() {
  local level=$1 bench=$2
  shift 2
  local log="$out/$level.compile.log"
  local files
  files=$(sources "$level") || return 1
  if ! iverilog -g2012 -c "$out/timescale.cf" -o "$out/$level.vvp" -s "$bench" \
      $files "$@" "tb/$bench.sv" > "$log" 2>&1; then
    tail -n 5 "$log"
    echo "RESET-X FAIL $level does not compile, see $log"
    return 1
  fi
  if grep -v 'sorry: constant selects in always_\* processes are not fully supported' "$log" | grep -q .; then
    grep -v 'sorry: constant selects in always_\* processes are not fully supported' "$log" | head -n 5
    echo "RESET-X FAIL $level: unexpected compiler output, see $log"
    return 1
  fi
  echo "reset-x: $level compiled, $(wc -l < "$log") sensitivity notes"
}

# RUN
runs=0
failed=0

run() {
  local level=$1 case=$2
  shift 2
  local log="$out/$level.$case.log"
  runs=$((runs + 1))
  echo "reset-x: $level, $case"
  timeout 600 vvp -n "$out/$level.vvp" "$@" > "$log" 2>&1
  local status=$?
  grep '^reset-x:' "$log"
  if [ $status -eq 0 ] && grep -q '^RESET-X PASS' "$log" && ! grep -q '^RESET-X FAIL' "$log"; then
    grep '^RESET-X PASS' "$log"
  elif grep -q '^RESET-X FAIL' "$log"; then
    grep '^RESET-X FAIL' "$log"
    failed=$((failed + 1))
  else
    tail -n 3 "$log"
    echo "RESET-X FAIL $level $case: no result line, exit status $status, see $log"
    failed=$((failed + 1))
  fi
}

# TOP
# The reset windows are 48 clk cycles (45.264 ns). Both resets are run
# together, and each side is also released while the other is half way
# through its own window.
if compile sfp_top reset_x_tb models/fakeram_256x64.sv models/fakeregfile_64x64.sv; then
  run sfp_top together
  run sfp_top apb_late +presetn_at_ns=22.632
  run sfp_top core_late +rst_n_at_ns=22.632
else
  runs=$((runs + 1))
  failed=$((failed + 1))
fi

# LANE
if compile sfp_lane reset_x_lane_tb models/fakeregfile_64x64.sv; then
  run sfp_lane alone
else
  runs=$((runs + 1))
  failed=$((failed + 1))
fi

if [ $failed -ne 0 ]; then
  echo "RESET-X FAIL $failed of $runs runs"
  exit 1
fi
echo "RESET-X PASS $runs runs"
