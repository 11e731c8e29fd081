#!/bin/bash
# Runs the bench's errors test over many seeds: run_errors_seeds.sh [SEED ...], by default 1 and 1000 to 1099
set -e
cd "$(dirname "$0")/../../.."
threads=${THREADS:-4}
seeds=${*:-1 $(seq 1000 1099)}

# The same build as tb/run_bench.sh, once for all seeds, with the thread count pinned
build=${BENCH_BUILD:-build/errors_seeds}
kit=$build/kit
mkdir -p $kit $build/logs
for group in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
    "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_$group.v" > $kit/lvt_$group.v
done

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing -j $threads --timescale 1ns/1fs -O2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module rseq_tb -Mdir $build/obj -o rseq_tb \
  $rtl tb/macros/*.sv $kit/lvt_*.v model/rseq_ref_pkg.sv tb/rseq_tb_pkg.sv tb/rseq_tb.sv \
  > $build/build.log 2>&1

# A run passes on its exit status and its BENCH PASS line together, so a run that ends without a
# verdict fails.
export build
printf '%s\n' $seeds | xargs -P $threads -I{} sh -c \
  'timeout 600 $build/obj/rseq_tb +test=errors +seed={} +period_ns=1.054 > $build/logs/seed_{}.log 2>&1; \
   echo $? > $build/logs/seed_{}.status'

passed=0
total=0
for seed in $seeds; do
  total=$((total + 1))
  log=$build/logs/seed_$seed.log
  if [ "$(cat $build/logs/seed_$seed.status)" = 0 ] && grep -q '^BENCH PASS' $log \
     && ! grep -q '^BENCH FAIL' $log; then
    passed=$((passed + 1))
    echo "seed $seed PASS"
  elif grep -q '^BENCH FAIL' $log; then
    echo "seed $seed FAIL $(grep -B1 '^BENCH FAIL' $log | head -1)"
  else
    echo "seed $seed FAIL with exit status $(cat $build/logs/seed_$seed.status) and no BENCH FAIL line, see $log"
  fi
done
echo "errors: $passed of $total seeds pass"
test $passed -eq $total
