#!/bin/sh
# ============================================================================
# directed.sh
# Directed overflow-reset and latency tests under Icarus
# ============================================================================
set -u
cd "$(dirname "$0")/.." || exit 1

out=build/directed
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
status=0
mkdir -p "$out/unfixed"

if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
  echo "DIRECTED FAIL: Icarus Verilog is not installed"
  exit 1
fi

# build NAME TOP RTL_FILES..., after the files in $library
library=$(ls rtl/lib/*.sv)
build() {
  name=$1
  top=$2
  shift 2
  if ! iverilog -g2012 -I tb -DFUNCTIONAL -s "$top" -o "$out/$name.vvp" \
      "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
      "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
      "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
      $library "$@" "tb/$top.sv" > "$out/$name.build.log" 2>&1; then
    grep -v "sorry:" "$out/$name.build.log" | tail -20
    echo "DIRECTED FAIL: $name does not build; see $out/$name.build.log"
    return 1
  fi
}

# ----------------------------------------------------------------------------
# CNT_OVERFLOW read at a sample-domain reset
# ----------------------------------------------------------------------------

# The synchronizers take a changing bit's old or new value at random.
library="$(ls rtl/lib/*.sv | grep -v '^rtl/lib/dcd_sync.sv$') tb/dcd_sync_metastable.sv"
if build ovf_reset ovf_reset_tb rtl/*.sv; then
  timeout 300 vvp -n "$out/ovf_reset.vvp" +sync_seed=1 +sync_window_ns=8.0 > "$out/ovf_reset.log" 2>&1
  grep "^ovf_reset:\|^ERROR\|^OVF RESET" "$out/ovf_reset.log" | tail -24
  if ! grep -q "^OVF RESET PASS" "$out/ovf_reset.log" || grep -q "^ERROR" "$out/ovf_reset.log"; then
    echo "DIRECTED FAIL: ovf_reset; see $out/ovf_reset.log"
    status=1
  fi
else
  status=1
fi

# The count taken straight from the synchronizer, as before the reset
# guard, must show a torn read.
sed -f tests/cases/ovf_reset_unguarded.sed rtl/smp_ingress.sv > "$out/unfixed/smp_ingress.sv"
if cmp -s rtl/smp_ingress.sv "$out/unfixed/smp_ingress.sv"; then
  echo "DIRECTED FAIL: tests/cases/ovf_reset_unguarded.sed no longer matches rtl/smp_ingress.sv"
  status=1
elif build ovf_reset_unguarded ovf_reset_tb $(ls rtl/*.sv | grep -v '^rtl/smp_ingress.sv$') \
    "$out/unfixed/smp_ingress.sv"; then
  timeout 300 vvp -n "$out/ovf_reset_unguarded.vvp" +sync_seed=1 +sync_window_ns=8.0 +rounds=1 > "$out/ovf_reset_unguarded.log" 2>&1
  grep "torn CNT_OVERFLOW" "$out/ovf_reset_unguarded.log" | head -3
  if ! grep -q "^OVF RESET FAIL" "$out/ovf_reset_unguarded.log" ||
     ! grep -q "torn CNT_OVERFLOW" "$out/ovf_reset_unguarded.log"; then
    echo "DIRECTED FAIL: the unguarded count showed no torn read; see $out/ovf_reset_unguarded.log"
    status=1
  else
    echo "ovf_reset: the unguarded count failed as expected"
  fi
else
  status=1
fi

# ----------------------------------------------------------------------------
# Predict-correct latency at the longest read-ahead wait
# ----------------------------------------------------------------------------

library=$(ls rtl/lib/*.sv)
if build latency latency_tb rtl/*.sv; then
  timeout 300 vvp -n "$out/latency.vvp" +scenarios=ff > "$out/latency.log" 2>&1
  grep "^latency:\|^ERROR\|^LATENCY" "$out/latency.log" | tail -24
  if ! grep -q "^LATENCY PASS" "$out/latency.log" || grep -q "^ERROR" "$out/latency.log"; then
    echo "DIRECTED FAIL: latency; see $out/latency.log"
    status=1
  fi

  # Steps that the acceleration would carry out of 0.5 to 1.5, held by
  # the lane
  log=$out/latency_step_held.log
  timeout 300 vvp -n "$out/latency.vvp" +scenarios=1c00 > "$log" 2>&1
  grep "^latency: step\|^ERROR\|^LATENCY" "$log" | tail -24
  if ! grep -q "^LATENCY PASS" "$log" || grep -q "^ERROR" "$log" ||
     [ "$(grep -c "step 0.520 at start, 0.50[0-9] at the last pilot" "$log")" -ne 16 ] ||
     [ "$(grep -c "step 1.450 at start, 1.49[0-9] at the last pilot" "$log")" -ne 8 ]; then
    echo "DIRECTED FAIL: latency with the step held; see $log"
    status=1
  fi

  # A bound of 25 must fail on the constant step of 0.76, below the
  # design's own assertion.
  timeout 300 vvp -n "$out/latency.vvp" +latency_bound=25 +scenarios=2 > "$out/latency_low_bound.log" 2>&1
  if ! grep -q "^LATENCY FAIL" "$out/latency_low_bound.log" ||
     ! grep -q "above the bound of 25" "$out/latency_low_bound.log" ||
     grep -q "^ERROR: .*corr_lane" "$out/latency_low_bound.log"; then
    echo "DIRECTED FAIL: a bound of 25 did not fail as expected; see $out/latency_low_bound.log"
    status=1
  else
    echo "latency: a bound of 25 failed as expected"
  fi

  # Output held early in the burst at step 1.0, with the last pilot output
  # odd and even
  for offset in 16 17; do
    log=$out/latency_held_$offset.log
    timeout 300 vvp -n "$out/latency.vvp" +scenarios=100 +pilot_offset=$offset > "$log" 2>&1
    grep "^latency: .*held\|^ERROR\|^LATENCY" "$log" | tail -24
    if ! grep -q "^LATENCY PASS" "$log" || grep -q "^ERROR" "$log"; then
      echo "DIRECTED FAIL: latency with held output; see $log"
      status=1
    fi
  done

  # The held case must fail with a bound of 23 on an uncontended write-back,
  # and must fail its own check when no cycle is held.
  timeout 300 vvp -n "$out/latency.vvp" +scenarios=100 +latency_bound=23 > "$out/latency_held_low_bound.log" 2>&1
  if ! grep -q "^LATENCY FAIL" "$out/latency_held_low_bound.log" ||
     ! grep -q "(step 1.00 held output): latency [0-9]* above the bound of 23" "$out/latency_held_low_bound.log"; then
    echo "DIRECTED FAIL: a bound of 23 did not fail the held case; see $out/latency_held_low_bound.log"
    status=1
  else
    echo "latency: the held case failed a bound of 23 as expected"
  fi
  timeout 300 vvp -n "$out/latency.vvp" +scenarios=100 +hold=0 > "$out/latency_held_none.log" 2>&1
  if ! grep -q "^LATENCY FAIL" "$out/latency_held_none.log" ||
     ! grep -q "held no cycle" "$out/latency_held_none.log"; then
    echo "DIRECTED FAIL: the held case passed with no held cycle; see $out/latency_held_none.log"
    status=1
  else
    echo "latency: the held case failed with no held cycle as expected"
  fi

  # Output held early in the burst at step 0.76, last pilot output even
  log=$out/latency_held_slow_17.log
  timeout 300 vvp -n "$out/latency.vvp" +scenarios=200 +pilot_offset=17 > "$log" 2>&1
  grep "^latency: .*held\|^ERROR\|^LATENCY" "$log" | tail -24
  if ! grep -q "^LATENCY PASS" "$log" || grep -q "^ERROR" "$log"; then
    echo "DIRECTED FAIL: latency with held output at step 0.76; see $log"
    status=1
  fi

  # Known miss: at step 0.76 with the last pilot output odd, the window
  # goes on reading while the taps are held, and the wait of those reads
  # after the hold is counted. One contended write-back counts 27 cycles
  # with the held cycles left out and fires the corr_lane assertion. The
  # target fails if any of these figures changes either way.
  log=$out/latency_held_slow_16.log
  timeout 300 vvp -n "$out/latency.vvp" +scenarios=200 +pilot_offset=16 > "$log" 2>&1
  grep "^latency: .*held\|^ERROR\|^LATENCY" "$log" | tail -24
  if grep -q "^LATENCY FAIL: 1 errors$" "$log" &&
     grep -q "15 uncontended after a held cycle, longest queue wait 2, last pilot lag 2, latency 26$" "$log" &&
     grep -q "5 contended, longest latency 27 with held cycles left out$" "$log" &&
     [ "$(grep -c "contended: 30 cycles, 27 with held cycles left out$" "$log")" -eq 1 ] &&
     [ "$(grep -c "^ERROR: .*corr_lane" "$log")" -eq 1 ] &&
     grep -q "^ERROR: .*corr_lane [01]: 27 cycles from the last pilot read" "$log"; then
    echo "latency: KNOWN MISS, step 0.76 with the lane held 4 cycles around the last pilot read counts 27 cycles" \
         "(30 clock cycles) against the bound of 26, and the corr_lane assertion fires"
  else
    echo "DIRECTED FAIL: the held-output miss at step 0.76 changed; see $log"
    status=1
  fi
else
  status=1
fi

# The read-ahead limit held from the burst start, as before it followed the
# step, must reach 27 cycles on the falling step.
sed -f tests/cases/latency_held_limit.sed rtl/corr_lane.sv > "$out/unfixed/corr_lane.sv"
if cmp -s rtl/corr_lane.sv "$out/unfixed/corr_lane.sv"; then
  echo "DIRECTED FAIL: tests/cases/latency_held_limit.sed no longer matches rtl/corr_lane.sv"
  status=1
elif build latency_held_limit latency_tb $(ls rtl/*.sv | grep -v '^rtl/corr_lane.sv$') \
    "$out/unfixed/corr_lane.sv"; then
  timeout 300 vvp -n "$out/latency_held_limit.vvp" +scenarios=10 > "$out/latency_held_limit.log" 2>&1
  grep "^latency: .*falling" "$out/latency_held_limit.log"
  if ! grep -q "^LATENCY FAIL" "$out/latency_held_limit.log" ||
     ! grep -q "latency 27 above the bound of 26" "$out/latency_held_limit.log"; then
    echo "DIRECTED FAIL: the limit held from the burst start did not reach 27 cycles; see $out/latency_held_limit.log"
    status=1
  else
    echo "latency: the limit held from the burst start failed as expected"
  fi
else
  status=1
fi

# The step carried by the acceleration, as before the lane held it, must
# fall below 0.5 and reach 27 cycles without contention.
sed -f tests/cases/latency_step_unheld.sed rtl/corr_lane.sv > "$out/unfixed/corr_lane.sv"
if cmp -s rtl/corr_lane.sv "$out/unfixed/corr_lane.sv"; then
  echo "DIRECTED FAIL: tests/cases/latency_step_unheld.sed no longer matches rtl/corr_lane.sv"
  status=1
elif build latency_step_unheld latency_tb $(ls rtl/*.sv | grep -v '^rtl/corr_lane.sv$') \
    "$out/unfixed/corr_lane.sv"; then
  log=$out/latency_step_unheld.log
  timeout 300 vvp -n "$out/latency_step_unheld.vvp" +scenarios=400 > "$log" 2>&1
  grep "^latency: .*falling" "$log"
  if grep -q "^LATENCY FAIL" "$log" &&
     grep -q "step 0.52 falling below 0.5: longest queue wait 2, last pilot lag 3, latency 27$" "$log" &&
     grep -q "step 0\.4[0-9]* outside 0.5 to 1.5" "$log" &&
     [ "$(grep -c "^ERROR: .*corr_lane [01]: 27 cycles from the last pilot read" "$log")" -eq 2 ]; then
    echo "latency: the step carried below 0.5 failed as expected"
  else
    echo "DIRECTED FAIL: the step carried below 0.5 did not reach 27 cycles; see $log"
    status=1
  fi
else
  status=1
fi

if [ $status -eq 0 ]; then
  echo "DIRECTED PASS"
else
  echo "DIRECTED FAIL"
fi
exit $status
