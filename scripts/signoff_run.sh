#!/usr/bin/env bash
# Usage: signoff_run.sh RESULTS COMMAND...
# Runs the make signoff graph, with the start and end of every flow stage (stage.sh) and the
# machine's memory in use every 20 s recorded under RESULTS. A graph that stops leaves items unrun,
# which the summary fails, so the exit status here is only printed.
set -uo pipefail

results=$1
shift
mkdir -p "$results"
export STAGE_TIMELINE=$results/stages
: > "$STAGE_TIMELINE"

# MEMORY
( while :; do
    echo "$(date +%s) $(free -m | awk '/^Mem:/ { print $3 }')"
    sleep 20
  done ) > "$results/memory" &
sampler=$!

start=$(date +%s)
"$@"
status=$?
end=$(date +%s)
kill "$sampler"
wait "$sampler" 2>/dev/null

read -r peak_time peak < <(sort -k2,2n "$results/memory" | tail -1)
{
  echo "commit $(git -C "$(dirname "$0")/.." rev-parse HEAD)$(git -C "$(dirname "$0")/.." diff --quiet HEAD || echo ' (tree changed)')"
  echo "started $(date -u -d "@$start" '+%Y-%m-%d %H:%M:%S') UTC, took $(( end - start )) s, exit $status"
  echo "peak memory in use ${peak:-unknown} MB at $(date -u -d "@${peak_time:-$start}" '+%H:%M:%S') UTC"
} | tee "$results/run"
exit 0
