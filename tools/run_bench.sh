#!/usr/bin/env bash
# tools/run_bench.sh [verilator|poppy] [RUN...]
# RUN is one plusargs entry such as "+test=tall_h20 +seed=2"; the default is every entry of design.json.
set -euo pipefail
cd "$(dirname "$0")/.."

simulator=${1:-verilator}
shift || true
period_ns=0.68
threads=4
build=build/tb
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p $build/logs

read_design() {
  python3 -c "import json, sys; d = json.load(open('design.json')); print('\n'.join($1))"
}
mapfile -t rtl < <(read_design "d['files']")
mapfile -t bench < <(read_design "d['bench']['files']")
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(read_design "d['bench']['plusargs']")
fi
models=(tb/models/fakeram_256x64.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

case $simulator in
  verilator)
    verilator --binary --timing -Wno-fatal -j $threads --Mdir $build/verilator --top-module latite_ste_tb \
      "${rtl[@]}" "${models[@]}" "${bench[@]}" > $build/logs/verilator_build.log 2>&1
    ;;
  poppy)
    printf '%s\n' "${rtl[@]}" "${models[@]}" "${bench[@]}" > $build/poppy.f
    ;;
  *)
    echo "unknown simulator $simulator" >&2
    exit 2
    ;;
esac

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$build/logs/$simulator.$name.log
  seed=$(echo "$run" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  start=$(date +%s.%N)
  set +e
  case $simulator in
    verilator)
      timeout 600 $build/verilator/Vlatite_ste_tb $run +period_ns=$period_ns > "$log" 2>&1
      ;;
    poppy)
      start_state=()
      case $run in
        *reset_min*) start_state=(--two-state=random:${seed:-1} --two-state-module latite_ste) ;;
      esac
      timeout 1800 poppy sim -f $build/poppy.f --top latite_ste_tb --seed ${seed:-1} --threads $threads \
        --cache $build/poppy_cache "${start_state[@]}" $run +period_ns=$period_ns > "$log" 2>&1
      ;;
  esac
  status=$?
  set -e
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -n 1)
  if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log" && [ "$last" = "BENCH PASS" ]; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-32s %s %6.1f s  %s\n' "$name" $verdict "$seconds" "$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')"
done
printf 'total %.1f s, %d of %d runs failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" $failed ${#runs[@]}
[ $failed -eq 0 ]
