#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
model=${1:-$root/model/murphi/lockstep.m}
out=$root/build/murphi
name=$(basename "$model" .m)

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found" >&2
    exit 1
  fi
done
if [ ! -f "$model" ]; then
  echo "run.sh: $model not found" >&2
  exit 1
fi
mkdir -p "$out"
rm -f "$out/$name" "$out/$name.c" "$out/$name.log"

rumur --threads 4 --output "$out/$name.c" "$model"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

status=0
timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || status=$?
grep -a -v "states explored in" "$out/$name.log" | tail -n 40

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within 300 s"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -a -q "^[[:space:]]*No error found\.$" "$out/$name.log"; then
  echo "$name: FAIL, exit status $status, see $out/$name.log"
  exit 1
fi
echo "$name: PASS"
