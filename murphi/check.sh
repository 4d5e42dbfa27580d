#!/bin/bash
# Usage: check.sh MODEL.m NAME OUTDIR [CONSTANT=VALUE ...]; MODEL_STEP=build or run
# does only that half
set -euo pipefail

model=$1
name=$2
out=$3
shift 3

threads=${MODEL_THREADS:-4}
limit=${MODEL_SECONDS:-300}
step=${MODEL_STEP:-all}
base=$out/$(basename "$model" .m)_$name
mkdir -p "$out"

if [ "$step" != run ]; then

# constants of this configuration
cp "$model" "$base.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -Eq "^  $constant: +[^;]+;" "$base.m" || { echo "$base: no constant $constant" >&2; exit 1; }
  sed -Ei "s/^(  $constant: +)[^;]+;/\1$value;/" "$base.m"
done

# a deliberate break of one rule, to see the checks fail
if [ -n "${MODEL_EDIT:-}" ]; then
  before=$(md5sum < "$base.m")
  sed -i -e "$MODEL_EDIT" "$base.m"
  [ "$(md5sum < "$base.m")" != "$before" ] || { echo "$base: edit did not apply" >&2; exit 1; }
fi

rumur --threads "$threads" --output "$base.c" "$base.m"
cc -std=c11 -O2 -mcx16 -o "$base" "$base.c" -lpthread
fi
[ "$step" != build ] || exit 0

start=$(date +%s)
status=0
timeout "$limit" "$base" > "$base.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# the verifier prints progress lines; keep its summary
states=$(grep -Eo "^[[:space:]]*[0-9]+ states, " "$base.log" | grep -Eo "[0-9]+" || true)
if [ "$status" = 124 ]; then
  echo "$base: FAIL, not finished in $limit s" >&2
  exit 1
fi
if [ "$status" != 0 ] || ! grep -q "No error found" "$base.log" || [ -z "$states" ]; then
  grep -v "states explored in" "$base.log" | grep -E -A3 "error trace|Status" >&2 || true
  echo "$base: FAIL, exit $status, see $base.log" >&2
  exit 1
fi
grep -E "cover .* hit" "$base.log" | sed -E "s/^[[:space:]]*/$name: /" || true
echo "$name: pass, $states states in $seconds s"
