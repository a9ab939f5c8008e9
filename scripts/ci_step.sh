#!/usr/bin/env bash
# CI step runner
set -uo pipefail

results=$1
shift
mkdir -p "$results"

# Print the table and the count of steps
if [ "${1:-}" = "--summary" ]; then
  passed=0
  failed=0
  echo "ci: step times"
  while read -r name verdict seconds; do
    printf 'ci:   %-20s %-4s %6d s\n' "$name" "$verdict" "$seconds"
    if [ "$verdict" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  done < "$results/steps"
  if [ $((passed + failed)) -eq 0 ]; then failed=1; fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

name=$1
shift
verdict=0
pass_only=0
fails=
while [ "$1" != "--" ]; do
  case $1 in
    --verdict) verdict=1 ;;
    --pass) verdict=1; pass_only=1 ;;
    --fails) fails=$2; shift ;;
    *) echo "ci: unknown option $1" >&2; exit 2 ;;
  esac
  shift
done
shift

# Run the command with its output in a log of its own
log=$results/$name.log
step=$(( $(cat "$results/steps" 2>/dev/null | wc -l) + 1 ))
echo "ci: [$step] $name: $*"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# Judge the result
result=PASS
reason=
if [ -n "$fails" ]; then
  # The command must fail, and on every expected item
  if [ "$status" -eq 0 ]; then
    result=FAIL; reason="passed, but must fail"
  elif [ ! -s "$fails" ]; then
    result=FAIL; reason="no list of expected failures in $fails"
  else
    while read -r item; do
      [ -n "$item" ] || continue
      if ! grep -q "^FAIL $item:" "$log"; then
        result=FAIL; reason="$reason $item"
      fi
    done < "$fails"
    [ -z "$reason" ] || reason="did not fail on:$reason"
  fi
elif [ "$status" -ne 0 ]; then
  result=FAIL; reason="exit status $status"
elif [ "$verdict" -eq 1 ]; then
  last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
  if ! [[ $last =~ ^SIGNOFF\ (PASS|PARTIAL|OPEN)(\ |$) ]]; then
    result=FAIL; reason="verdict '${last:0:60}'"
  elif [ "$pass_only" -eq 1 ] && ! [[ $last =~ ^SIGNOFF\ PASS(\ |$) ]]; then
    result=FAIL; reason="verdict '${last:0:60}', not SIGNOFF PASS"
  fi
fi

if [ "$result" = FAIL ]; then
  tail -n 30 "$log" | sed 's/^/    /'
  echo "ci: [$step] $name FAIL after $seconds s: $reason (log $log)"
else
  echo "ci: [$step] $name PASS after $seconds s"
fi
echo "$name $result $seconds" >> "$results/steps"
