#!/usr/bin/env bash
# The service-state cases of the patched bench must fail on the released RTL, which returns 0
# in reply byte 23, and every run must pass on the patched RTL. Run from the repository root
# after make patched.
set -euo pipefail

patched=build/patched
work=build/service_state_cases
threads=4
build_seconds=3600
run_seconds=900
covering=resets_core

[ -f design.json ] || { echo "run from the repository root"; exit 2; }
[ -f "$patched/design.json" ] || { echo "no $patched/design.json: run make patched first"; exit 2; }
[ -n "${PDK_ROOT:-}" ] || { echo "PDK_ROOT is not set"; exit 2; }
mkdir -p "$work"
started=$(date +%s)

# sources from a design JSON
read_design() {
  python3 - "$@" <<'END'
import json, sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    value = value[key]
print("\n".join(value) if isinstance(value, list) else value)
END
}
mapfile -t released_rtl < <(read_design design.json files)
mapfile -t patched_rtl < <(read_design "$patched/design.json" files)
mapfile -t bench_files < <(read_design "$patched/design.json" bench files)
mapfile -t bench_includes < <(read_design "$patched/design.json" bench inc)
mapfile -t macros < <(read_design design.json macros)
mapfile -t runs < <(read_design design.json bench plusargs)
bench_top=$(read_design design.json bench top)

# kit cell and SRAM models, as for the review cases
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=("$work/cells/cells.v" tests/scan/clock_gate_cells.v
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in "${macros[@]}"; do
  models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
mkdir -p "$work/cells"
yosys -q -l "$work/cells/cells.log" -p \
  "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells/cells.v"

# the patched bench built on one RTL
build() {
  local name=$1
  shift
  local dir=$work/$name includes=() folder
  rm -rf "$dir/obj"
  mkdir -p "$dir"
  for folder in "${bench_includes[@]}"; do includes+=("-I$folder"); done
  timeout "$build_seconds" verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
      --Mdir "$dir/obj" --cc --main --exe --prefix Vbench --top-module "$bench_top" -o bench \
      --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
      "${includes[@]}" -I"$patched/model" -I. "${models[@]}" "$@" "${bench_files[@]}" \
      > "$dir/verilator.log" 2>&1 || return 1
  timeout "$build_seconds" make -s -C "$dir/obj" -f Vbench.mk -j "$threads" \
      OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$dir/make.log" 2>&1 || return 1
  [ -x "$dir/obj/bench" ]
}

# one run, seed 1: PASS, FAIL, timeout, crash or no verdict
run() {
  local name=$1 plusargs=$2 status=0
  local log=$work/$name/${plusargs//[^a-z_]/}.log
  # shellcheck disable=SC2086
  timeout "$run_seconds" "$work/$name/obj/bench" +verilator+seed+1 $plusargs +seed=1 \
      +period_ns=11.428 > "$log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then echo timeout
  elif [ "$status" -ne 0 ]; then echo "crash (exit $status)"
  elif grep -q '^BENCH FAIL' "$log"; then echo FAIL
  elif grep -q '^BENCH PASS$' "$log"; then echo PASS
  else echo "no verdict"
  fi
}

missed=0
report() {
  local name=$1 plusargs=$2 expected=$3 got=$4 mark=ok
  if [ "$got" != "$expected" ]; then mark=MISSED; missed=$((missed + 1)); fi
  printf '%-9s %-22s expected %-5s got %-16s %s\n' "$name" "$plusargs" "$expected" "$got" "$mark"
}

# released RTL: the covering run must fail on byte 23
if build released "${released_rtl[@]}"; then
  got=$(run released "+test=$covering")
  report released "+test=$covering" FAIL "$got"
  grep -m 3 'service state' "$work/released/test${covering}.log" || true
else
  report released "+test=$covering" FAIL "build failed"
fi

# patched RTL: every run must pass
if build patched "${patched_rtl[@]}"; then
  for plusargs in "${runs[@]}"; do
    report patched "$plusargs" PASS "$(run patched "$plusargs")"
  done
else
  report patched "all runs" PASS "build failed"
fi

echo "$missed not as expected, $(( $(date +%s) - started )) s"
[ "$missed" -eq 0 ]
