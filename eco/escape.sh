#!/bin/bash
# Memory test escape of release 1.0
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${1:-2}
bench_patch=02-bench-no-fire-read.patch
rtl_patch=01-mbist-row-stripe.patch
escape=build/eco/escape
status=0

fail() {
  echo "eco-escape: FAIL $*"
  status=1
}

# Check that both patches are there
for patch in $bench_patch $rtl_patch; do
  test -f eco/patches/$patch || { echo "eco-escape: FAIL no $patch in eco/patches"; exit 1; }
done

# Build the release 1.0 RTL with the bench patch alone, and the release 1.1 copy
# The first copy is kept apart from build/eco/src and named for what it holds, because it is no release.
eco/source.sh $escape/rtl_1_0_bench_patch_only $bench_patch || exit 1
diff -rq rtl $escape/rtl_1_0_bench_patch_only/rtl || { echo "eco-escape: FAIL the 1.0 copy's RTL differs from rtl/"; exit 1; }
eco/source.sh $escape/release_1_1 || exit 1

# Run the memory test alone on each copy through sign-off's bench check
for copy in rtl_1_0_bench_patch_only release_1_1; do
  python3 - $escape/$copy/design.json $escape/$copy/design_mbist.json <<'PYTHON' || exit 1
import json, sys
design = json.load(open(sys.argv[1]))
design["bench"]["plusargs"] = ["+test=mbist"]
json.dump(design, open(sys.argv[2], "w"), indent=2)
open(sys.argv[2], "a").write("\n")
PYTHON
  echo "eco-escape: memory test on $copy"
  signoff run signoff/beas_tg_eco_mbist.toml -D source=$escape/$copy --only lock,design,bench -j "$threads" \
    --out build/signoff/eco_escape_$copy > build/signoff/eco_escape_$copy.out 2>&1
  grep -E '^(PASS|FAIL) |^SIGNOFF' build/signoff/eco_escape_$copy.out
done

# Read the new cases' results
# Each case line ends in MBIST_STATUS, whose bits 8:2 are FAIL and bit 1 is DONE.
for copy in rtl_1_0_bench_patch_only release_1_1; do
  log=build/signoff/eco_escape_$copy/bench/run.test=mbist.log
  echo "eco-escape: unfired reads on $copy"
  test -f "$log" || { fail "no memory test log for $copy"; continue; }
  grep 'not fired in' "$log"
  cases=$(grep -c 'memory test with read of word .* not fired in .*: MBIST_STATUS' "$log")
  test "$cases" -eq 3 || fail "$copy ran $cases of 3 unfired-read cases"
  missed=$(grep -c 'memory test with read of word .* not fired in .*: MBIST_STATUS 0002$' "$log")
  errors=$(grep -c ' ERROR ' "$log")
  case_errors=$(grep ' ERROR ' "$log" | grep -c 'not fired in')
  if [ "$copy" = rtl_1_0_bench_patch_only ]; then
    test "$missed" -eq 3 || fail "release 1.0 reports $((3 - missed)) of the 3 unfired reads, so there is no escape"
    test "$errors" -eq "$case_errors" || fail "release 1.0 has $((errors - case_errors)) errors besides the unfired reads"
  else
    test "$missed" -eq 0 || fail "release 1.1 misses $missed of the 3 unfired reads"
    test "$errors" -eq 0 || fail "release 1.1 has $errors bench errors"
    grep -qx 'BENCH PASS' "$log" || fail "release 1.1 memory test does not print BENCH PASS"
    grep -q '^PASS  bench' build/signoff/eco_escape_$copy.out || fail "sign-off's bench check fails on release 1.1"
  fi
done

if [ $status -eq 0 ]; then
  echo "eco-escape: PASS release 1.0 misses an unfired read in every SRAM size and release 1.1 reports it"
else
  echo "eco-escape: FAIL"
fi
exit $status
