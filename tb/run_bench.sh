#!/bin/bash
# Builds the testbench in Verilator under build/bench/, or $BENCH_BUILD, and runs it once.
set -eo pipefail
cd "$(dirname "$0")/.."

# The kit models only its RVT cells, and the RTL instantiates LVT ones.
build=${BENCH_BUILD:-build/bench}
kit=$build/kit
mkdir -p $kit
for group in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
    "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_$group.v" > $kit/lvt_$group.v
done

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing -j ${THREADS:-4} --timescale 1ns/1fs -O2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module rseq_tb -Mdir $build/obj -o rseq_tb \
  $rtl tb/macros/*.sv $kit/lvt_*.v model/rseq_ref_pkg.sv tb/rseq_tb_pkg.sv tb/rseq_tb.sv \
  > $build/build.log

# The bench exits non-zero after BENCH FAIL. A run that ends without BENCH PASS fails too.
$build/obj/rseq_tb "$@" +period_ns=1.054 | tee $build/run.log
grep -qx 'BENCH PASS' $build/run.log && ! grep -q '^BENCH FAIL' $build/run.log
