#!/bin/sh
# usage: tools/run_scan_shift.sh FILELIST TOP LOG
# Called by scripts/scan_shift.py. The file list names the testbench, the netlists and the cell
# models, these last after -v.
set -u
files=$1
top=$2
log=$3

timeout 900 poppy sim -f "$files" --top "$top" --seed 1 \
  --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 \
  --cache "$(dirname "$log")/poppy_cache" >"$log" 2>&1
