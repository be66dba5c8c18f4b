#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

verdict_ok() {
  local report=$1
  python3 - "$report" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
verdict = report.get("verdict", "")
print("verdict:", verdict)
sys.exit(0 if verdict in ("SIGNOFF PARTIAL", "SIGNOFF PASS", "SIGNOFF OPEN") else 1)
PY
}

bench() {
  signoff run signoff/noise_mitigation.toml --only lock,design,bench,mutants \
    --out build/signoff/ci_bench && verdict_ok build/signoff/ci_bench/report.json
}

step "lock, design, bench and mutants" bench
step "synthesis and placement with its checks" make place
step "floorplan and scan targets" make check-floorplan
step "equivalence of the placed netlist" make equiv
step "early sign-off on the placed layout" make signoff-early

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
