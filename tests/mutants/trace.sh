#!/bin/sh
# Output traces of chosen mutants against the unmutated design, on every bench run.
#
#   sh tests/mutants/trace.sh MUTANTS_OUT NUMBER...
#
# MUTANTS_OUT is the --out folder of a sign-off mutation run of this work tree (for example build/signoff_mutants
# after 'make mutants'). The script rebuilds that run's mutation bench with tests/mutants/trace_tb.sv on top,
# which hashes every output of the design at both edges of gclk and fclk and prints the hash every 512 gclk
# cycles, then runs each bench run with no mutant and with each NUMBER, and prints per run whether the trace
# of each mutant is the same as the unmutated one. A study tool for the notes on survivors in tb/README.rst,
# not part of make test.
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)

if [ $# -lt 2 ]; then
  echo "usage: sh tests/mutants/trace.sh MUTANTS_OUT NUMBER..."
  exit 2
fi
mutants=$(cd "$1/mutants" && pwd) || exit 2
shift
out="$mutants/../trace"
rm -rf "$out"
mkdir -p "$out"

# the mutation bench's own build line, with the trace top added
sed -e "s#--Mdir [^ ]*#--Mdir $out/obj#" -e 's#--top-module bergamot_psw_tb#--top-module trace_tb#' \
    -e "s#\$# $root/tests/mutants/trace_tb.sv#" "$mutants/bench0/build.log.cmd" > "$out/build.sh"
if ! sh "$out/build.sh" > "$out/build.log" 2>&1 \
     || ! make -s -C "$out/obj" -f Vbench.mk -j 8 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1; then
  echo "trace: build failed, see $out/build.log"
  exit 1
fi
# the number that selects no mutant is the width of the selection vector
none=$(sed -n 's/.*output \[\([0-9]*\):0\] on).*/\1/p' "$mutants/mutated.v")
none=$((none + 1))

tests=$(python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
for number in $none "$@"; do
  for test in $tests; do
    echo "$number $test"
  done
done | xargs -P 8 -n 2 sh -c "'$out/obj/bench' +verilator+seed+1 +verilator+rand+reset+1 +test=\$1 \
    +period_ns=$period +signoff_mutant=\$0 > '$out'/\$0.\$1.log 2>&1"

for number in "$@"; do
  line="mutant $number:"
  for test in $tests; do
    if ! grep -q '^BENCH PASS' "$out/$none.$test.log"; then
      line="$line $test:no-reference"
    elif [ "$(grep '^TRACE' "$out/$none.$test.log")" = "$(grep '^TRACE' "$out/$number.$test.log")" ]; then
      line="$line $test:same($(grep -c '^TRACE' "$out/$number.$test.log"))"
    else
      line="$line $test:DIFFERS"
    fi
  done
  echo "$line"
done
