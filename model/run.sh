#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/model

# four threads and a fixed table size so that runs repeat
for model in vma_grant vma_messages; do
  rumur --quiet --threads 4 --pack-state off --set-capacity 536870912 \
    --output build/model/$model.c model/$model.m
  cc -O2 -mcx16 -o build/model/$model build/model/$model.c -lpthread

  # a time-out or a counterexample fails the run
  status=0
  timeout 300 build/model/$model > build/model/$model.log 2>&1 || status=$?
  grep -A 2 "^State Space Explored" build/model/$model.log | sed "s/^\s*/$model: /" | grep "states" || true
  if [ "$status" -ne 0 ] || ! grep -q "No error found" build/model/$model.log; then
    grep -m 1 -E "failed|deadlock" build/model/$model.log || true
    echo "$model: FAIL (exit $status), see build/model/$model.log" >&2
    exit 1
  fi
  echo "$model: pass"
done
