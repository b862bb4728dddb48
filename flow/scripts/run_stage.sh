#!/usr/bin/env bash
# =============================================================================
# run_stage.sh : run a stage when the content of its inputs changes
# =============================================================================
# run_stage.sh [--log FILE] OUTPUT INPUT... -- COMMAND...
set -euo pipefail

# Without --log the stage writes to the caller's output. Redirecting to
# /dev/stdout instead would truncate the caller's log file when its output
# goes to one, and the console log of a long make would lose its first lines.
log=""
if [ "$1" = "--log" ]; then
  log=$2
  shift 2
fi
output=$1
shift
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# The key covers every input file and the command line itself.
key=$( { sha256sum "${inputs[@]}" | cut -d' ' -f1; printf '%s\n' "$@"; } | sha256sum | cut -d' ' -f1)
stamp=$output.hash

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
  echo "$output: inputs unchanged"
  exit 0
fi

rm -f "$stamp"
echo "$output: running"
if [ -z "$log" ]; then
  "$@" 2>&1 || exit 1
elif ! "$@" > "$log" 2>&1; then
  grep -E "FLOW STOP|ERROR|Error" "$log" | tail -20 || tail -20 "$log"
  echo "$output: failed, see $log"
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "$output: not written by the stage"
  exit 1
fi
echo "$key" > "$stamp"
