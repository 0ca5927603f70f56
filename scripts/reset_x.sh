#!/usr/bin/env bash
# Four-state Icarus run of the RTL: siena_acq's control outputs never unknown after reset
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
out=${2:-$root/build/checks/reset_x}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "reset_x: FAIL ($1)"
  exit 1
}

command -v iverilog >/dev/null || fail "no iverilog"
command -v vvp >/dev/null || fail "no vvp"
mkdir -p "$out" || fail "cannot create $out"

# sources
sources=("$rtl/siena_pkg.sv" "$rtl"/common/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv)
sources+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
sources+=("$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v")
sources+=("$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v")
sources+=("$root/scripts/sg13g2_slgcp_1.v" "$root/tb/siena_tb_pkg.sv" "$root/tb/rx_adc_model.sv")
sources+=("$root/scripts/reset_x_tb.sv")
for source in "${sources[@]}"; do
  [[ -f $source ]] || fail "no source $source"
done

# build and run
# Icarus does not take concurrent assertions, so they are left out here; the bench runs keep them.
iverilog -g2012 -gno-assertions -DFUNCTIONAL -s reset_x_tb -o "$out/reset_x.vvp" "${sources[@]}" \
  >"$out/build.log" 2>&1 || fail "iverilog failed, see $out/build.log"
timeout 300 vvp -n "$out/reset_x.vvp" >"$out/sim.log" 2>&1 || fail "vvp failed or ran past 300 s, see $out/sim.log"
grep -E '^(X|access):' "$out/sim.log"

# verdict
result=$(grep -E '^RESULT ' "$out/sim.log") || fail "no RESULT line in $out/sim.log"
power_up=$(sed -nE 's/.*power_up_unknown=([0-9]+).*/\1/p' <<<"$result")
samples=$(sed -nE 's/.*samples=([0-9]+).*/\1/p' <<<"$result")
control=$(sed -nE 's/.*control_unknown=([0-9]+).*/\1/p' <<<"$result")
data=$(sed -nE 's/.*data_unknown=([0-9]+).*/\1/p' <<<"$result")
missed=$(sed -nE 's/.*missed_acks=([0-9]+).*/\1/p' <<<"$result")
[[ -n $power_up && -n $samples && -n $control && -n $data && -n $missed && $samples -gt 0 ]] ||
  fail "unreadable result: $result"

# A run whose outputs are already known before reset would prove nothing, so it fails.
((power_up == 1)) || fail "reg_ack and res_valid are known before reset, so the run is not four-state"
figures="unknown before reset, then $samples samples from reset on: reg_ack/res_valid unknown in $control, data outputs in $data"
((missed == 0)) || figures="$figures, $missed accesses not acknowledged"
if ((control > 0 || missed > 0)); then
  echo "reset_x: FAIL ($figures)"
  exit 1
fi
echo "reset_x: PASS ($figures)"
