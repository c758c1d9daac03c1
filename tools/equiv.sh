#!/usr/bin/env bash
set -euo pipefail

level=$1
netlist=$2
name=$(basename "$netlist" .v)
work=${3:-build/$level/equiv_$name}

if [ "$level" = latite_ste ]; then
  design=design.json
  boxes=(--blackbox ste_tile)
else
  design=designs/$level.json
  boxes=()
fi

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for flavour in RVT LVT SLVT; do
  libs+=("$lib_dir"/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_${flavour}_SS_nldm_2*.lib*)
done
if [ "$level" = latite_ste ]; then
  libs+=("$lib_dir/fakeram_256x64.lib")
fi
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done

# reference from the rtl, without the scan outputs that the flow rewires
read -r -a files < <(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
gatesyn ref --top "$level" "${lib_flags[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${files[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 4; }

# the netlist loses the same outputs, which become plain wires
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("module ")
end = text.index(");", start)
header, count = re.subn(r",\s*scan_out\b", "", text[start:end])
body, found = re.subn(r"^(\s*)output(\s+\[\d+:0\]\s+scan_out\s*;)", r"\1wire\2", text[end:], count=1, flags=re.M)
if count != 1 or found != 1:
    sys.exit(f"{sys.argv[1]}: no scan_out port to take off")
open(sys.argv[2], "w").write(text[:start] + header + body)
EOF

stages=$(dirname "$netlist")/1_synth_stages
hints=""
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

job=$work/job.yaml
{
  cat "tools/eqcheck/$level.yaml"
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]}" | sed 's/, $//'
  echo "]"
  echo "$hints"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$job"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" eqcheck.log run.log | tail -1 || tail -5 run.log
echo "eqcheck $level $netlist: exit $status"
exit $status
