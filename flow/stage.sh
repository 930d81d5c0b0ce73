#!/usr/bin/env bash
# Runs one flow stage unless the content of its inputs is what it was at the stage's last run
#
#   flow/stage.sh STAGE OUTPUT INPUT... -- COMMAND...
set -euo pipefail

stage=$1
output=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
[[ $# -gt 1 ]] || { echo "$stage: no command given" >&2; exit 2; }
shift

out=build/flow
mkdir -p "$out/logs"
stamp=$out/$stage.stamp
log=$out/logs/$stage.log

# A second make in the same tree waits here for the first, then finds the stamp.
exec 9> "$out/$stage.lock"
flock 9

# The stamp holds a hash over each input's name and content and the command.
for input in "${inputs[@]}"; do
  [[ -f $input ]] || { echo "$stage: missing input $input" >&2; exit 1; }
done
hash=$({ for input in "${inputs[@]}"; do echo "== $input"; cat "$input"; done; echo "== $*"; } | sha256sum | cut -d' ' -f1)

if [[ -f $stamp && -f $output && $(cat "$stamp") == "$hash" ]]; then
  echo "$stage: up to date"
  exit 0
fi

rm -f "$stamp"
echo "$stage: running, log in $log"
start=$(date +%s)

# Synthesis once hung with Yosys and its ABC process each waiting on the other
# (43 minutes, no CPU); a stage that runs past the limit fails instead.
limit=${STAGE_TIME_LIMIT:-3600}
if ! timeout --kill-after=30 "$limit" "$@" > "$log" 2>&1; then
  [[ $(( $(date +%s) - start )) -lt $limit ]] || echo "$stage: stopped after $limit s" >&2
  tail -n 30 "$log" >&2
  echo "$stage: FAILED, see $log" >&2
  exit 1
fi
[[ -f $output ]] || { echo "$stage: $output was not written" >&2; exit 1; }
echo "$hash" > "$stamp"
echo "$stage: done in $(( $(date +%s) - start )) s"
