#!/usr/bin/env bash
# Testbench runs and their verdicts
#
# Usage: bench_runs.sh LOG_DIR EXPECT COMMAND... < RUNS
# Each line of RUNS holds the plusargs of one run. EXPECT is "pass", or
# "fail:TEXT" for a run that must end in BENCH FAIL with TEXT in its log.

set -u
log_dir=$1
expect=$2
shift 2
mkdir -p "$log_dir"

passed=0
failed=0
while IFS= read -r plusargs || [ -n "$plusargs" ]; do
  case "$plusargs" in
    ''|'#'*) continue ;;
  esac
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$log_dir/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$@" $plusargs > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  verdict=fail
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      verdict=pass
    fi
  else
    message=${expect#fail:}
    if [ "$status" -ne 0 ] && grep -q 'BENCH FAIL' "$log" && grep -qF "$message" "$log"; then
      verdict=pass
    fi
  fi
  grep '^FIGURE' "$log"
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    printf 'PASS %s (%.1f s)\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL %s (%.1f s), see %s\n' "$name" "$seconds" "$log"
    grep -m 5 -i 'error\|BENCH FAIL\|differs\|got ' "$log" | sed 's/^/  /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
