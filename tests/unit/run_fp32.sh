#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
adder=${1:-$root/rtl/crd_fp32_add.sv}
build=$root/build/unit/fp32_add
mkdir -p "$build"

if ! verilator --binary --timing -j 4 --top-module fp32_add_tb -Mdir "$build/obj" \
    "$adder" "$root/tests/unit/fp32_add_tb.sv" > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  exit 1
fi
"$build/obj/Vfp32_add_tb" +vectors="$root/tests/cases/fp32_add_vectors.txt"
