#!/bin/sh
# ============================================================================
# xcheck.sh
# Four-state check of control outputs after reset
# ============================================================================
set -u
cd "$(dirname "$0")/.." || exit 1

out=build/bench/xcheck
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

# Build
if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
  echo "XCHECK FAIL: Icarus Verilog is not installed"
  exit 1
fi
if ! iverilog -g2012 -I tb -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    rtl/lib/*.sv rtl/*.sv tb/xcheck_tb.sv > "$out/build.log" 2>&1; then
  # The kit's cell models draw warnings on their timing paths; those are not the fault
  grep -v "sorry: ifnone" "$out/build.log" | tail -20
  echo "XCHECK FAIL: the four-state bench does not build; see $out/build.log"
  exit 1
fi

# The check must fail on a run whose resets are never asserted
timeout 300 vvp -n "$out/xcheck.vvp" +no_reset > "$out/no_reset.log" 2>&1
if ! grep -q "^XCHECK FAIL" "$out/no_reset.log"; then
  tail -5 "$out/no_reset.log"
  echo "XCHECK FAIL: the check did not see unknown outputs without a reset; see $out/no_reset.log"
  exit 1
fi

# The design after a proper reset
timeout 300 vvp -n "$out/xcheck.vvp" > "$out/reset.log" 2>&1
tail -12 "$out/reset.log"
if grep -q "^XCHECK PASS" "$out/reset.log" && ! grep -q "^XCHECK FAIL" "$out/reset.log"; then
  exit 0
fi
echo "XCHECK FAIL: see $out/reset.log"
exit 1
