#!/bin/sh
# The spare check on three faulty copies of a database (scripts/make_spare_faults.tcl). It passes
# only when the check fails on each copy.
set -u
db=$1
dir=$2
mkdir -p "$dir"
status=0
for fault in cluster_removed spare_connected control_far; do
  rm -f "$dir/$fault.odb"
  CHECK_DB=$db FAULT=$fault FAULT_DB=$dir/$fault.odb openroad -no_init -exit "$(dirname "$0")/make_spare_faults.tcl" \
    > "$dir/make_$fault.log" 2>&1
  if [ ! -s "$dir/$fault.odb" ]; then
    echo "SPARE FAULTS FAIL: $fault.odb is missing"; status=1; continue
  fi
  CHECK_DB=$dir/$fault.odb openroad -no_init -exit "$(dirname "$0")/check_spares.tcl" > "$dir/$fault.log" 2>&1
  rc=$?
  grep '^FAIL' "$dir/$fault.log" | sed "s/^/$fault: /"
  if [ $rc -ne 0 ] && grep -q '^SPARE CHECK FAIL' "$dir/$fault.log"; then
    echo "$fault: the spare check fails, as it should"
  else
    echo "SPARE FAULTS FAIL: the spare check did not fail on $fault"; status=1
  fi
done
[ $status -eq 0 ] && echo "SPARE FAULTS PASS: the spare check failed on all three faulty databases"
exit $status
