#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

PNR=${PNR:-}
if [[ -z "$PNR" ]]; then
  echo "flat_timing.sh: PNR is not set; run it from make, which names the layout tool and its options" >&2
  exit 2
fi

out=${OUT:-build/flat_timing}
parallel=${PARALLEL:-4}
threads=${THREADS:-2}
modes=(func tiles_off shift)
corners=(SS FF)
mkdir -p "$out"
rm -f "$out"/*.summary "$out"/*.status "$out/summary.txt"

# one session a mode and corner
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    while (( $(jobs -rp | wc -l) >= parallel )); do
      wait -n || true
    done
    name=${mode}_$corner
    (
      status=0
      MODE=$mode CORNER=$corner OUT=$out THREADS=$threads \
        $PNR -log "$out/$name.log" scripts/flat_timing.tcl > /dev/null 2>&1 || status=$?
      echo "$status" > "$out/$name.status"
    ) &
  done
done
wait

# table of the sessions, then each summary
summary=$out/summary.txt
failed=0
required=(unannotated_nets setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps clock_pins insertion_ps skew_ps
  top_to_tiles_ps result)
figure() {
  awk -v key="$1" '$1 == key { print $2; found = 1 } END { if (!found) print "-" }' "$2"
}
{
  printf '%-13s %9s %9s %9s %9s %9s %7s\n' session setup_ps hold_ps insert_ps skew_ps offset_ps result
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
      file=$out/${mode}_$corner.summary
      if [[ -f $file ]]; then
        printf '%-13s %9s %9s %9s %9s %9s %7s\n' "${mode}_$corner" "$(figure setup_wns_ps "$file")" \
          "$(figure hold_wns_ps "$file")" "$(figure insertion_ps "$file")" "$(figure skew_ps "$file")" \
          "$(figure top_to_tiles_ps "$file")" "$(figure result "$file")"
      else
        printf '%-13s %9s %9s %9s %9s %9s %7s\n' "${mode}_$corner" - - - - - missing
      fi
    done
  done
} > "$summary"

for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    name=${mode}_$corner
    file=$out/$name.summary
    status=$(cat "$out/$name.status" 2> /dev/null || echo none)
    if [[ ! -f $file ]]; then
      echo "FAIL $name: no summary, session exit $status, see $out/$name.log" >> "$summary"
      failed=1
      continue
    fi
    { echo; echo "$name"; cat "$file"; } >> "$summary"
    sed -n "s/^FAIL /FAIL $name: /p" "$file" >> "$summary"
    for key in "${required[@]}"; do
      if ! grep -q "^$key " "$file"; then
        echo "FAIL $name: $key missing" >> "$summary"
        failed=1
      fi
    done
    if ! grep -q '^clock_slew' "$file"; then
      echo "FAIL $name: clock slew neither measured nor reported as unlimited" >> "$summary"
      failed=1
    fi
    if [[ $status != 0 ]] || ! grep -q '^result PASS$' "$file"; then
      echo "FAIL $name: session exit $status" >> "$summary"
      failed=1
    fi
  done
done

sed -n '1,7p' "$summary"
grep '^FAIL [a-z_]*_[SF][SF]: ' "$summary" || true
echo "flat timing: $( ((failed)) && echo FAIL || echo PASS ), summary in $summary"
exit "$failed"
