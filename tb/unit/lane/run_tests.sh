#!/bin/sh
# usage: run_tests.sh <build folder> quick|full|planted
build=$1
set_name=$2
cases=$(dirname "$0")/../../../tests/cases/lane/$set_name.txt
[ -f "$cases" ] || { echo "case list $cases missing"; exit 1; }

failed=0
total=0
while read -r name lanes arguments; do
  [ -z "$name" ] && continue
  total=$((total + 1))
  bench=$build/obj$lanes/Vlane_tb_top
  log=$build/$name.log
  if [ ! -x "$bench" ]; then
    echo "bench $bench missing" > "$log"
    outcome=missing
  else
    "$bench" $arguments > "$log" 2>&1
    status=$?
    # 1 is a failed check, anything else a bench that could not run its case
    case $status in
      0) outcome=pass ;;
      1) outcome=fail ;;
      *) outcome=error ;;
    esac
  fi
  summary=$(tail -n 1 "$log")
  if [ "$set_name" = planted ]; then
    # every planted fault must be caught, and a bench that did not run catches nothing
    if [ $outcome = fail ]; then echo "caught  $name: $summary"; else echo "MISSED  $name: $summary"; failed=$((failed + 1)); fi
  else
    if [ $outcome = pass ]; then echo "pass    $name: $summary"; else echo "FAIL    $name: $summary"; failed=$((failed + 1)); fi
  fi
done < "$cases"

echo "$set_name: $failed of $total cases failed"
[ $failed -eq 0 ]
