#!/bin/sh
# ============================================================================
# repairs.sh
# Port-level tests of mended faults, and their unmended forms
# ============================================================================
set -u
cd "$(dirname "$0")/.." || exit 1

out=build/repairs
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
tests="ctl_ready lane_pick plan_tear pilot_symbol last_pilot early_samples old_channel"
failures=""

fail() {
  echo "repairs: $1"
  failures="$failures; $1"
}

if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null || ! command -v timeout >/dev/null; then
  echo "REPAIRS FAIL: Icarus Verilog or timeout is not installed"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# build DIR LANES FILES...: one simulation of repairs_tb
build() {
  dir=$1
  lanes=$2
  shift 2
  if ! iverilog -g2012 -I tb -DFUNCTIONAL -P repairs_tb.LANES="$lanes" -s repairs_tb -o "$dir/lanes$lanes.vvp" \
      "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
      "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
      "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
      "$@" tb/repairs_tb.sv > "$dir/lanes$lanes.build.log" 2>&1; then
    grep -v "sorry:" "$dir/lanes$lanes.build.log" | tail -20
    return 1
  fi
}

# Runs of each test, one a line: lanes, then plusargs
runs() {
  case $1 in
    ctl_ready)
      echo "2 +test=ctl_ready +seed=1" ;;
    lane_pick)
      echo "3 +test=lane_pick +plan=hop +frames=3 +seed=4"
      echo "3 +test=lane_pick +plan=overlap"
      echo "2 +test=lane_pick +plan=overlap"
      echo "3 +test=lane_pick +plan=spread +frames=1"
      echo "2 +test=lane_pick +plan=spread +frames=1" ;;
    plan_tear)
      echo "2 +test=plan_tear +seed=1" ;;
    pilot_symbol)
      echo "2 +test=pilot_symbol +pilot_count=4 +seed=1"
      echo "2 +test=pilot_symbol +pilot_count=2 +seed=1" ;;
    last_pilot)
      echo "2 +test=last_pilot" ;;
    early_samples)
      echo "2 +test=early_samples +seed=1"
      echo "3 +test=early_samples +seed=2"
      echo "3 +test=early_samples +seed=3 +delay_r=-460"
      echo "2 +test=early_samples +seed=4 +delay_r=-300" ;;
    old_channel)
      echo "2 +test=old_channel +seed=1"
      echo "2 +test=old_channel +seed=2"
      echo "2 +test=old_channel +seed=3 +swap=1"
      echo "2 +test=old_channel +seed=4"
      echo "2 +test=old_channel +seed=4 +delay_u=-380 +start_c=1990"
      echo "3 +test=old_channel +seed=2" ;;
  esac
}

# The fault's own message, as the unmended form must print it
message() {
  case $1 in
    ctl_ready)     echo "ctl_in took a word" ;;
    lane_pick)     echo "reported BROKEN" ;;
    plan_tear)     echo "neither the old" ;;
    pilot_symbol)  echo "after the misfit burst" ;;
    last_pilot)    echo "cycles from the last pilot read to the write-back" ;;
    early_samples) echo "reported BROKEN" ;;
    old_channel)   echo "reported BROKEN" ;;
  esac
}

# run_test DIR TEST: runs every run of TEST with the simulations in DIR.
# Sets passed and failed to the number of runs that passed and failed, and
# broken when a run timed out or printed no result.
run_test() {
  dir=$1
  test=$2
  label=$(echo "$test" | tr 'a-z' 'A-Z')
  passed=0
  failed=0
  broken=0
  index=0
  runs "$test" > "$dir/$test.runs"
  while read -r lanes args; do
    index=$((index + 1))
    log=$dir/$test.$index.log
    # shellcheck disable=SC2086
    timeout 300 vvp -n "$dir/lanes$lanes.vvp" $args < /dev/null > "$log" 2>&1
    rc=$?
    if [ $rc -eq 124 ]; then
      echo "$test ($lanes lanes, $args): time-out; see $log"
      broken=$((broken + 1))
    elif grep -q "^$label PASS" "$log" && ! grep -q "^ERROR" "$log"; then
      echo "$test ($lanes lanes, $args): PASS"
      passed=$((passed + 1))
    elif grep -q "^$label FAIL" "$log"; then
      echo "$test ($lanes lanes, $args): FAIL; see $log"
      grep "^ERROR" "$log" | head -4 | sed 's/^/    /'
      failed=$((failed + 1))
    else
      echo "$test ($lanes lanes, $args): no result; see $log"
      broken=$((broken + 1))
    fi
  done < "$dir/$test.runs"
}

# ----------------------------------------------------------------------------
# Tests on the RTL as it stands
# ----------------------------------------------------------------------------

mkdir -p "$out/rtl"
if build "$out/rtl" 2 rtl/lib/*.sv rtl/*.sv && build "$out/rtl" 3 rtl/lib/*.sv rtl/*.sv; then
  for test in $tests; do
    run_test "$out/rtl" "$test"
    if [ $failed -ne 0 ] || [ $broken -ne 0 ] || [ $passed -eq 0 ]; then
      fail "$test fails on rtl/"
    fi
  done
else
  fail "rtl/ does not build; see $out/rtl"
fi

# ----------------------------------------------------------------------------
# Unmended forms
# ----------------------------------------------------------------------------

# Every sed file of a test changes one RTL file in a copy, and the test
# must then fail with the fault's own message.
for test in $tests; do
  dir=$out/unmended_$test
  mkdir -p "$dir"
  scripts=$(ls tests/cases/unmended_"$test".*.sed 2>/dev/null)
  if [ -z "$scripts" ]; then
    fail "$test has no unmended form (tests/cases/unmended_$test.<file>.sed)"
    continue
  fi

  rtl_files=$(ls rtl/*.sv)
  lib_files=$(ls rtl/lib/*.sv)
  usable=1
  for script in $scripts; do
    file=${script#tests/cases/unmended_"$test".}
    file=${file%.sed}
    if [ -f "rtl/$file.sv" ]; then
      source=rtl/$file.sv
      rtl_files=$(echo "$rtl_files" | grep -v "^$source\$")
      rtl_files="$rtl_files $dir/$file.sv"
    elif [ -f "rtl/lib/$file.sv" ]; then
      source=rtl/lib/$file.sv
      lib_files=$(echo "$lib_files" | grep -v "^$source\$")
      lib_files="$lib_files $dir/$file.sv"
    else
      fail "$script names no file of rtl/ or rtl/lib/"
      usable=0
      continue
    fi
    if ! sed -f "$script" "$source" > "$dir/$file.sv"; then
      fail "$script does not apply"
      usable=0
    elif cmp -s "$source" "$dir/$file.sv"; then
      fail "$script no longer changes $source"
      usable=0
    fi
  done
  [ $usable -eq 1 ] || continue

  # shellcheck disable=SC2086
  if ! build "$dir" 2 $lib_files $rtl_files || ! build "$dir" 3 $lib_files $rtl_files; then
    fail "the unmended form of $test does not build; see $dir"
    continue
  fi
  run_test "$dir" "$test"
  text=$(message "$test")
  if [ $broken -ne 0 ]; then
    fail "a run of the unmended form of $test gave no result"
  elif [ $failed -eq 0 ] || ! grep -q "$text" "$dir/$test".*.log; then
    fail "the unmended form of $test did not fail with \"$text\""
  else
    echo "$test: the unmended form failed as expected ($failed of $((failed + passed)) runs)"
  fi
done

if [ -z "$failures" ]; then
  echo "REPAIRS PASS"
  exit 0
fi
echo "REPAIRS FAIL: ${failures#; }"
exit 1
