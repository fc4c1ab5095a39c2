#!/usr/bin/env bash
# Runs whole sign-off runs in lanes side by side: each argument is one lane,
# a comma-separated list of configurations run one after the other. Every
# run's log goes to OUT/NAME.log; OUT/summary.tsv gets one line a run with
# its verdict, its time and the machine's peak memory in use while it ran
# (sampled every 5 s, so with two lanes it counts both runs). The script
# fails if any run's last line is not SIGNOFF PASS, or if a run left no
# verdict.
# usage: signoff_lanes.sh OUT JOBS "ARGS" LANE [LANE ...]
set -u -o pipefail
out=$1
jobs=$2
args=$3
shift 3
mkdir -p "$out"
summary=$out/summary.tsv
printf 'config\tlane\tverdict\tseconds\tpeak_used_mb\n' > "$summary"

run_lane() {
  local lane=$1 configs=$2 config name start pid peak used verdict
  for config in ${configs//,/ }; do
    name=$(basename "$config" .toml)
    start=$(date +%s)
    echo "lane $lane: signoff run $config -j $jobs $args"
    signoff run "$config" -j "$jobs" $args > "$out/$name.log" 2>&1 &
    pid=$!
    peak=0
    while kill -0 "$pid" 2> /dev/null; do
      used=$(free -m | awk '/^Mem:/ { print $3 }')
      if [ "${used:-0}" -gt "$peak" ]; then peak=$used; fi
      sleep 5
    done
    wait "$pid"
    verdict=$(grep -E '^SIGNOFF [A-Z]+' "$out/$name.log" | tail -n 1)
    printf '%s\t%s\t%s\t%d\t%d\n' "$config" "$lane" "${verdict:-no verdict}" $(( $(date +%s) - start )) "$peak" >> "$summary"
    echo "lane $lane: $config: ${verdict:-no verdict}"
  done
}

lane=0
for configs in "$@"; do
  lane=$((lane + 1))
  run_lane "$lane" "$configs" &
done
wait

column -t -s $'\t' "$summary"
runs=$(tail -n +2 "$summary" | wc -l)
passed=$(tail -n +2 "$summary" | awk -F '\t' '$3 ~ /^SIGNOFF PASS/' | wc -l)
expected=$(echo "$@" | tr ', ' '\n\n' | grep -c .)
echo "signoff lanes: $passed of $expected runs passed"
test "$runs" -eq "$expected" && test "$passed" -eq "$expected"
