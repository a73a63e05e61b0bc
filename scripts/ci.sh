#!/usr/bin/env bash
# ============================================================================
# ci.sh : run make steps in turn and count them
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

if [ -z "${CI_STEPS:-}" ]; then
  echo "no steps given in CI_STEPS"
  exit 1
fi

passed=0
failed=0
failures=()

# Every step runs even when an earlier one failed, so the summary is complete
step() {
  local name="$1"
  shift
  echo "=== ${name}"
  local start=${SECONDS}
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

for target in ${CI_STEPS}; do
  step "${target}" ${MAKE:-make} --no-print-directory "${target}"
done

echo
if [ ${failed} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ ${failed} -eq 0 ]
