#!/bin/sh
# Clock skew, insertion delay and clock-path slew of the routed design, every mode and corner
# Usage: clock_tree.sh REPORT MODE:SDC ...
report=$1
shift
mkdir -p "$(dirname "$report")"
: > "$report"
failures=0
failed_runs=""
runs=0
for mode_sdc in "$@"; do
  mode=${mode_sdc%%:*}
  sdc=${mode_sdc#*:}
  for corner in ${CHECK_CORNERS:-slow typical fast}; do
    runs=$((runs + 1))
    line=$(CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_SDC=$sdc CHECK_REPORT=$report \
      ${OPENROAD:-openroad} -no_splash -threads "${CHECK_THREADS:-4}" -exit scripts/clock_tree.tcl \
      > "$report.$mode.$corner.log" 2>&1; echo "exit $?")
    result=$(grep -E '^clock_tree .*: (PASS|FAIL)' "$report.$mode.$corner.log" | tail -n 1 | sed 's/^clock_tree //')
    echo "${result:-clock_tree $mode $corner: FAIL, no result ($line)}"
    case "$result $line" in
      *": PASS"*"exit 0") ;;
      *)
        failures=$((failures + 1))
        failed_runs="$failed_runs; $(echo "${result:-$mode $corner: FAIL, no result}" | sed 's/: FAIL, / /')"
        ;;
    esac
  done
done

worst=$(awk '{ for (i = 1; i < NF; i++) if ($i == "skew" && $(i + 1) + 0 >= best) { best = $(i + 1) + 0; where = $3 " " $1 " " $2 } }
  END { sub(":", "", where); printf "%.1f ps for %s", best, where }' "$report")
if [ "$failures" -gt 0 ]; then
  echo "clock_tree: FAIL, $failures of $runs mode and corner runs failed: ${failed_runs#; } (report $report)"
  exit 1
fi
echo "clock_tree: PASS, $runs mode and corner runs, largest skew $worst (report $report)"
