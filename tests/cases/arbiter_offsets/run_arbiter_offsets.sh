#!/bin/bash
# Proof that the arbiter of CHANGE (default 9445c30), whose eligibility selects per-queue
# frame-offset flags, is equal to the arbiter of BASE (default 7f36def), which subtracted the
# selected head frame from the expected frame. Both are read from their commits, since the arbiter
# on main has changed its function since. Both copies are read without their assertions (the synthesis reader takes no SVA),
# flattened with the round robin, matched register by register, and proved by a combinational pass
# and a one-step induction. MUTATE=1 flips the frame-end test of the current copy first, and the
# proof must then fail. Exit 0 only for "Equivalence successfully proven". Outside CI: about 16
# minutes on one core.
set -euo pipefail
BASE=${BASE:-7f36def}
CHANGE=${CHANGE:-9445c30}
OUT=${OUT:-build/arbiter_offsets}
rm -rf "$OUT"
mkdir -p "$OUT"
git show "$BASE:rtl/top/rseq_arbiter.sv" | sed '/assert property/,+1d' \
  | sed 's/^module rseq_arbiter/module rseq_arbiter_base/' > "$OUT/base.sv"
git show "$CHANGE:rtl/top/rseq_arbiter.sv" | sed '/assert property/,+1d' > "$OUT/current.sv"
for file in rtl/rseq_pkg.sv rtl/top/rseq_round_robin.sv rtl/top/rseq_prefix_or.sv; do
  mkdir -p "$OUT/$(dirname "$file")"
  git show "$CHANGE:$file" > "$OUT/$file"
done
if [ "${MUTATE:-0}" = 1 ]; then
  grep -q 'assign same_frame = near & (odd == crossing);' "$OUT/current.sv"
  sed -i 's/assign same_frame = near & (odd == crossing);/assign same_frame = near \& (odd != crossing);/' "$OUT/current.sv"
fi
common="$OUT/rtl/rseq_pkg.sv $OUT/rtl/top/rseq_round_robin.sv $OUT/rtl/top/rseq_prefix_or.sv"
cat > "$OUT/proof.ys" <<YS
read_slang $common $OUT/base.sv --top rseq_arbiter_base --allow-use-before-declare
hierarchy -top rseq_arbiter_base
proc; flatten; opt_clean
design -stash base
read_slang $common $OUT/current.sv --top rseq_arbiter --allow-use-before-declare
hierarchy -top rseq_arbiter
proc; flatten; opt_clean
design -copy-from base -as rseq_arbiter_base rseq_arbiter_base
async2sync
equiv_make rseq_arbiter_base rseq_arbiter equiv
hierarchy -top equiv
equiv_simple -seq 0
equiv_induct -seq 1
equiv_status -assert
YS
status=0
yosys -l "$OUT/proof.log" "$OUT/proof.ys" > /dev/null 2>&1 || status=$?
grep -E 'Of those cells|Equivalence successfully proven|unproven' "$OUT/proof.log" | tail -3 || true
if [ $status -ne 0 ] || ! grep -q 'Equivalence successfully proven' "$OUT/proof.log"; then
  echo "arbiter offsets: FAIL (yosys exit $status), see $OUT/proof.log"
  exit 1
fi
echo "arbiter offsets: PASS, $CHANGE against $BASE"
