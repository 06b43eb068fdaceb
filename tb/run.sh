#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb}
jobs=${BENCH_JOBS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
runs="workload:1 stalls:2 config:3 reset_alone:4 reset_ring_traffic:5 reset_together:6 handshake:7 reset_trg_mid:8 framing:9 rates:10 stalls:12 sweep:13"
flags="--binary --timing -j $jobs --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS OPT_FAST=-O2"

usage() {
  echo "usage: tb/run.sh [all | model | cases | build | partition | RUN [+plusargs]]" >&2
  echo "runs: $runs" >&2
  exit 2
}

build_bench() {
  local top=${1:-moonsnail_trg_tb} rtl files
  rtl="rtl/trg_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/trg_pkg.sv$' | tr '\n' ' ')"
  files="model/trg_model_pkg.sv tb/stimulus_pkg.sv tb/moonsnail_trg_tb.sv"
  [ "$top" = track_partition_tb ] && files="model/trg_model_pkg.sv tb/track_partition_tb.sv"
  mkdir -p "$build"
  verilator $flags +define+FUNCTIONAL \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    $rtl $files \
    --top-module "$top" -Mdir "$build/obj_$top" > "$build/build_$top.log" 2>&1 \
    || { tail -40 "$build/build_$top.log"; echo "bench build failed, see $build/build_$top.log" >&2; exit 1; }
}

# one run; prints its verdict and wall time
run_one() {
  local top=$1 name=$2 seed=$3
  shift 3
  local log="$build/logs/${name}_$seed.log"
  local start end verdict
  mkdir -p "$build/logs"
  start=$(date +%s.%N)
  "$build/obj_$top/V$top" "+test=$name" "+seed=$seed" "$@" +verilator+error+limit+100000 \
    +period_ns=7.142 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -v '^- ' "$log" | tail -1)
  [ "$verdict" = "BENCH PASS" ] || verdict="BENCH FAIL"
  grep -q '%Error\|BENCH FAIL' "$log" && verdict="BENCH FAIL"
  printf '%-20s %-6s %6.1f s  %s\n' "$name" "${verdict#BENCH }" "$(echo "$end - $start" | bc)" \
    "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  [ "$verdict" = "BENCH PASS" ]
}

model_check() {
  mkdir -p "$build"
  verilator --binary --timing -j $jobs --timescale 1ns/1ps -Wno-fatal \
    rtl/trg_pkg.sv model/trg_model_pkg.sv tb/model_check_tb.sv \
    --top-module model_check_tb -Mdir "$build/model_obj" > "$build/model_build.log" 2>&1 \
    || { tail -40 "$build/model_build.log"; exit 1; }
  "$build/model_obj/Vmodel_check_tb" +verilator+error+limit+1000 > "$build/model_good.log" 2>&1 || true
  "$build/model_obj/Vmodel_check_tb" +verilator+error+limit+1000 \
    +cases=tests/cases/bench_model_bad.txt > "$build/model_bad.log" 2>&1 || true
  grep -h 'records checked' "$build/model_good.log" "$build/model_bad.log"
  if grep -q '^MODEL CHECK PASS' "$build/model_good.log" && grep -q '^MODEL CHECK FAIL' "$build/model_bad.log"; then
    echo "model check: hand-worked cases pass, the bad case file fails as it must"
  else
    echo "model check failed, see $build/model_good.log and $build/model_bad.log" >&2
    exit 1
  fi
}

# Each bench case patches scratch copies of rtl/, tb/ and model/. The run named on its
# "run:" line must then fail, with the text of its "expect:" line in the log where one is given.
bench_cases() {
  local case_file name run expect dir failed=0
  for case_file in tests/cases/bench_*.patch; do
    name=$(basename "$case_file" .patch)
    run=$(sed -n '/^---/q; s/^run: *//p' "$case_file")
    expect=$(sed -n '/^---/q; s/^expect: *//p' "$case_file")
    dir=$build/cases/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r rtl tb model "$dir"
    if [ -z "$run" ] || ! patch -s -p1 -d "$dir" < "$case_file"; then
      echo "$name: cannot apply, or no run named" >&2
      failed=1
      continue
    fi
    BENCH_BUILD=build "$dir/tb/run.sh" $run || true
    if ! grep -qx 'BENCH FAIL' "$dir"/build/logs/*.log 2>/dev/null; then
      echo "$name: no BENCH FAIL on the planted fault, see $dir/build" >&2
      failed=1
    elif [ -n "$expect" ] && ! grep -qF "$expect" "$dir"/build/logs/*.log; then
      echo "$name: fails, but without \"$expect\" in the log, see $dir/build" >&2
      failed=1
    else
      echo "$name: fails as it must"
    fi
  done
  return $failed
}

case "${1:-all}" in
  model)
    model_check
    ;;
  cases)
    bench_cases
    ;;
  build)
    build_bench
    ;;
  partition)
    shift
    build_bench track_partition_tb
    run_one track_partition_tb resets 1 "$@"
    ;;
  all)
    build_bench
    failed=0
    for entry in $runs; do
      run_one moonsnail_trg_tb "${entry%%:*}" "${entry##*:}" || failed=1
    done
    exit $failed
    ;;
  -h|--help)
    usage
    ;;
  *)
    name=$1
    shift
    seed=1
    for entry in $runs wrap:11; do
      [ "${entry%%:*}" = "$name" ] && seed=${entry##*:}
    done
    build_bench
    run_one moonsnail_trg_tb "$name" "$seed" "$@"
    ;;
esac
