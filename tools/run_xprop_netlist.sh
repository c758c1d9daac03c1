#!/bin/sh
# usage: tools/run_xprop_netlist.sh [NETLIST [SEED ...]]
set -u
repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"
netlist=${1:-build/latite_ste/6_final.v}
[ $# -gt 0 ] && shift
seeds=${*:-1 2 3}

if [ ! -s "$netlist" ]; then
  echo "FAIL  no netlist $netlist"
  exit 1
fi

# cell models of every threshold, probes and broken copies, from the netlist
out=$repo/build/power/xprop_netlist
bad=$out/bad
rm -rf "$bad"
mkdir -p "$bad"
python3 tests/xprop/netlist_cells.py "$out/cells.v" || exit 1
python3 tests/xprop/netlist_probes.py "$netlist" "$out/probes.sv" \
  --broken bypass 'u_scan_clamp.g_bit[6].u_cell' "$bad/scan_bypass.v" \
  --broken open 'g_clamp[3].u_clamp.g_bit[70].u_cell' "$bad/clamp_open.v" || exit 1

threads=${THREADS:-3}
sim() {
  log=$1
  shift
  poppy sim "$@" -D XPROP_NETLIST \
    rtl/ste_pkg.sv tb/models/fakeram_256x64.v tests/xprop/ste_tile_power_model.sv tests/xprop/xprop_pmic.sv \
    tests/xprop/xprop_tb.sv tests/xprop/xprop_config.sv "$out/probes.sv" -v "$out/cells.v" \
    --top xprop_config --timescale 1ns/1ps -nospecify --threads "$threads" --build-threads "$threads" >"$log" 2>&1
}

failed=0

# normal runs
for seed in $seeds; do
  for scenario in off power; do
    log=$out/$scenario.$seed.log
    if sim "$log" "$netlist" --seed "$seed" +scenario=$scenario; then
      echo "pass  $scenario seed $seed: $(grep 'cycles checked' "$log")"
    else
      echo "FAIL  $scenario seed $seed, see $log"
      failed=1
    fi
  done
done

# broken copies, each of which must fail
expect_failure() {
  name=$1
  pattern=$2
  log=$bad/$name.log
  if sim "$log" "$bad/$name.v" --seed 1 +scenario=off; then
    echo "FAIL  $name passed although it is broken"
    failed=1
  elif grep -q "$pattern" "$log"; then
    echo "pass  $name failed as it must: $(grep -m1 "$pattern" "$log" | cut -c1-150)"
  else
    echo "FAIL  $name failed without '$pattern', see $log"
    failed=1
  fi
}

expect_failure scan_bypass "scan_out unknown"
expect_failure clamp_open "tile 3: unknown past the clamps"

exit $failed
