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
  # Every check that the run was asked for must have passed, be open under a
  # row of signoff/pending, or have had nothing to judge (n/a, as the lock
  # outside the project's own tree); anything else fails the step.
  local report=$1
  shift
  python3 - "$report" "$@" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
wanted = sys.argv[2:]
print("verdict:", report.get("verdict", "(none)"))
checks = report.get("checks", {})
bad = []
for name in wanted:
    status = checks.get(name, {}).get("status", "not run")
    print(f"  {name}: {status}")
    if status not in ("pass", "open", "n/a"):
        bad.append(name)
sys.exit(1 if bad else 0)
PY
}

bench() {
  signoff run signoff/noise_mitigation.toml --only lock,design,bench,mutants,coverage \
    --out build/signoff/ci_bench -j "$cores"
  verdict_ok build/signoff/ci_bench/report.json lock design bench mutants coverage
}

cores=$(nproc)

step "lock, design, bench, mutants and coverage" bench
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
