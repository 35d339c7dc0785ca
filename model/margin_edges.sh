#!/usr/bin/env bash
# decoding edge of each margin case at each decimator phase: the case is written again from its own
# seed at each SNR of its grid and played on the rtl by scripts/margin_phases.sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: model/margin_edges.sh OUT_FOLDER [CASE ...]}
shift
mkdir -p "$out"
out=$(cd "$out" && pwd)
cases=${*:-qpsk_margin qpsk_margin_b qam16_margin qam16_margin_b qam16_margin_c}
export JOBS=${JOBS:-4}

# the case's own SNR from -1.0 to +1.2 dB in 0.2 dB steps
grid() {
  python3 - "$1" <<'EOF'
import json, sys
own = json.load(open(sys.argv[1]))["snr_db"]
print(" ".join("%.2f" % (own + step / 10.0) for step in range(-10, 13, 2)))
EOF
}

"$root/scripts/margin_phases.sh" --build "$out/bench" --only qpsk_margin > "$out/bench.log" 2>&1
if [ ! -x "$out/bench/obj/bench" ]; then
  cat "$out/bench.log"
  exit 1
fi

for name in $cases; do
  for snr in $(grid "$root/tests/cases/$name/case.json"); do
    folder=$out/cases/$snr
    python3 "$root/model/make_cases.py" --out "$folder" --snr "$snr" "$name" > /dev/null || exit 1
    "$root/scripts/margin_phases.sh" --bench "$out/bench/obj/bench" --cases "$folder" --only "$name" \
      --build "$out/plays/$name/$snr" | grep "^PHASE" | sed "s/^PHASE $name/EDGE $name $snr/"
  done
done
