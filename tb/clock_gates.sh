#!/usr/bin/env bash
# Every bench run on the RTL, with the clock gate monitors of tb/clock_gate_tb.sv bound in
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
out=${2:-$root/build/checks/clock_gates}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "clock_gates: FAIL ($1)"
  exit 1
}

command -v verilator >/dev/null || fail "no verilator"
command -v python3 >/dev/null || fail "no python3"
mkdir -p "$out" || fail "cannot create $out"

# the design's RTL list and bench runs
mapfile -t design < <(python3 -c '
import json, sys
for path in json.load(open(sys.argv[1]))["files"]:
    print(path)
' "$root/designs/siena_acq.json") || fail "cannot read designs/siena_acq.json"
mapfile -t runs < <(python3 -c '
import json, sys
for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(run)
' "$root/designs/siena_acq.json") || fail "cannot read the bench runs"
((${#design[@]} > 0)) || fail "no RTL files listed"
((${#runs[@]} > 0)) || fail "no bench runs listed"

# sources, with the ADC model in place of its stub
sources=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
sources+=("$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v")
sources+=("$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$root/scripts/sg13g2_slgcp_1.v")
for path in "${design[@]}"; do
  case $path in
    views/rx_adc.v) sources+=("$root/tb/rx_adc_model.sv") ;;
    rtl/*) sources+=("$rtl/${path#rtl/}") ;;
    *) sources+=("$root/$path") ;;
  esac
done
sources+=("$root/tb/siena_tb_pkg.sv" "$root/tb/siena_acq_tb.sv" "$root/tb/clock_gate_tb.sv")
for source in "${sources[@]}"; do
  [[ -f $source ]] || fail "no source $source"
done

# build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  -j 2 --top-module clock_gate_tb --Mdir "$out/obj" -o clock_gate_tb "${sources[@]}" \
  >"$out/build.log" 2>&1 || fail "verilator failed, see $out/build.log"

# runs, at the design's period
failed=0
for run in "${runs[@]}"; do
  name=$(tr -d '+' <<<"$run" | tr ' =' '_-')
  log="$out/$name.log"
  # shellcheck disable=SC2086
  (cd "$root" && timeout 600 "$out/obj/clock_gate_tb" $run +period_ns=10.016) >"$log" 2>&1
  status=$?
  if ((status != 0)) || grep -q 'BENCH FAIL' "$log" || ! grep -q '^BENCH PASS' "$log" || ! grep -q '^clock gates: PASS' "$log"; then
    echo "$run: FAIL (exit $status), see $log"
    grep -m 5 'BENCH FAIL' "$log"
    failed=1
  else
    pulses=$(sed -nE 's/^clock gates: .*, ([0-9]+) pulses as the table asks/\1/p' "$log" | awk '{ sum += $1 } END { print sum }')
    echo "$run: pass, $pulses gate pulses as the table asks"
  fi
done

((failed == 0)) || fail "a run broke the clock gate table"
echo "clock_gates: PASS (${#runs[@]} runs)"
