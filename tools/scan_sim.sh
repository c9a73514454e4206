#!/bin/sh
# Gate-level scan simulation with Poppy
# Usage: tools/scan_sim.sh TOP FILELIST CACHE [CELL_MODELS...] -- [PLUSARGS...]
set -e
top=$1
filelist=$2
cache=$3
shift 3

# Cell models are libraries, whose modules are never tops
libraries=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  libraries="$libraries -v $1"
  shift
done
[ "$1" = "--" ] && shift

# Timing is left out: the shift is checked cycle by cycle, and the kit's models carry no delays
exec poppy sim -f "$filelist" $libraries --top "$top" --timescale 1ns/1ps -nospecify --build-threads 4 --threads 4 \
  --cache "$cache" "$@"
