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
tests="ctl_ready lane_pick plan_tear pilot_symbol last_pilot early_samples old_channel hold_move held_return own_lane"
compared="old_channel held_return"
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
    # With the channels as they are, the 3-lane runs serve C by lane 0 after
    # its own return, so only the swapped pairs compare C with a lane that
    # never changed channel.
    old_channel)
      echo "2 +test=old_channel +seed=1"
      echo "2 +test=old_channel +seed=2"
      echo "2 +test=old_channel +seed=3 +swap=1"
      echo "2 +test=old_channel +seed=4"
      echo "2 +test=old_channel +seed=4 +delay_u=-380 +start_c=1990"
      echo "3 +test=old_channel +seed=2"
      echo "3 +test=old_channel +seed=4 +delay_u=-380 +start_c=1990"
      echo "2 +test=old_channel +seed=2 +delay_u=-290 +start_c=1995"
      echo "3 +test=old_channel +seed=2 +delay_u=-290 +start_c=1995"
      echo "3 +test=old_channel +seed=3 +swap=1"
      echo "2 +test=old_channel +seed=4 +delay_u=-380 +start_c=1990 +swap=1"
      echo "3 +test=old_channel +seed=4 +delay_u=-380 +start_c=1990 +swap=1"
      echo "2 +test=old_channel +seed=2 +delay_u=-290 +start_c=1995 +swap=1"
      echo "3 +test=old_channel +seed=2 +delay_u=-290 +start_c=1995 +swap=1" ;;
    hold_move)
      echo "2 +test=hold_move +seed=1"
      echo "3 +test=hold_move +seed=2"
      echo "2 +test=hold_move +seed=3 +cancel_at=1800"
      echo "3 +test=hold_move +seed=4 +cancel_at=1800"
      echo "2 +test=hold_move +seed=5 +cancel_at=1960"
      echo "3 +test=hold_move +seed=6 +cancel_at=1960" ;;
    # B's table read waits for A2's hold until about 1970. With swapped
    # channels and three lanes B takes lane 2 without a claim, so that pair
    # compares C with a lane that never changed channel.
    held_return)
      echo "2 +test=held_return +seed=1 +delay_q=-402 +start_c=2000 +delay_u=-397"
      echo "2 +test=held_return +seed=2"
      echo "2 +test=held_return +seed=3 +swap=1"
      echo "2 +test=held_return +seed=4 +delay_q=-300 +start_c=2020 +delay_u=-140"
      echo "2 +test=held_return +seed=5 +delay_q=-420 +start_c=1980 +delay_u=-400 +swap=1"
      echo "3 +test=held_return +seed=1 +delay_q=-402 +start_c=2000 +delay_u=-397"
      echo "3 +test=held_return +seed=5 +delay_q=-420 +start_c=1980 +delay_u=-400 +swap=1" ;;
    # B's first sample comes after its set-up here. With three lanes a lane
    # of C's channel stays free whichever lane B takes.
    own_lane)
      echo "2 +test=own_lane +seed=1"
      echo "2 +test=own_lane +seed=2 +swap=1"
      echo "2 +test=own_lane +seed=3"
      echo "2 +test=own_lane +seed=4 +delay_r=-12 +delay_u=-256 +start_c=2018"
      echo "2 +test=own_lane +seed=5 +delay_r=-200 +swap=1"
      echo "2 +test=own_lane +seed=6 +delay_r=20"
      echo "2 +test=own_lane +seed=7 +delay_u=-30"
      echo "2 +test=own_lane +seed=8 +delay_u=-60 +swap=1"
      echo "3 +test=own_lane +seed=4 +delay_r=-12 +delay_u=-256 +start_c=2018"
      echo "3 +test=own_lane +seed=3 +swap=1" ;;
  esac
}

# Runs of a test that have a twin with the other number of lanes
paired_runs() {
  runs "$1" | awk '{ lanes[NR] = $1; $1 = ""; args[NR] = $0; seen[lanes[NR], $0] = 1 }
                   END { for (i = 1; i <= NR; i++)
                           if (seen[2, args[i]] && seen[3, args[i]]) print lanes[i] args[i] }'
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
    hold_move)     echo "table entry of terminal" ;;
    held_return)   echo "reported BROKEN" ;;
    own_lane)      echo "reported BROKEN" ;;
  esac
}

# run_test DIR TEST [LIST]: runs every run of TEST that LIST (runs by
# default) gives, with the simulations in DIR. Sets passed and failed to the
# number of runs that passed and failed, and broken when a run timed out or
# printed no result.
run_test() {
  dir=$1
  test=$2
  label=$(echo "$test" | tr 'a-z' 'A-Z')
  passed=0
  failed=0
  broken=0
  index=0
  "${3:-runs}" "$test" > "$dir/$test.runs"
  while read -r lanes args; do
    index=$((index + 1))
    log=$dir/$test.$index.log
    dump=""
    case " $compared " in
      *" $test "*) dump="+dump_file=$dir/$test.$index.beats" ;;
    esac
    # shellcheck disable=SC2086
    timeout 300 vvp -n "$dir/lanes$lanes.vvp" $args $dump < /dev/null > "$log" 2>&1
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

# First line that differs between two beat dumps (burst, beat, dec_data,
# dec_first, dec_last, dec_error)
first_difference() {
  awk 'function beat(line) { if (line == "") return "no beat"; split(line, field, " ")
                             return field[3] " " field[4] " " field[5] " " field[6] }
       NR == FNR { dump[FNR] = $0; count = FNR; next }
       dump[FNR] != $0 { split(FNR <= count ? dump[FNR] : $0, field, " ")
                         printf "burst %s beat %s, %s against %s\n", field[1], field[2], beat(dump[FNR]), beat($0)
                         found = 1; exit }
       END { if (!found) { split(dump[FNR + 1], field, " ")
                           printf "burst %s beat %s, %s against no beat\n", field[1], field[2], beat(dump[FNR + 1]) } }' \
      "$1" "$2"
}

# compare_runs DIR TEST: compares the dumped beats of every 2-lane run of
# TEST in DIR with its 3-lane twin. Sets pairs, differing and missing, and
# independent to the number of pairs whose 3-lane run was served only by
# lanes that kept their reset channel. Differences go to DIR/TEST.compare.
compare_runs() {
  dir=$1
  test=$2
  pairs=0
  differing=0
  missing=0
  independent=0
  : > "$dir/$test.compare"
  awk '{ lanes = $1; $1 = ""; sub(/^ /, "")
         if (lanes == 2) two[$0] = NR
         if (lanes == 3) three[$0] = NR }
       END { for (args in two) if (args in three) print two[args], three[args], args }' "$dir/$test.runs" |
    sort -n > "$dir/$test.pairs"
  while read -r first second args; do
    pairs=$((pairs + 1))
    two=$dir/$test.$first.beats
    three=$dir/$test.$second.beats
    if [ ! -s "$two" ] || [ ! -s "$three" ]; then
      echo "$test ($args): no beats dumped by run $first (2 lanes) or run $second (3 lanes)" |
        tee -a "$dir/$test.compare"
      missing=$((missing + 1))
      continue
    fi

    if grep -q "every report by a lane that kept its reset channel" "$dir/$test.$second.log"; then
      independent=$((independent + 1))
      reference="a lane that kept its channel"
    else
      reference="a lane that changed channel, so no independent reference"
    fi

    if cmp -s "$two" "$three"; then
      echo "$test ($args): beats equal with 2 and 3 lanes, 3-lane run served by $reference"
    else
      echo "$test ($args): beats differ between 2 lanes (run $first) and 3 lanes (run $second), first at $(first_difference "$two" "$three")" |
        tee -a "$dir/$test.compare"
      differing=$((differing + 1))
    fi
  done < "$dir/$test.pairs"
}

# edit_copy DIR SCRIPT...: applies every sed SCRIPT (NAME.FILE.sed) to a copy
# of rtl/FILE.sv or rtl/lib/FILE.sv in DIR, and sets rtl_files and lib_files
# to the sources with the copies in place.
edit_copy() {
  dir=$1
  shift
  rtl_files=$(ls rtl/*.sv)
  lib_files=$(ls rtl/lib/*.sv)
  status=0
  for script in "$@"; do
    file=${script##*/}
    file=${file#*.}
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
      status=1
      continue
    fi
    if ! sed -f "$script" "$source" > "$dir/$file.sv"; then
      fail "$script does not apply"
      status=1
    elif cmp -s "$source" "$dir/$file.sv"; then
      fail "$script no longer changes $source"
      status=1
    fi
  done
  return $status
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
    case " $compared " in
      *" $test "*) ;;
      *) continue ;;
    esac

    compare_runs "$out/rtl" "$test"
    if [ $pairs -eq 0 ]; then
      fail "$test has no pair of runs with 2 and 3 lanes"
    fi
    if [ $missing -ne 0 ]; then
      fail "$test: $missing of $pairs pairs without beats on rtl/"
    fi
    if [ $differing -ne 0 ]; then
      fail "$test: beats differ with 2 and 3 lanes in $differing of $pairs pairs on rtl/; see $out/rtl/$test.compare"
    fi
    if [ $independent -eq 0 ]; then
      fail "$test: no pair has a 3-lane run served by a lane that kept its channel"
    fi
  done
else
  fail "rtl/ does not build; see $out/rtl"
fi

# ----------------------------------------------------------------------------
# Unmended and fault forms
# ----------------------------------------------------------------------------

# Every sed file of a test changes one RTL file in a copy, and the test
# must then fail with the fault's own message. An unmended form undoes a
# repair. A fault form (TEST_fault.FILE.sed) is a fault that the bench
# and the other tests miss.
for test in $tests; do
  dir=$out/unmended_$test
  mkdir -p "$dir"
  scripts=$(ls tests/cases/unmended_"$test".*.sed tests/cases/"$test"_fault.*.sed 2>/dev/null)
  if [ -z "$scripts" ]; then
    fail "$test has no unmended form (tests/cases/unmended_$test.<file>.sed) or fault form (tests/cases/${test}_fault.<file>.sed)"
    continue
  fi
  form="unmended form"
  case $scripts in
    *_fault.*) form="fault form" ;;
  esac
  # shellcheck disable=SC2086
  edit_copy "$dir" $scripts || continue

  # shellcheck disable=SC2086
  if ! build "$dir" 2 $lib_files $rtl_files || ! build "$dir" 3 $lib_files $rtl_files; then
    fail "the $form of $test does not build; see $dir"
    continue
  fi
  run_test "$dir" "$test"
  text=$(message "$test")
  if [ $broken -ne 0 ]; then
    fail "a run of the $form of $test gave no result"
  elif [ $failed -eq 0 ] || ! grep -q "$text" "$dir/$test".*.log; then
    fail "the $form of $test did not fail with \"$text\""
  else
    echo "$test: the $form failed as expected ($failed of $((failed + passed)) runs)"
  fi
done

# ----------------------------------------------------------------------------
# Faults in the beats
# ----------------------------------------------------------------------------

# A sed file TEST_bad_FAULT.FILE.sed breaks the samples of the dumped burst
# where the reports may not show it. The paired runs of TEST must then differ.
for test in $compared; do
  scripts=$(ls tests/cases/"$test"_bad_*.sed 2>/dev/null)
  if [ -z "$scripts" ]; then
    fail "$test has no bad form (tests/cases/${test}_bad_<fault>.<file>.sed)"
    continue
  fi

  for script in $scripts; do
    name=${script##*/}
    name=${name%%.*}
    dir=$out/$name
    mkdir -p "$dir"
    edit_copy "$dir" "$script" || continue

    # shellcheck disable=SC2086
    if ! build "$dir" 2 $lib_files $rtl_files || ! build "$dir" 3 $lib_files $rtl_files; then
      fail "$name does not build; see $dir"
      continue
    fi
    run_test "$dir" "$test" paired_runs
    compare_runs "$dir" "$test"
    if [ $broken -ne 0 ]; then
      fail "a run of $name gave no result"
    elif [ $differing -eq 0 ] || ! grep -q "beats differ between 2 lanes" "$dir/$test.compare"; then
      fail "the beats of $name are equal with 2 and 3 lanes in all $pairs pairs"
    else
      echo "$name: beats differ in $differing of $pairs pairs, as expected"
    fi
  done
done

if [ -z "$failures" ]; then
  echo "REPAIRS PASS"
  exit 0
fi
echo "REPAIRS FAIL: ${failures#; }"
exit 1
