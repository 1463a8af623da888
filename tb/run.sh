#!/bin/sh
# Usage: tb/run.sh "+test=workload" "+test=errors +seed=2" ...
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/tb
period=${PERIOD_NS:-0.952}
mkdir -p "$build"

# SOURCES
design="-f $root/rtl/files.f $(ls "$root"/models/*.sv)"
bench="$root/tb/crd_tb_pkg.sv $root/tb/crd_tb_host.sv $root/tb/crd_tb_east.sv $root/tb/crd_tb_ring.sv $root/tb/crd_tb.sv"

# The egress monitor looks inside the design, so the sign-off bench leaves it out.
monitor="$root/tb/crd_tb_egress_stats.sv"

# BUILD
cd "$root"
if ! verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module crd_tb \
    -Mdir "$build/obj" $design $bench $monitor > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -40
  exit 1
fi

# RUNS
status=0
for plusargs in "$@"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr '=,/' '___').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vcrd_tb" $plusargs +period_ns=$period > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator adds its own report lines, each starting with "- ", after the bench's last line.
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    status=1
  fi
  printf '%-32s %s %6.2f s  %s\n' "$name" "$verdict" "$seconds" \
    "$(grep -E '^FIGURE|BENCH FAIL' "$log" | tr '\n' ' ')"
done
exit $status
