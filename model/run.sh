#!/bin/sh
# Protocol model check
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-4}
mkdir -p "$out"

for model in messages walker; do
  # generate and compile the verifier
  echo "model $model: generating"
  rumur --threads "$threads" --deadlock-detection stuttering \
    --output "$out/$model.c" "$root/model/$model.m"
  cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

  # run it and keep the log
  echo "model $model: checking"
  status=0
  "$out/$model" > "$out/$model.log" 2>&1 || status=$?
  grep -E "states, .* rules fired|cover \"" "$out/$model.log" || true
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$model.log"; then
    grep -A2 "error trace for" "$out/$model.log" || true
    echo "model $model: FAIL, see $out/$model.log"
    exit 1
  fi
  echo "model $model: pass"
done
