#!/bin/bash
# usage: scripts/own_checks.sh [CHECK...]
set -uo pipefail
cd "$(dirname "$0")/.."

# the routed main line and its views by default; OWN_RESULTS and OWN_HANDOFF
# name another routed database and its views, whose reports (the scan chains)
# stand beside it
results=${OWN_RESULTS:-build/flow/results/ihp-sg13g2/noise_mitigation/base}
reports=${results/\/results\//\/reports\/}
handoff=${OWN_HANDOFF:-build/handoff}
chains=${SCAN_CHAINS:-$reports/scan_chains.txt}
out=${OWN_CHECKS_DIR:-build/checks}
seconds=${CHECK_SECONDS:-300}
all=(scan_shift capture reset_x utilization skew bench_figures stall_bcast rc_rules)
make_quiet=(make -s --no-print-directory)
make_routed=(make -s --no-print-directory RESULTS="$PWD/$results" HANDOFF_DIR="$handoff")

# a check's command, with its log and a time limit; a time-out is a failure
run() {
  local name=$1
  shift
  rm -rf "${out:?}/$name" "$out/$name.log"
  mkdir -p "$out/$name"
  timeout -k 10 "$seconds" "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    late="timed out after $seconds s"
    echo "$late" >> "$out/$name.log"
  fi
  return "$status"
}

# first group of the first line that matches
pick() {
  sed -n -E "s/$1/\\1/p" "$2" 2>/dev/null | head -1
}

scan_shift() {
  run scan_shift python3 scripts/scan_shift_sim.py "${SCAN_NETLIST:-$results/6_final.v}" \
    --chains "$chains" --work "$out/scan_shift"
  local status=$? lengths shifts wrong
  wrong=$(pick '.*SCAN SHIFT FAIL: ([0-9]+ wrong bits).*' "$out/scan_shift.log")
  if [ -n "$wrong" ]; then
    figure="$wrong, first at $(grep -m1 -E '^chain [0-9]+, shift' "$out/scan_shift.log")"
  fi
  [ "$status" -eq 0 ] || return 1
  lengths=$(pick '^chain lengths (.*)$' "$out/scan_shift.log")
  shifts=$(pick '.*SCAN SHIFT PASS: [0-9]+ chains, ([0-9]+) shifts.*' "$out/scan_shift.log")
  [ -n "$lengths" ] && [ -n "$shifts" ] || return 1
  figure="$(wc -w <<< "$lengths") chains of $(tr ' ' '\n' <<< "$lengths" | sort -n | sed -n '1p;$p' | paste -sd-) flops, $shifts shifts"
}

capture() {
  run capture python3 scripts/capture_sim.py "${CAPTURE_NETLIST:-$results/6_final.v}" \
    --reference "${CAPTURE_REFERENCE:-build/flow/synth/noise_mitigation.v}" \
    --chains "$chains" --work "$out/capture"
  local status=$?
  figure=$(sed -n -E 's/^CAPTURE (PASS|FAIL): (.*)$/\2/p' "$out/capture.log" | head -1)
  [ "$status" -eq 0 ] && grep -q '^CAPTURE PASS: ' "$out/capture.log"
}

reset_x() {
  run reset_x python3 scripts/reset_x_check.py "${RESET_NETLIST:-$results/6_final.v}" --work "$out/reset_x"
  local status=$? unknown
  unknown=$(sed -n -E 's/^.*: ([a-z_]+) is unknown$/\1/p' "$out/reset_x.log" | paste -sd' ')
  figure=$(sed -n -E 's/.*RESET X (PASS|FAIL): (.*)$/\2/p' "$out/reset_x.log" | head -1)${unknown:+; unknown: $unknown}
  [ "$status" -eq 0 ] && grep -q 'RESET X PASS: ' "$out/reset_x.log"
}

# at global placement where the results hold it; an ECO has only its final
# database, which holds the tree and the repairs too
utilization() {
  local design=${UTILIZATION_DESIGN:-$results/3_3_place_gp.odb}
  [ -n "${UTILIZATION_DESIGN:-}" ] || [ -f "$design" ] || design=$results/6_final.odb
  run utilization "${make_quiet[@]}" utilization UTILIZATION_DESIGN="$design" CHECK_LOGS="$out/utilization"
  local log=$out/utilization/3_utilization.log
  figure=$(sed -n -E 's/^(pass|FAIL): utilization over the L ([0-9.]+%).*(target [^)]*)\)$/\2 over the L, \3/p' "$log" | head -1)
  [ -n "$figure" ] && figure="$figure, $(basename "$design")"
  local others outside
  others=$(grep -v '^FAIL: port buffers' "$log" 2>/dev/null | grep -c '^FAIL: ')
  outside=$(pick '^FAIL: port buffers in the L.s rows \(([0-9]+ placed, [0-9]+ outside).*$' "$log")
  [ -n "$outside" ] && figure="$figure; port buffers $outside the L"
  grep -q '^pass: utilization' "$log" && grep -q '^floorplan check:' "$log" && [ -z "$outside" ] || return 1
  if [ "${others:-0}" -gt 0 ]; then
    figure="$figure; note: $others other floorplan items failed, see $log"
  fi
}

skew() {
  run skew "${make_routed[@]}" skew CHECK_LOGS="$out/skew"
  local status=$? slow fast slow_rc fast_rc limit unjudged
  slow=$(pick '^clk skew slow ([0-9.]+) ns$' "$out/skew/6_skew_slow.log")
  fast=$(pick '^clk skew fast ([0-9.]+) ns$' "$out/skew/6_skew_fast.log")
  limit=$(cat "$out"/skew/6_skew_*.log 2>/dev/null | sed -n -E 's/^clk skew ([a-z]+) exceeds ([0-9.]+) ns$/\2/p' | head -1)
  unjudged=$(cat "$out"/skew/6_skew_*.log 2>/dev/null | sed -n -E 's/^[a-z_]+ no clock arrival [a-z]+ //p' | sort -u | wc -l)
  slow_rc=$(pick '^clk skew slow ([0-9.]+) ns$' "$out/skew/6_skew_slow_rc.log")
  fast_rc=$(pick '^clk skew fast ([0-9.]+) ns$' "$out/skew/6_skew_fast_rc.log")
  [ -n "$slow" ] && [ -n "$fast" ] && figure="clk $slow ns slow, $fast ns fast; $slow_rc and $fast_rc ns with the corners' capacitance${limit:+, over the limit of $limit ns}"
  local mean_slow mean_fast moved
  mean_slow=$(pick '^clk mean arrival shift slow ([-+0-9.]+) ns.*$' "$out/skew/6_skew_slow_rc.log")
  mean_fast=$(pick '^clk mean arrival shift fast ([-+0-9.]+) ns.*$' "$out/skew/6_skew_fast_rc.log")
  moved=$(cat "$out"/skew/6_skew_*.log 2>/dev/null | grep -c 'moved by more than')
  figure="$figure; mean arrival against release 1.1 $mean_slow ns slow, $mean_fast ns fast${moved:+$([ "$moved" -gt 0 ] && echo ", moved by more than the tolerance")}"
  local spares
  spares=$(cat "$out"/skew/6_skew_*.log 2>/dev/null | sed -n -E 's/^clk spare (spare_[0-9]+_flop) ([a-z]+) outside .*/\1 \2/p' | sort -u | paste -sd, | sed 's/,/, /g')
  if grep -q '^clk latest sink .* is a spare flop' "$out"/skew/6_skew_*.log 2>/dev/null; then
    spares="${spares:+$spares; }a spare flop is the latest sink"
  fi
  if [ -n "$spares" ]; then
    figure="$figure; spare flops outside the functional arrivals: $spares"
  else
    figure="$figure; spare flops within the functional arrivals at both corners"
  fi
  [ "$unjudged" -gt 0 ] && figure="${figure:+$figure, }$unjudged clock pins with no clock arrival"
  [ "$status" -eq 0 ] && [ -n "$slow" ] && [ -n "$fast" ] && [ -n "$slow_rc" ] && [ -n "$fast_rc" ] && [ "$unjudged" -eq 0 ] \
    && [ -n "$mean_slow" ] && [ -n "$mean_fast" ] \
    && grep -q '^clk unjudged slow 0$' "$out/skew/6_skew_slow.log" \
    && grep -q '^clk unjudged fast 0$' "$out/skew/6_skew_fast.log"
}

# slow-corner setup slack with the kit's magic-derived rules, no worse than
# release 1.1's (run signoff11), so that the open extraction question is not
# made harder
rc_rules() {
  local floor=${RC_RULES_FLOOR_NS:--1.252}
  seconds=${RC_RULES_SECONDS:-900} run rc_rules "${make_routed[@]}" rc-rules RC_RULES_OUT="$(realpath -m "$out/rc_rules")"
  local status=$? slow
  slow=$(pick '^worst setup slow (-?[0-9.]+) ns$' "$out/rc_rules/slack_slow.log")
  [ -n "$slow" ] || return 1
  if awk -v slack="$slow" -v floor="$floor" 'BEGIN { exit !(slack >= floor) }'; then
    figure="setup $slow ns at the slow corner, floor $floor ns"
  else
    figure="setup $slow ns at the slow corner, below the floor of $floor ns"
    return 1
  fi
  [ "$status" -eq 0 ]
}

bench_figures() {
  local source=${BENCH_FIGURES:-build/signoff/noise_mitigation/report.json}
  run bench_figures python3 scripts/check_bench_figures.py "$source"
  local status=$?
  figure=$(sed -n -E 's/^BENCH FIGURES (PASS|FAIL): (.*)$/\2/p' "$out/bench_figures.log" | head -1)
  [ -n "$figure" ] && figure="$figure ($source)"
  [ "$status" -eq 0 ] && grep -q '^BENCH FIGURES PASS: ' "$out/bench_figures.log"
}

stall_bcast() {
  run stall_bcast "${make_routed[@]}" stall-bcast CHECK_LOGS="$out/stall_bcast"
  local status=$? log=$out/stall_bcast/6_stall_bcast.log stall bcast
  stall=$(pick '^stall_en worst setup slack (.*) ns$' "$log")
  bcast=$(pick '^bcast worst setup slack (.*) ns$' "$log")
  [[ $stall =~ ^-?[0-9.]+$ ]] && stall="$stall ns"
  [[ $bcast =~ ^-?[0-9.]+$ ]] && bcast="$bcast ns"
  local gates lanes
  gates=$(pick '^stall_en gate enable worst setup slack (.*)$' "$log")
  lanes=$(pick '^stall_en lane enable worst setup slack (.*)$' "$log")
  local tags loads stages
  tags=$(pick '^stall_en tag register worst setup slack (.*) ns at .*$' "$log")
  loads=$(pick '^stall_en tag load enable worst setup slack (.*) ns at .*$' "$log")
  stages=$(pick '^stall_en capture and engine gate enable worst setup slack (.*)$' "$log")
  [[ $tags =~ ^-?[0-9.]+$ ]] && tags="$tags ns"
  [[ $loads =~ ^-?[0-9.]+$ ]] && loads="$loads ns"
  [ -n "$stall$bcast" ] && figure="stall_en ${stall:-none}, bcast ${bcast:-none}, clock gate enables from stall_en ${gates:-none}, lane macro enables and gain loads ${lanes:-none}, step tags ${tags:-none}, their load enable ${loads:-none}, capture and engine gate enables ${stages:-none}, routed, slow corner"
  [ "$status" -eq 0 ] && [[ $stall =~ ^[0-9.]+\ ns$ ]] && [[ $bcast =~ ^[0-9.]+\ ns$ ]] && [[ $lanes =~ ^[0-9.]+\ ns ]] \
    && [[ $tags =~ ^[0-9.]+\ ns$ ]] && [[ $loads =~ ^[0-9.]+\ ns$ ]] && [[ $stages =~ ^[0-9.]+\ ns ]]
}

mkdir -p "$out"
passed=0
failed=0
for name in "${@:-${all[@]}}"; do
  figure=""
  late=""
  if [[ " ${all[*]} " != *" $name "* ]]; then
    figure="no such check; the checks are ${all[*]}"
    status=1
  else
    "$name"
    status=$?
  fi
  if [ -n "$late" ]; then
    figure="$late${figure:+; $figure}"
    status=1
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
