#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1
seeds=${2:-"1 2 3 4 5 6 7 8"}
mkdir -p "$build"
cd "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-INITIALDLY -Wno-WIDTH -Wno-TIMESCALEMOD \
  --top-module ntrx_front_tb -Mdir front_obj $(sed "s|^|$root/|" "$root/tb/unit/ntrx_front_tb.f") > verilate.log 2>&1
cases="$root/tb/unit/ntrx_front_cases.py"
failed=0

run() {
  if ./front_obj/Vntrx_front_tb "$@" > run.log 2>&1 && grep -q PASSED run.log; then
    grep -E "PASSED|per cycle|per capsule|without" run.log | tr '\n' ' '
    echo
  else
    echo "FAILED: $*"
    grep -E "Error|Fatal" run.log | head -5
    failed=1
  fi
}

for seed in $seeds; do
  python3 "$cases" mixed "mixed_$seed" --seed "$seed" --count 300 > /dev/null
  run +prefix="mixed_$seed" +seed="$seed"
  run +prefix="mixed_$seed" +seed="$seed" +ready=30 +gaps=5 +hold=10
  run +prefix="mixed_$seed" +seed="$seed" +ready=100 +gaps=0 +hold=0
  python3 "$cases" engine_reset "reset_$seed" --seed "$seed" --count 60 > /dev/null
  run +prefix="reset_$seed" +seed="$seed"
  python3 "$cases" config_capsule "config_$seed" --seed "$seed" --count 100 > /dev/null
  run +prefix="config_$seed" +seed="$seed"
  run +prefix="config_$seed" +seed="$seed" +ready=30 +gaps=5 +hold=10
  python3 "$cases" capsule_errors "capsule_errors_$seed" --seed "$seed" --count 200 > /dev/null
  run +prefix="capsule_errors_$seed" +seed="$seed"
  run +prefix="capsule_errors_$seed" +seed="$seed" +ready=30 +gaps=5 +hold=10
  for cut in cut_offset cut_padding; do
    python3 "$cases" $cut "${cut}_$seed" --seed "$seed" --count 100 > /dev/null
    run +prefix="${cut}_$seed" +seed="$seed"
    run +prefix="${cut}_$seed" +seed="$seed" +ready=30 +gaps=5 +hold=10
  done
done

python3 "$cases" rate_large rate_large --count 60 > /dev/null
run +prefix=rate_large +rate +min_rate=1.0
python3 "$cases" rate_single rate_single --count 200 > /dev/null
run +prefix=rate_single +rate +min_rate=1.0
python3 "$cases" rate_packed rate_packed --count 100 > /dev/null
run +prefix=rate_packed +rate +min_rate=1.0
python3 "$cases" capsules capsules --count 100 > /dev/null
run +prefix=capsules +rate +max_capsule_cycles=3.0
python3 "$cases" capsules_packed capsules_packed --count 200 > /dev/null
run +prefix=capsules_packed +rate +max_capsule_cycles=3.0

exit $failed
