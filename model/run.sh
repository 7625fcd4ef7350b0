#!/bin/sh
# Build and run the protocol models, then the seeded faults; see README.rst

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/model}
what=${1:-all}
threads=4
limit=300
status=0

case $what in
  check | seeds | all) ;;
  *) echo "usage: $0 [check | seeds | all]" >&2; exit 2 ;;
esac

command -v rumur > /dev/null || { echo "rumur not found" >&2; exit 1; }
mkdir -p "$build"
summary=$build/summary.txt
: > "$summary"

# copy a model with some constants set, as NAME=VALUE
variant() {
  name=$1
  model=$2
  shift 2
  cp "$here/$model.m" "$build/$name.m"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^\(  $constant *: \).*;/\1$value;/" "$build/$name.m"
    if ! grep -q "^  $constant *: $value;" "$build/$name.m"; then
      echo "$name: $model.m has no constant $constant" >&2
      exit 1
    fi
  done
}

# run a model; EXPECT is "pass" or the message that the checker must stop on
run() {
  name=$1
  expect=$2
  log=$build/$name.log

  if ! rumur --threads $threads --deadlock-detection off --pack-state off \
         --output "$build/$name.c" "$build/$name.m" > "$build/$name.gen" 2>&1; then
    echo "$name: rumur failed, see $build/$name.gen" >&2
    status=1
    return
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "$name: compile failed" >&2
    status=1
    return
  fi

  start=$(date +%s)
  timeout $limit "$build/$name" > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

  if [ $code -eq 124 ]; then
    result="FAIL: over $limit s"
    status=1
  elif [ "$expect" = pass ]; then
    if [ $code -eq 0 ] && grep -q "No error found" "$log"; then
      result=pass
    else
      result="FAIL: $(grep -m 1 -A 2 -E 'error trace for|violated' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')"
      status=1
    fi
  else
    if [ $code -ne 0 ] && grep -qF "$expect" "$log"; then
      result="caught: $expect"
    else
      result="FAIL: not caught ($expect)"
      status=1
    fi
  fi
  printf '%-24s %10s states %5d s  %s\n' "$name" "${states:-?}" "$seconds" "$result" | tee -a "$summary"
}

# messages: claim limit 1 with three raster writes, and claim limit 2 with two
hold="CLAIM_LIMIT=1 RASTER_WRITES=3"
limit2="CLAIM_LIMIT=2 RASTER_WRITES=2"

if [ "$what" != seeds ]; then
  variant messages_hold messages $hold
  run messages_hold pass
  variant messages_limit2 messages $limit2
  run messages_limit2 pass
  variant pipeline pipeline
  run pipeline pass
fi

if [ "$what" != check ]; then
  variant messages_dr01 messages $hold DR01_FIXED=false
  run messages_dr01 'liveness property "tile finishes" violated'
  variant messages_dr02 messages $limit2 DR02_FIXED=false
  run messages_dr02 "compute access overlaps a workgroup of an earlier subpass"
  variant messages_dr04_hold messages $hold DR04_FIXED=false
  run messages_dr04_hold "raster write overwrote a quad"
  variant messages_dr04_marker messages $hold DR04_MARKER_IN_STREAM=false
  run messages_dr04_marker "raster write out of order with its end marker"

  variant pipeline_dr01 pipeline DR01_FIXED=false
  run pipeline_dr01 'liveness property "tile finishes" violated'
  variant pipeline_dr03 pipeline DR03_FIXED=false
  run pipeline_dr03 'liveness property "tile finishes" violated'
  variant pipeline_dr04 pipeline DR04_FIXED=false
  run pipeline_dr04 "raster write overwrote a quad"
  variant pipeline_marker_hold pipeline MARKER_HOLD_IN_S1=false
  run pipeline_marker_hold "raster write overwrote a quad"
  variant pipeline_forward pipeline FORWARD=false
  run pipeline_forward "the check used a stale scoreboard entry"
  variant pipeline_bubble pipeline PARTIAL_BUBBLE=false
  run pipeline_bubble "colour store read and written in one cycle"
fi

exit $status
