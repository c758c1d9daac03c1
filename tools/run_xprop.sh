#!/bin/sh
# usage: tools/run_xprop.sh [SEED ...]
set -u
repo=$(cd "$(dirname "$0")/.." && pwd)
out=$repo/build/power/xprop
seeds=${*:-1 2 3}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
threads=${THREADS:-4}
mkdir -p "$out"
cd "$repo"

sim() {
  log=$1
  shift
  poppy sim "$@" \
    -v "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    --timescale 1ns/1ps -nospecify --threads "$threads" --build-threads "$threads" >"$log" 2>&1
}

failed=0

# normal runs
for seed in $seeds; do
  for scenario in off power scan; do
    log=$out/$scenario.$seed.log
    if sim "$log" -F tests/xprop/xprop.f --top xprop_config --seed "$seed" +scenario=$scenario; then
      echo "pass  $scenario seed $seed: $(grep 'cycles checked' "$log")"
    else
      echo "FAIL  $scenario seed $seed, see $log"
      failed=1
    fi
  done
  log=$out/reset.$seed.log
  if sim "$log" -F tests/xprop/xprop_reset.f --top xprop_reset_tb --seed "$seed"; then
    echo "pass  reset seed $seed: $(grep 'cycles checked' "$log")"
  else
    echo "FAIL  reset seed $seed, see $log"
    failed=1
  fi
done

# broken inputs, each of which must fail
bad=$out/bad
rm -rf "$bad"
mkdir -p "$bad"
absolute() {
  sed "s#^\.\./\.\./#$repo/#" "$1"
}

expect_failure() {
  name=$1
  pattern=$2
  shift 2
  log=$bad/$name.log
  if sim "$log" "$@"; then
    echo "FAIL  $name passed although it is broken"
    failed=1
  elif grep -q "$pattern" "$log"; then
    echo "pass  $name failed as it must: $(grep -m1 "$pattern" "$log" | cut -c1-150)"
  else
    echo "FAIL  $name failed without '$pattern', see $log"
    failed=1
  fi
}

patched() {
  if cmp -s "$1" "$2"; then
    echo "FAIL  patch of $1 did not apply"
    failed=1
  fi
}

# the clamp bank of tile 3 always open
sed 's/\.enable   (tile_clamp_enable\[t\]),/.enable   (t == 3 ? 1'"'"'b1 : tile_clamp_enable[t]),/' rtl/latite_ste.sv >"$bad/latite_ste.sv"
patched rtl/latite_ste.sv "$bad/latite_ste.sv"
absolute tests/xprop/top.f | sed "s#.*/rtl/latite_ste.sv#$bad/latite_ste.sv#" >"$bad/clamp_open.f"
expect_failure clamp_open "tile 3: unknown past the clamps" -f "$bad/clamp_open.f" \
  tests/xprop/ste_tile_power_model.sv tests/xprop/xprop_pmic.sv tests/xprop/xprop_tb.sv tests/xprop/xprop_config.sv \
  --top xprop_config --seed 1 +scenario=off

# the scan outputs of the tiles taken around their clamps
sed 's/assign scan_out\[2\*t +: 2\] = tile_scan_out\[t\];/assign scan_out[2*t +: 2] = raw_scan_out[t];/' rtl/latite_ste.sv >"$bad/latite_ste_scan.sv"
patched rtl/latite_ste.sv "$bad/latite_ste_scan.sv"
absolute tests/xprop/top.f | sed "s#.*/rtl/latite_ste.sv#$bad/latite_ste_scan.sv#" >"$bad/scan_bypass.f"
expect_failure scan_bypass "scan_out unknown" -f "$bad/scan_bypass.f" \
  tests/xprop/ste_tile_power_model.sv tests/xprop/xprop_pmic.sv tests/xprop/xprop_tb.sv tests/xprop/xprop_config.sv \
  --top xprop_config --seed 1 +scenario=off

# a stand-in whose outputs stay known without the rail
sed "s/= 'x;/= '0;/; s/<= 'x;/<= '0;/" tests/xprop/ste_tile_power_model.sv >"$bad/ste_tile_power_model.sv"
patched tests/xprop/ste_tile_power_model.sv "$bad/ste_tile_power_model.sv"
expect_failure rail_ignored "output known while VDD_ST is off" -F tests/xprop/top.f \
  "$bad/ste_tile_power_model.sv" tests/xprop/xprop_pmic.sv tests/xprop/xprop_tb.sv tests/xprop/xprop_config.sv \
  --top xprop_config --seed 1 +scenario=off

# the power request without a reset value
sed '0,/request <= 1.b0;/{/request <= 1.b0;/d}' rtl/ste_power_ctrl.sv >"$bad/ste_power_ctrl.sv"
patched rtl/ste_power_ctrl.sv "$bad/ste_power_ctrl.sv"
absolute tests/xprop/top.f | sed "s#.*/rtl/ste_power_ctrl.sv#$bad/ste_power_ctrl.sv#" >"$bad/request_reset.f"
absolute tests/xprop/tile.f >>"$bad/request_reset.f"
expect_failure request_reset "control output unknown" -f "$bad/request_reset.f" tests/xprop/xprop_reset_tb.sv \
  --top xprop_reset_tb --seed 1

exit $failed
