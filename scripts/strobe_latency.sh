#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
checks=${BUILD:-build/jaipur_rx}/checks
[[ $checks = /* ]] || checks=$root/$checks
build=$checks/strobe
sources=("$root"/rtl/*.sv)
netlist=0
negative=0
sdf=""
only=""

usage() {
  echo "usage: scripts/strobe_latency.sh [--netlist FILE [--sdf FILE] | --bad] [--runs 'LABEL ...']"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist)
      [ $# -ge 2 ] || usage
      if [ ! -f "$2" ]; then
        echo "STROBE LATENCY FAIL: netlist $2 not found"
        exit 1
      fi
      sources=("$(cd "$(dirname "$2")" && pwd)/$(basename "$2")")
      build=$checks/strobe_$(basename "$2" .v)
      netlist=1
      shift 2
      ;;
    --sdf)
      [ $# -ge 2 ] || usage
      if [ ! -f "$2" ]; then
        echo "STROBE LATENCY FAIL: delay file $2 not found"
        exit 1
      fi
      sdf=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
      shift 2
      ;;
    --runs)
      [ $# -ge 2 ] || usage
      only=$2
      shift 2
      ;;
    --bad)
      negative=1
      build=$checks/strobe_bad
      shift
      ;;
    *)
      usage
      ;;
  esac
done

if [ -n "$sdf" ]; then
  [ $netlist -eq 1 ] || usage
  build=${build}_sdf_$(basename "$sdf" .sdf | sed 's/^jaipur_rx_//')
fi
mkdir -p "$build"

# negative test on a patched copy
if [ $negative -eq 1 ]; then
  rm -rf "$build/patched"
  mkdir -p "$build/patched"
  cp -r "$root/rtl" "$build/patched/rtl"
  if ! patch -s -p1 -d "$build/patched" < "$root/tests/cases/strobe_latency_bad.patch"; then
    echo "STROBE LATENCY FAIL: tests/cases/strobe_latency_bad.patch does not apply to rtl/"
    exit 1
  fi
  sources=("$build"/patched/rtl/*.sv)
fi

cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
if [ ! -f "$cells/primitives.v" ] || [ ! -f "$cells/sky130_fd_sc_hd.v" ]; then
  echo "STROBE LATENCY FAIL: standard cell models not found in $cells"
  exit 1
fi

# the kit's flip-flop primitives race in Verilator, so a netlist runs in Icarus
if [ $netlist -eq 1 ]; then
  tools="iverilog vvp timeout"
else
  tools="verilator timeout"
fi
for tool in $tools; do
  if ! command -v $tool > /dev/null; then
    echo "STROBE LATENCY FAIL: $tool not found"
    exit 1
  fi
done

# build
# flops without reset start at X in the kit's models, and where the synthesized next-state logic
# reconverges on the flop's own output the X never clears, although any 0 or 1 would. Each flop of
# a netlist therefore gets a pseudo-random start value, as at power-up.
rm -rf "$build/obj"
if [ $netlist -eq 1 ]; then
  mkdir -p "$build/obj"

  # with a delay file the cells' timing models take their delays from it, on a copy of the netlist
  # and of the file that icarus can match (scripts/sdf_names.py); the srams keep the delays of their
  # behavioural models. The bench samples the outputs 6 ns after the falling edge, where every
  # output of the cycle has settled at ss, and the power-up state goes in at 12 ns, after the clock
  # trees have settled from scan_mode (8.5 ns at ss), and before the clocks start at 20 ns.
  if [ -n "$sdf" ]; then
    if ! python3 "$root/scripts/sdf_names.py" "${sources[0]}" "$sdf" "$build/obj/netlist.v" "$build/obj/delays.sdf" \
        --drop-cell sky130_sram_2kbyte_1rw1r_32x512_8 --drop-cell sky130_sram_1kbyte_1rw1r_8x1024_8 \
        > "$build/sdf_names.log" 2>&1; then
      cat "$build/sdf_names.log"
      echo "STROBE LATENCY FAIL: ${sdf} and ${sources[0]} could not be matched for icarus"
      exit 1
    fi
    sources=("$build/obj/netlist.v")
    printf 'module sdf_annotation;\n  initial begin\n    $sdf_annotate("%s", strobe_tb.dut);\n    $display("SDF ANNOTATED %s");\n  end\nendmodule\n' \
      "$build/obj/delays.sdf" "$(basename "$sdf")" > "$build/obj/sdf_annotation.v"
    timing=(-gspecify -ginterconnect -DUNIT_DELAY= -s sdf_annotation "$build/obj/sdf_annotation.v")
    sampling="+sample_delay_ps=6000 +clock_start_ps=20000 +power_up_start_ps=12000 +power_up_step_ps=1000"
    run_seconds=43200
  else
    timing=(-DFUNCTIONAL -DUNIT_DELAY=#1)
    sampling=+sample_delay_ps=0
    run_seconds=14400
  fi

  if ! python3 "$root/scripts/power_up.py" "${sources[0]}" "$build/obj/power_up.sv" > "$build/power_up.log" 2>&1; then
    cat "$build/power_up.log"
    echo "STROBE LATENCY FAIL: no power-up state for ${sources[0]}"
    exit 1
  fi
  iverilog -g2012 "${timing[@]}" -s strobe_tb -s power_up -o "$build/obj/strobe_tb.vvp" \
    "$root/tests/strobe/strobe_tb.sv" "$build/obj/power_up.sv" \
    "${sources[@]}" \
    "$root"/tests/models/behavioural/*.v \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$build/build.log" 2>&1
  built=$?
  simulator=(vvp -n "$build/obj/strobe_tb.vvp" $sampling)
else
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module strobe_tb -Mdir "$build/obj" -o strobe_tb \
    "$root/tests/strobe/strobe_tb.sv" \
    "${sources[@]}" \
    "$root"/tests/models/behavioural/*.v \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$build/build.log" 2>&1
  built=$?
  simulator=("$build/obj/strobe_tb")
  run_seconds=600
fi
if [ $built -ne 0 ]; then
  grep -i "error" "$build/build.log" | head -20
  echo "STROBE LATENCY FAIL: build failed (${build#$root/}/build.log)"
  exit 1
fi

# every offset case and the workload, which RTL runs again at a second phase of rx_fclk
# each netlist run starts from its own power-up state
cases=$root/tests/cases
runs="offset_0 offset_0 3000 1
offset_m1 offset_m1 3000 2
offset_m2 offset_m2 3000 3
offset_p1 offset_p1 3000 4
offset_p2 offset_p2 3000 5
workload workload 3000 6"
if [ $netlist -eq 0 ]; then
  runs="$runs
workload_late workload 17300 7"
fi
if [ -n "$only" ]; then
  for label in $only; do
    if ! echo "$runs" | grep -q "^$label "; then
      echo "STROBE LATENCY FAIL: no run named $label"
      exit 1
    fi
  done
  runs=$(echo "$runs" | grep -E "^($(echo $only | tr ' ' '|')) ")
fi

run_case() {
  timeout -k 60 "$run_seconds" "${simulator[@]}" +case="$cases/$2" +label="$1" +rx_phase_ps="$3" +power_up_seed="$4" \
    > "$build/runs/$1.log" 2>&1
  echo $? > "$build/runs/$1.status"
}

# three at a time, longest first: a netlist's workload run takes about as long as its five offset
# runs on the other two
rm -rf "$build/runs"
mkdir -p "$build/runs"
while read -r label folder phase seed; do
  run_case "$label" "$folder" "$phase" "$seed" &
  while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
    wait -n
  done
done <<< "$(echo "$runs" | sort -r -k2,2)"
wait

# verdict
problems=0
for label in $(echo "$runs" | cut -d" " -f1); do
  grep -h "^STROBE LATENCY\|^STROBE FAIL" "$build/runs/$label.log"
  status=$(cat "$build/runs/$label.status")
  if [ "$status" = "124" ] || [ "$status" = "137" ]; then
    echo "STROBE FAIL $label: timed out after $run_seconds s"
    problems=$((problems + 1))
  elif [ "$status" != "0" ] || ! grep -q "^STROBE CASE DONE" "$build/runs/$label.log"; then
    [ "$status" = "0" ] || tail -3 "$build/runs/$label.log"
    problems=$((problems + 1))
  elif [ $netlist -eq 1 ] && ! grep -q "^POWER UP [0-9]* flops set from seed" "$build/runs/$label.log"; then
    echo "STROBE FAIL $label: no power-up state was applied"
    problems=$((problems + 1))
  elif [ -n "$sdf" ] && { ! grep -q "^SDF ANNOTATED" "$build/runs/$label.log" || grep -q "^SDF ERROR\|^VPI error" "$build/runs/$label.log"; }; then
    grep -m 3 "^SDF ERROR\|^VPI error" "$build/runs/$label.log"
    echo "STROBE FAIL $label: the delays were not all annotated"
    problems=$((problems + 1))
  fi
done

latencies=$(cat "$build"/runs/*.log | sed -n 's/^STROBE LATENCY .* frame [0-9]*: \([0-9][0-9]*\) cycles (.*/\1/p' | sort -n | uniq | tr '\n' ' ')
parsed=$(cat "$build"/runs/*.log | grep -c "^STROBE LATENCY .* frame [0-9]*: [0-9][0-9]* cycles (")
frames=$(cat "$build"/runs/*.log | grep -c "^STROBE LATENCY")
if [ "$parsed" -ne "$frames" ]; then
  echo "STROBE FAIL: $((frames - parsed)) of $frames latency lines not parsed"
  problems=$((problems + 1))
fi
distinct=$(echo $latencies | wc -w)
runs_counted=$(echo "$runs" | wc -l)

verdict=FAIL
if [ $problems -eq 0 ] && [ "$distinct" -eq 1 ] && [ $latencies -le 12 ]; then
  verdict=PASS
  echo "STROBE LATENCY PASS: $frames frames in $runs_counted runs, each strobed ${latencies}core cycles after its closing sample (limit 12)"
elif [ "$distinct" -eq 0 ]; then
  echo "STROBE LATENCY FAIL: no frame was strobed in $runs_counted runs"
else
  echo "STROBE LATENCY FAIL: $frames frames in $runs_counted runs, latencies ${latencies}core cycles (limit 12, all equal), $problems runs failed"
fi

if [ $negative -eq 0 ]; then
  [ $verdict = PASS ]
  exit $?
fi

# the patch delays every second strobe by one cycle
if [ $verdict = FAIL ] && [ "$distinct" -gt 1 ]; then
  echo "STROBE LATENCY NEGATIVE PASS: the patched RTL fails with latencies ${latencies}core cycles"
  exit 0
fi
echo "STROBE LATENCY NEGATIVE FAIL: the patched RTL was not caught"
exit 1
