#!/usr/bin/env bash
# ==============================================================================
# run_bench.sh  Builds the wmp testbench and runs every entry
# ==============================================================================
#
# tb/run_bench.sh [PLUSARGS ...]
#
# Each argument is one run's plusargs (quoted, e.g. "+test=core_reset +seed=10");
# with none, every entry below runs. WMP_BENCH_RTL names the RTL folder
# (default rtl) and WMP_BENCH_BUILD the build folder (default build/tb).

set -u
cd "$(dirname "$0")/.."

build=${WMP_BENCH_BUILD:-build/tb}
rtl_dir=${WMP_BENCH_RTL:-rtl}
period_ns=11.904
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref

# ------------------------------------------------------------------------------
# Runs, as listed in design.json
# ------------------------------------------------------------------------------

runs=(
  "+test=workload +seed=1"
  "+test=m8_extreme +seed=2"
  "+test=m64_extreme +seed=3"
  "+test=dr1_beams +seed=4"
  "+test=dr11_transform +seed=5"
  "+test=dr13_framing +seed=6"
  "+test=bins +seed=7"
  "+test=stalls +seed=8"
  "+test=apply +seed=9"
  "+test=core_reset +seed=10"
  "+test=ring_reset +seed=11"
  "+test=ring_protocol +seed=12"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# Kit models stay in the PDK; the clock gate cell needs its functional view.
models=(
  "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  "$kit/sky130_fd_sc_hd/verilog/primitives.v"
  "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
)
if [ ! -f "$rtl_dir/wmp_pkg.sv" ] || [ ! -f "$rtl_dir/wmp.sv" ]; then
  echo "no RTL in $rtl_dir"
  exit 1
fi
rtl=("$rtl_dir/wmp_pkg.sv" $(ls "$rtl_dir"/*.sv | grep -v '/wmp_pkg.sv$'))

mkdir -p "$build/logs"
rm -f "$build/obj/wmp_tb"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY=#0 \
  --top-module wmp_tb -Mdir "$build/obj" -o wmp_tb \
  "${models[@]}" "${rtl[@]}" tb/wmp_tb_pkg.sv tb/wmp_tb.sv \
  > "$build/logs/build.log" 2>&1
if [ ! -x "$build/obj/wmp_tb" ]; then
  tail -30 "$build/logs/build.log"
  echo "build failed, see $build/logs/build.log"
  exit 1
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

failed=0
# elapsed seconds since a date +%s%N reading, to 10 ms
since() {
  local cs=$(( ($(date +%s%N) - $1) / 10000000 ))
  printf '%d.%02d' $((cs / 100)) $((cs % 100))
}

total_start=$(date +%s%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "${plusargs}" | sed -e 's/+//g' -e 's/ /,/g')
  log="$build/logs/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$build/obj/wmp_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(since "$start")
  last=$(grep -v '^- ' "$log" | tail -1)
  printf '%-32s %6.2f s  %s\n' "$name" "$seconds" "$last"
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    failed=$((failed + 1))
  fi
done
printf '%-32s %6.2f s  %d of %d runs failed\n' "all" "$(since "$total_start")" \
  "$failed" "${#runs[@]}"
for log in "$build"/logs/test=workload*.log; do
  [ -f "$log" ] && grep -h '^FIGURE' "$log"
done
[ $failed -eq 0 ]
