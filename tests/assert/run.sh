#!/bin/sh
# The RTL's own assertions, live (Verilator --assert), on every run of the testbench, and each assertion seen
# to fire on a forced fault. Prints one line per run and a closing 'assertions: N passed, N failed' line;
# exits 1 when any run is not as expected.
set -u
cd "$(dirname "$0")/../.."

OUT=${OUT:-build/assertions}
JOBS=${JOBS:-4}
rm -rf "$OUT"
mkdir -p "$OUT"

RTL=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TESTS=$(python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")
PERIOD=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

# BUILD: the bench as design.json gives it (LANES=1, 1ns/1ps), the project's cell and macro models
if ! verilator --binary --timing --assert -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
       -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ns/1ps -DLANES=1 \
       --x-assign unique --x-initial unique -O1 \
       --top-module assert_tb -Mdir "$OUT/obj" -o assert_bench \
       $RTL models/*.sv tb/bergamot_psw_tb.sv tests/assert/assert_tb.sv > "$OUT/build.log" 2>&1; then
  tail -n 30 "$OUT/build.log"
  echo "assertions: build failed, see $OUT/build.log"
  echo "assertions: 0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# Every bench run must pass with the assertions live.
for test in $TESTS; do
  log="$OUT/run.$test.log"
  timeout 120 "$OUT/obj/assert_bench" +verilator+seed+1 +verilator+rand+reset+1 +test=$test \
    +period_ns=$PERIOD > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" \
       && ! grep -q -e 'Assertion failed' -e '%Error' -e 'BENCH FAIL' "$log"; then
    echo "PASS run $test with assertions live"
    passed=$((passed + 1))
  else
    echo "FAIL run $test with assertions live (status $status): $(grep -m 1 -e 'Assertion failed' -e '%Error' -e '^ERROR' "$log")"
    failed=$((failed + 1))
  fi
done

# Each assertion must stop a run whose internal state breaks its rule.
check_fault() {
  fault=$1
  test=$2
  message=$3
  log="$OUT/fault.$fault.log"
  timeout 120 "$OUT/obj/assert_bench" +verilator+seed+1 +verilator+rand+reset+1 +test=$test \
    +period_ns=$PERIOD +fault=$fault > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep 'Assertion failed' "$log" | grep -q "$message"; then
    echo "PASS fault $fault: the run stopped on '$message'"
    passed=$((passed + 1))
  else
    echo "FAIL fault $fault (status $status): expected '$message', first error: $(grep -m 1 -e '%Error' -e '^ERROR' "$log")"
    failed=$((failed + 1))
  fi
}

check_fault ctx_buffer new_bins "context eviction buffer overflow in bank 0"
check_fault ctx_queue new_bins "position queue overflow in bank 0"
check_fault tail_buffer new_bins "tail eviction buffer overflow in bank 0"
check_fault grant_terms new_bins "registered grant terms out of step with the bump pointer"
check_fault lead_take new_bins "slot 0 grant differs between packer and allocator"

echo "assertions: $passed passed, $failed failed"
[ $failed -eq 0 ]
