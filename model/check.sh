#!/bin/bash
# ============================================================================
# check.sh : generate, build and run one Murphi model check
# ============================================================================
# usage: check.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the violation that the run must report.

set -euo pipefail

name=$1
model=$2
expect=$3
shift 3

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_DIR:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$out"

# ---- Constants -------------------------------------------------------------

cp "$here/$model.m" "$out/$name.m"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  if ! grep -Eq "^  $key +: +[0-9]+;" "$out/$name.m"; then
    echo "$name: FAIL, $model.m has no constant $key"
    exit 1
  fi
  sed -i -E "s/^  $key +: +[0-9]+;/  $key : $value;/" "$out/$name.m"
done

# ---- Verifier --------------------------------------------------------------

rumur --threads "$threads" --deadlock-detection stuttering \
      --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1
cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

start=$(date +%s)
set +e
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -n 1 || true)

# ---- Verdict ---------------------------------------------------------------

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, unfinished after $limit s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "$name: pass, $states in $seconds s"
    exit 0
  fi
  echo "$name: FAIL, see $out/$name.log"
  grep -A 2 "error trace for" "$out/$name.log" || tail -n 5 "$out/$name.log"
  exit 1
fi

if [ "$status" -ne 0 ] && grep -qF "$expect" "$out/$name.log"; then
  echo "$name: reports \"$expect\" as expected, $states in $seconds s"
  exit 0
fi
echo "$name: FAIL, expected \"$expect\", see $out/$name.log"
exit 1
