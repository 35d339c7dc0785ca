#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
checks=${BUILD:-build/jaipur_rx}/checks
[[ $checks = /* ]] || checks=$root/$checks
build=$checks/margin_phases
folder=$root/tests/cases
sources=("$root"/rtl/*.sv)
jobs=${JOBS:-4}
negative=0
only=""
bench=""

usage() {
  echo "usage: scripts/margin_phases.sh [--cases FOLDER] [--only 'CASE ...'] [--bench FILE] [--build FOLDER] [--bad]"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --cases)
      [ $# -ge 2 ] || usage
      if [ ! -d "$2" ]; then
        echo "MARGIN PHASES FAIL: case folder $2 not found"
        exit 1
      fi
      folder=$(cd "$2" && pwd)
      shift 2
      ;;
    --only)
      [ $# -ge 2 ] || usage
      only=$2
      shift 2
      ;;
    --bench)
      [ $# -ge 2 ] || usage
      if [ ! -x "$2" ]; then
        echo "MARGIN PHASES FAIL: bench $2 not found"
        exit 1
      fi
      bench=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
      shift 2
      ;;
    --build)
      [ $# -ge 2 ] || usage
      build=$2
      [[ $build = /* ]] || build=$root/$build
      shift 2
      ;;
    --bad)
      negative=1
      build=$checks/margin_phases_bad
      shift
      ;;
    *)
      usage
      ;;
  esac
done
mkdir -p "$build"

# negative test on a patched copy
if [ $negative -eq 1 ]; then
  rm -rf "$build/patched"
  mkdir -p "$build/patched"
  cp -r "$root/rtl" "$build/patched/rtl"
  if ! patch -s -p1 -d "$build/patched" < "$root/tests/cases/margin_phases_bad.patch"; then
    echo "MARGIN PHASES FAIL: tests/cases/margin_phases_bad.patch does not apply to rtl/"
    exit 1
  fi
  sources=("$build"/patched/rtl/*.sv)
fi

# every margin case of the folder, or those named
if [ -n "$only" ]; then
  cases=$only
else
  cases=$(cd "$folder" && ls -d *_margin* 2>/dev/null | sort)
fi
if [ -z "$cases" ]; then
  echo "MARGIN PHASES FAIL: no margin case in $folder"
  exit 1
fi
for name in $cases; do
  for file in input.hex descriptors.hex expected.hex; do
    if [ ! -f "$folder/$name/$file" ]; then
      echo "MARGIN PHASES FAIL: $folder/$name/$file not found"
      exit 1
    fi
  done
done

cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
if [ ! -f "$cells/primitives.v" ] || [ ! -f "$cells/sky130_fd_sc_hd.v" ]; then
  echo "MARGIN PHASES FAIL: standard cell models not found in $cells"
  exit 1
fi
for tool in verilator timeout; do
  if ! command -v $tool > /dev/null; then
    echo "MARGIN PHASES FAIL: $tool not found"
    exit 1
  fi
done

# build
# unoptimized, because the bench's initial code compiles to one long file that takes the compiler
# most of an hour at -O1, against a minute or two at -O0
if [ -z "$bench" ]; then
  rm -rf "$build/obj"
  {
    verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
      --output-groups 2 --output-split-cfuncs 1000 --prefix Vbench --top-module jaipur_rx_tb -Mdir "$build/obj" -o bench \
      -I"$root/tb" "${sources[@]}" "$root"/tests/models/behavioural/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
      "$root/tb/jaipur_rx_tb.sv" &&
    make -s -C "$build/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0
  } > "$build/build.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$build/obj/bench" ]; then
    grep -i "error" "$build/build.log" | head -20
    echo "MARGIN PHASES FAIL: build failed (${build#$root/}/build.log)"
    exit 1
  fi
  bench=$build/obj/bench
fi

# every case at the four phases, JOBS at a time
play() {
  (cd "$root" && timeout -k 30 900 "$bench" +verilator+seed+1 +test=margin_phase +case="$1" +phase="$2" \
    +case_folder="$folder/" +period_ns=13.3333) > "$build/runs/$1.$2.log" 2>&1
  echo $? > "$build/runs/$1.$2.status"
}

rm -rf "$build/runs"
mkdir -p "$build/runs"
for name in $cases; do
  for phase in 0 1 2 3; do
    play "$name" "$phase" &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
  done
done
wait

# one line per case and phase
failed=0
plays=0
for name in $cases; do
  for phase in 0 1 2 3; do
    plays=$((plays + 1))
    log=$build/runs/$name.$phase.log
    status=$(cat "$build/runs/$name.$phase.status" 2>/dev/null || echo none)
    verdict=$(grep "^BENCH " "$log" | tail -n 1)
    if [ "$status" = 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "^ERROR\|^%Error\|^BENCH FAIL" "$log" &&
        grep -q "^case $name from decimator input [0-9]*, phase $phase$" "$log"; then
      echo "PHASE $name $phase PASS"
      continue
    fi
    failed=$((failed + 1))
    first=$(grep -m 1 "^ERROR" "$log" | sed 's/^ERROR [0-9]* ns [^:]*: //')
    if [ -z "$verdict" ]; then
      first="no verdict, exit status $status${first:+, after $first}"
    fi
    [ -n "$first" ] || first=$(grep -m 1 "BENCH FAIL" "$log")
    [ -n "$first" ] || first="no verdict, exit status $status"
    echo "PHASE $name $phase FAIL $first"
  done
done

if [ $failed -gt 0 ]; then
  echo "MARGIN PHASES FAIL: $failed of $plays plays failed"
  exit 1
fi
echo "MARGIN PHASES PASS: $plays of $plays plays decoded"
