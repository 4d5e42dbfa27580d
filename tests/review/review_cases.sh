#!/usr/bin/env bash
# Each design review case: a patch in tests/cases/review puts the plan's old behaviour back into a copy
# of the RTL, and the bench run that covers the case must fail on it. The fixed-latency assertions get
# the same treatment: a first beat one cycle late and a decision over two cycles must each fail their
# assertion, and the first-beat check with a bound of 7 cycles must fail too, since 8 are reached.
# The late first beat is also tried without the forecast's assertion, which otherwise fires first.
# Four more weaken the read window: without its count of the beats ahead of a play, without
# the beat that the output holds, without the free FIFO entries, or counting in a read slot
# the entries free a cycle too late. Each must fail the first-beat check. One more foresees
# the free entries as if the output never held its beat, and must fail free_entries_foreseen.
# The read-slot case also goes to the bounded proof of the read window, which must fail.
# Three more patches each put back one fault of earlier RTL, which the last phases of errors and
# merge_findings were written for. Run from the repository root.
set -euo pipefail

patches=tests/cases/review
work=build/review_cases
threads=4
build_seconds=3600
run_seconds=900

# case, patch, covering run, and the verdict expected: FAIL is a BENCH FAIL line or any
# failed assertion, ASSERT:NAME only the failure of the RTL assertion NAME
cases=(
  "DR-10 review_case_1.patch lone_copy FAIL"
  "DR-10/path-B review_case_1b.patch lone_copy FAIL"
  "DR-11 review_case_2.patch resets_core FAIL"
  "DR-12 review_case_3.patch errors FAIL"
  "DR-13 review_case_4.patch backpressure FAIL"
  "DR-15 review_case_5.patch mgmt_skew FAIL"
  "DR-15/timeout review_case_5b.patch mgmt_skew FAIL"
  "DR-15/reset-to-0 review_case_5c.patch mgmt_skew FAIL"
  "DR-15/kept-at-reset review_case_5d.patch mgmt_skew FAIL"
  "latency/first-beat latency_first_beat_late.patch lone_copy ASSERT:first_beat_in_time"
  "latency/first-beat/alone latency_first_beat_late_alone.patch lone_copy ASSERT:first_beat_in_time"
  "latency/decision latency_decision_late.patch workload ASSERT:decision_in_one_cycle"
  "latency/bound-7 latency_bound_7.patch lone_copy ASSERT:first_beat_in_time"
  "latency/backlog latency_backlog.patch backpressure ASSERT:first_beat_in_time"
  "latency/held-beat latency_held_beat.patch mgmt_load ASSERT:first_beat_in_time"
  "latency/entries latency_entries.patch backpressure ASSERT:first_beat_in_time"
  "latency/entry-slot latency_entry_slot.patch backpressure ASSERT:first_beat_in_time"
  "latency/foresight-held foresight_held.patch backpressure ASSERT:free_entries_foreseen"
  "fault/write-decision fault_write_decision.patch merge_findings FAIL"
  "fault/bad-unstored fault_bad_unstored.patch errors FAIL"
  "fault/length-wrap fault_length_wrap.patch errors FAIL"
)
control_runs=(lone_copy resets_core errors backpressure mgmt_skew workload merge_findings)

[ -f design.json ] || { echo "run from the repository root"; exit 2; }
[ -n "${PDK_ROOT:-}" ] || { echo "PDK_ROOT is not set"; exit 2; }
mkdir -p "$work"
started=$(date +%s)

# sources from design.json
read_design() {
  python3 - "$@" <<'END'
import json, sys
value = json.load(open("design.json"))
for key in sys.argv[1:]:
    value = value[key]
print("\n".join(value) if isinstance(value, list) else value)
END
}
mapfile -t rtl_files < <(read_design files)
mapfile -t bench_files < <(read_design bench files)
mapfile -t bench_includes < <(read_design bench inc)
mapfile -t macros < <(read_design macros)
bench_top=$(read_design bench top)

# kit cell and SRAM models
# The Liberty reader leaves out the clock gate cells, so their models come from the
# scan test. The SRAM models need FUNCTIONAL, set on the command line below.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=("$work/cells/cells.v" tests/scan/clock_gate_cells.v
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in "${macros[@]}"; do
  models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
mkdir -p "$work/cells"
yosys -q -l "$work/cells/cells.log" -p \
  "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells/cells.v"
for model in "${models[@]}"; do
  [ -f "$model" ] || { echo "missing model $model"; exit 2; }
done

# copy of rtl/ with a patch applied, then the bench built on it
build() {
  local name=$1 patch=$2
  local dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if [ -n "$patch" ]; then
    patch -s -p1 -d "$dir" < "$patches/$patch" > "$dir/patch.log" 2>&1 || return 1
  fi

  local sources=("${models[@]}") includes=() file folder
  for file in "${rtl_files[@]}"; do sources+=("$dir/$file"); done
  sources+=("${bench_files[@]}")
  for folder in "${bench_includes[@]}"; do includes+=("-I$folder"); done

  timeout "$build_seconds" verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
      --Mdir "$dir/obj" --cc --main --exe --prefix Vbench --top-module "$bench_top" -o bench \
      --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
      "${includes[@]}" -Imodel "-I$dir/rtl" -I. "${sources[@]}" > "$dir/verilator.log" 2>&1 || return 1
  timeout "$build_seconds" make -s -C "$dir/obj" -f Vbench.mk -j "$threads" \
      OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$dir/make.log" 2>&1 || return 1
  [ -x "$dir/obj/bench" ]
}

# one run, seed 1; the verdict goes to NAME/RUN.result
run() {
  local name=$1 test=$2
  local log=$work/$name/$test.log status=0
  timeout "$run_seconds" "$work/$name/obj/bench" +verilator+seed+1 "+test=$test" +seed=1 \
      +period_ns=11.428 > "$log" 2>&1 || status=$?
  local assertion
  assertion=$(grep -o -m1 'Assertion failed in [^:]*' "$log" | sed 's/.*\.//' || true)
  if [ -n "$assertion" ]; then
    echo "ASSERT:$assertion" > "$work/$name/$test.result"
  elif [ "$status" -eq 124 ]; then
    echo "timeout" > "$work/$name/$test.result"
  elif [ "$status" -ne 0 ]; then
    echo "crash (exit $status)" > "$work/$name/$test.result"
  elif grep -q '^BENCH FAIL' "$log"; then
    echo "FAIL" > "$work/$name/$test.result"
  elif grep -q '^BENCH PASS$' "$log"; then
    echo "PASS" > "$work/$name/$test.result"
  else
    echo "no verdict" > "$work/$name/$test.result"
  fi
}

# builds, one at a time
declare -A built
if build control ""; then built[control]=1; else echo "control: build failed, see $work/control"; fi
for entry in "${cases[@]}"; do
  read -r name patch test expected <<< "$entry"
  folder=${patch%.patch}
  if build "$folder" "$patch"; then built[$folder]=1; else echo "$name: build failed, see $work/$folder"; fi
done

# runs, at most $threads at a time
jobs_running=0
start_run() {
  run "$@" &
  jobs_running=$((jobs_running + 1))
  if [ "$jobs_running" -ge "$threads" ]; then
    wait -n || true
    jobs_running=$((jobs_running - 1))
  fi
}
if [ -n "${built[control]:-}" ]; then
  for test in "${control_runs[@]}"; do start_run control "$test"; done
fi
for entry in "${cases[@]}"; do
  read -r name patch test expected <<< "$entry"
  folder=${patch%.patch}
  if [ -n "${built[$folder]:-}" ]; then start_run "$folder" "$test"; fi
done
wait

# Window mutants that the bench can miss also get the bounded proof of the read window
# (make formal-window), on a copy of the checkout with the patch applied. The proof's
# verdict is the first assertion that fails.
formal_cases=(
  "latency/entry-slot/proof latency_entry_slot.patch"
)
prove() {
  local patch=$1
  local folder=proof_${patch%.patch}
  local dir=$work/$folder assertion
  rm -rf "$dir"
  mkdir -p "$dir/checkout"
  git ls-files -z | xargs -0 cp --parents -t "$dir/checkout"
  patch -s -p1 -d "$dir/checkout" < "$patches/$patch" > "$dir/patch.log" 2>&1 || return 1
  built[$folder]=1
  if (cd "$dir/checkout" && make formal-window) > "$dir/proof.log" 2>&1; then
    echo "PASS" > "$dir/formal-window.result"
  else
    assertion=$(grep -o -m1 'failed assertion [^ ]*' "$dir/checkout/build/formal-window/bmc.log" 2>/dev/null |
                sed 's/.*\.//' || true)
    if [ -n "$assertion" ]; then
      echo "ASSERT:$assertion" > "$dir/formal-window.result"
    else
      echo "no verdict" > "$dir/formal-window.result"
    fi
  fi
}
for entry in "${formal_cases[@]}"; do
  read -r name patch <<< "$entry"
  prove "$patch" || echo "$name: patch failed, see $work/proof_${patch%.patch}"
done

# results
missed=0
report() {
  local name=$1 folder=$2 test=$3 expected=$4 got
  if [ -z "${built[$folder]:-}" ]; then
    got="build failed"
  else
    got=$(cat "$work/$folder/$test.result" 2>/dev/null || echo "no result")
  fi
  local mark=MISSED
  if [ "$got" = "$expected" ] || { [ "$expected" = FAIL ] && [[ "$got" == ASSERT:* ]]; }; then
    mark=ok
  else
    missed=$((missed + 1))
  fi
  printf '%-24s %-14s expected %-30s got %-30s %s\n' "$name" "$test" "$expected" "$got" "$mark"
}
for test in "${control_runs[@]}"; do report control control "$test" PASS; done
for entry in "${cases[@]}"; do
  read -r name patch test expected <<< "$entry"
  report "$name" "${patch%.patch}" "$test" "$expected"
done
for entry in "${formal_cases[@]}"; do
  read -r name patch <<< "$entry"
  report "$name" "proof_${patch%.patch}" formal-window ASSERT:first_beat_in_time
done

echo "$missed not as expected, $(( $(date +%s) - started )) s"
[ "$missed" -eq 0 ]
