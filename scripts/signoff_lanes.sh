#!/usr/bin/env bash
# Runs whole sign-off runs in lanes side by side: each argument is one lane,
# a comma-separated list of configurations run one after the other. Every
# run's log goes to OUT/NAME.log; OUT/summary.tsv gets one line a run with
# its verdict, its time, the peak resident memory of the run's own process
# tree, and the machine's peak memory in use while it ran (both sampled
# every 5 s; with two lanes the machine's figure counts both runs). The script
# fails if any run's last line is not SIGNOFF PASS, or if a run left no
# verdict. A lane that starts with a number and a colon (7:a.toml,b.toml)
# runs at that many threads instead of JOBS.
# usage: signoff_lanes.sh OUT JOBS "ARGS" LANE [LANE ...]
set -u -o pipefail
out=$1
jobs=$2
args=$3
shift 3
mkdir -p "$out"
summary=$out/summary.tsv
printf 'config\tlane\tjobs\tverdict\tseconds\tpeak_run_mb\tpeak_machine_mb\n' > "$summary"

# resident memory of a process and all of its descendants, in MB
tree_mb() {
  ps -e -o pid=,ppid=,rss= | awk -v root="$1" '
    { parent[$1] = $2; rss[$1] = $3 }
    END {
      for (pid in parent) {
        p = pid
        while (p != "" && p != 0 && p != root) p = parent[p]
        if (p == root) total += rss[pid]
      }
      print int(total / 1024)
    }'
}

run_lane() {
  local lane=$1 configs=$2 jobs=$3 config name start pid peak used tree run verdict
  for config in ${configs//,/ }; do
    name=$(basename "$config" .toml)
    start=$(date +%s)
    echo "lane $lane: signoff run $config -j $jobs $args"
    signoff run "$config" -j "$jobs" $args > "$out/$name.log" 2>&1 &
    pid=$!
    peak=0
    run=0
    while kill -0 "$pid" 2> /dev/null; do
      used=$(free -m | awk '/^Mem:/ { print $3 }')
      if [ "${used:-0}" -gt "$peak" ]; then peak=$used; fi
      tree=$(tree_mb "$pid")
      if [ "${tree:-0}" -gt "$run" ]; then run=$tree; fi
      sleep 5
    done
    wait "$pid"
    verdict=$(grep -E '^SIGNOFF [A-Z]+' "$out/$name.log" | tail -n 1)
    printf '%s\t%s\t%s\t%s\t%d\t%d\t%d\n' "$config" "$lane" "$jobs" "${verdict:-no verdict}" $(( $(date +%s) - start )) "$run" "$peak" >> "$summary"
    echo "lane $lane: $config: ${verdict:-no verdict}"
  done
}

lane=0
for configs in "$@"; do
  lane=$((lane + 1))
  lane_jobs=$jobs
  if [[ $configs =~ ^([0-9]+):(.*)$ ]]; then
    lane_jobs=${BASH_REMATCH[1]}
    configs=${BASH_REMATCH[2]}
  fi
  run_lane "$lane" "$configs" "$lane_jobs" &
done
wait

column -t -s $'\t' "$summary"
runs=$(tail -n +2 "$summary" | wc -l)
passed=$(tail -n +2 "$summary" | awk -F '\t' '$4 ~ /^SIGNOFF PASS/' | wc -l)
expected=$(echo "$@" | tr ', ' '\n\n' | sed -E 's/^[0-9]+://' | grep -c .)
echo "signoff lanes: $passed of $expected runs passed"
test "$runs" -eq "$expected" && test "$passed" -eq "$expected"
