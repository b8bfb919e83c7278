#!/bin/sh
# Own sign-off checks in order, with a summary. A miss must stand in signoff/pending under
# the check's key (no colon), and a key that passes must leave it. Another layout's checks
# (an ECO's) take their keys with CHECK_KEY_SUFFIX appended, so that each layout has its rows.
checks_make="${MAKE:-make} --no-print-directory -f scripts/checks.mk"
summary=${CHECK_DIR:-build/checks}/summary.txt
pending=signoff/pending
suffix=${CHECK_KEY_SUFFIX:-}
keys="slvt_share reset_x_rtl reset_x_netlist mbist_rtl mbist_netlist scan_balance scan_shift clock_tree ir_margin"

mkdir -p "$(dirname "$summary")"
: > "$summary"
for key in $keys; do
  target=check-$(echo "$key" | tr _ -)
  line=$($checks_make "$target" 2>&1 | grep -E "^$key: (PASS|FAIL)" | tail -n 1)
  echo "${line:-$key: FAIL, the check gave no result}" | tee -a "$summary"
done

# Open items
listed() {
  [ -f "$pending" ] && grep -Eq "^[[:space:]]*$1([[:space:]]|$)" "$pending"
}
failed=""
open=""
stale=""
passed=0
while IFS= read -r line; do
  key=${line%%:*}
  case "$line" in
    "$key: PASS"*)
      passed=$((passed + 1))
      if listed "$key$suffix"; then
        stale="$stale $key$suffix"
      fi
      ;;
    *)
      if listed "$key$suffix"; then
        open="$open $key$suffix"
      else
        failed="$failed $key$suffix"
        echo "not in $pending, add a row with its figure and cause: $key$suffix  ${line#*: FAIL, }"
      fi
      ;;
  esac
done < "$summary"
for key in $stale; do
  echo "$key passes but still stands in $pending: remove its row"
done

if [ -n "$failed$stale" ]; then
  verdict="OWN CHECKS FAIL: $passed passed; failed:${failed:- none}; open:${open:- none}; listed but passing:${stale:- none}"
  status=1
elif [ -n "$open" ]; then
  verdict="OWN CHECKS OPEN: $passed passed; open:$open"
  status=0
else
  verdict="OWN CHECKS PASS: $passed passed"
  status=0
fi
echo "$verdict" | tee -a "$summary"
exit $status
