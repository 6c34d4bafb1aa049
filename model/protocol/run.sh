#!/usr/bin/env bash
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
threads=4
limit_s=300

if ! command -v rumur >/dev/null; then
  echo "model: rumur is not installed (Debian package rumur)" >&2
  exit 1
fi

work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

status=0
for model in ring accumulator; do
  rumur --threads "$threads" --deadlock-detection stuck --output "$work/$model.c" "$here/$model.m"
  cc -O2 -mcx16 -o "$work/$model" "$work/$model.c" -lpthread

  # the verifier exits 0 only when it has explored every state and proved every property
  start=$(date +%s)
  if timeout "$limit_s" "$work/$model" >"$work/$model.log" 2>&1 && grep -q "No error found" "$work/$model.log"; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  explored=$(sed -n 's/^[[:space:]]*\([0-9]* states,\)/\1/p' "$work/$model.log" | tail -1)
  echo "model $model: $result in $(( $(date +%s) - start )) s (${explored:-no state count})"

  if [ "$result" = FAIL ]; then
    grep -v -E "^[[:space:]]+thread [0-9]+:" "$work/$model.log" | head -200
  fi
done

exit "$status"
