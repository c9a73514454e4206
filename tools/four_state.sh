#!/bin/sh
# Four-state simulation with Poppy
# Usage: tools/four_state.sh TOP FILELIST CACHE [LIBRARY...] -- [PLUSARGS...]
set -e
top=$1
filelist=$2
cache=$3
shift 3

# Library files hold cell models whose modules are never tops
libraries=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  libraries="$libraries -v $1"
  shift
done
[ "$1" = "--" ] && shift

exec poppy sim -f "$filelist" $libraries --top "$top" --timescale 1ns/1ps --build-threads 4 --threads 1 \
  --cache "$cache" "$@"
