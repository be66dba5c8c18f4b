#!/bin/bash
# usage: scripts/own_checks.sh [CHECK...]
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/ihp-sg13g2/noise_mitigation/base
out=${OWN_CHECKS_DIR:-build/checks}
seconds=${CHECK_SECONDS:-300}
all=(scan_shift reset_x utilization skew bench_figures stall_bcast)
make_quiet=(make -s --no-print-directory)

# a check's command, with its log and a time limit; a time-out is a failure
run() {
  local name=$1
  shift
  rm -rf "${out:?}/$name" "$out/$name.log"
  mkdir -p "$out/$name"
  timeout -k 10 "$seconds" "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "timed out after $seconds s" >> "$out/$name.log"
    figure="timed out after $seconds s"
  fi
  return "$status"
}

# value of the first line of a file that matches a pattern, by sed
pick() {
  sed -n -E "s/$1/\\1/p" "$2" 2>/dev/null | head -1
}

scan_shift() {
  run scan_shift python3 scripts/scan_shift_sim.py "${SCAN_NETLIST:-$results/6_final.v}" \
    ${SCAN_CHAINS:+--chains "$SCAN_CHAINS"} --work "$out/scan_shift" || return 1
  local lengths shifts
  lengths=$(pick '^chain lengths (.*)$' "$out/scan_shift.log")
  shifts=$(pick '.*SCAN SHIFT PASS: [0-9]+ chains, ([0-9]+) shifts.*' "$out/scan_shift.log")
  [ -n "$lengths" ] && [ -n "$shifts" ] || return 1
  figure="$(wc -w <<< "$lengths") chains of $(tr ' ' '\n' <<< "$lengths" | sort -n | sed -n '1p;$p' | paste -sd-) flops, $shifts shifts"
}

reset_x() {
  run reset_x python3 scripts/reset_x_check.py "${RESET_NETLIST:-$results/6_final.v}" --work "$out/reset_x" || return 1
  figure=$(pick '.*RESET X PASS: (.*)$' "$out/reset_x.log")
  [ -n "$figure" ]
}

utilization() {
  run utilization "${make_quiet[@]}" utilization CHECK_LOGS="$out/utilization"
  local log=$out/utilization/3_utilization.log
  figure=$(sed -n -E 's/^(pass|FAIL): utilization over the L ([0-9.]+%).*(target [^)]*)\)$/\2 over the L, \3/p' "$log" | head -1)
  local others
  others=$(grep -c '^FAIL: ' "$log" 2>/dev/null)
  grep -q '^pass: utilization' "$log" && grep -q '^floorplan check:' "$log" || return 1
  if [ "${others:-0}" -gt 0 ]; then
    figure="$figure; note: $others other floorplan items failed, see $log"
  fi
}

skew() {
  run skew "${make_quiet[@]}" skew CHECK_LOGS="$out/skew"
  local status=$? slow fast limit
  slow=$(pick '^clk skew slow ([0-9.]+) ns$' "$out/skew/6_skew_slow.log")
  fast=$(pick '^clk skew fast ([0-9.]+) ns$' "$out/skew/6_skew_fast.log")
  limit=$(cat "$out"/skew/6_skew_*.log 2>/dev/null | sed -n -E 's/^clk skew ([a-z]+) exceeds ([0-9.]+) ns$/\2/p' | head -1)
  [ -n "$slow" ] && [ -n "$fast" ] && figure="clk $slow ns slow, $fast ns fast${limit:+, over the limit of $limit ns}"
  [ "$status" -eq 0 ] && [ -n "$slow" ] && [ -n "$fast" ]
}

bench_figures() {
  local source=${BENCH_FIGURES:-build/signoff/noise_mitigation/report.json}
  run bench_figures python3 scripts/check_bench_figures.py "$source" || return 1
  figure=$(pick '^BENCH FIGURES PASS: (.*)$' "$out/bench_figures.log")
  [ -n "$figure" ] && figure="$figure ($source)"
}

stall_bcast() {
  run stall_bcast "${make_quiet[@]}" stall-bcast CHECK_LOGS="$out/stall_bcast"
  local status=$? log=$out/stall_bcast/6_stall_bcast.log stall bcast
  stall=$(pick '^stall_en worst setup slack (.*) ns$' "$log")
  bcast=$(pick '^bcast worst setup slack (.*) ns$' "$log")
  [ -n "$stall$bcast" ] && figure="stall_en ${stall:-none} ns, bcast ${bcast:-none} ns, routed, slow corner"
  [ "$status" -eq 0 ] && [[ $stall =~ ^[0-9.]+$ ]] && [[ $bcast =~ ^[0-9.]+$ ]]
}

mkdir -p "$out"
passed=0
failed=0
for name in "${@:-${all[@]}}"; do
  figure=""
  if [[ " ${all[*]} " != *" $name "* ]]; then
    figure="no such check; the checks are ${all[*]}"
    status=1
  else
    "$name"
    status=$?
  fi

  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    printf 'PASS  %-14s %s\n' "$name" "$figure"
  else
    failed=$((failed + 1))
    if [ -z "$figure" ] && [ -f "$out/$name.log" ]; then
      figure=$(grep -v -E '^\[INFO|^read |^generated-by|^ *$' "$out/$name.log" | tail -1)
    fi
    printf 'FAIL  %-14s %s\n' "$name" "${figure:-no log}"
    if [ -f "$out/$name.log" ]; then
      grep -v -E '^\[INFO|^read |^generated-by|^ *$' "$out/$name.log" | tail -8 | sed 's/^/      /'
    fi
  fi
done

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
