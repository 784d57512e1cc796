#!/bin/bash
# Run a flow stage when the content of its inputs has changed
#
# run_stage.sh NAME OUTPUT "INPUT FILES" "SETTINGS" COMMAND...
# The stage is skipped when OUTPUT exists and the hash of the inputs'
# content, the settings and the command equals the one of its last run.
set -euo pipefail

name=$1
output=$2
inputs=$3
settings=$4
shift 4

build=${FLOW_BUILD:?FLOW_BUILD is not set}
mkdir -p "$build/logs" "$build/stamps"
stamp=$build/stamps/$name.sha256
log=$build/logs/$name.log

# Hash the inputs by content
hash=$({
  for file in $inputs; do
    if [ ! -f "$file" ]; then
      echo "run_stage: $name: input $file is missing" >&2
      exit 1
    fi
    printf '%s ' "$(basename "$file")"
    sha256sum < "$file"
  done
  printf 'settings %s\n' "$settings"
  printf 'command %s\n' "$*"
} | sha256sum | cut -d' ' -f1)

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "== $name: up to date ($(basename "$output"))"
  exit 0
fi

# Run the stage and keep its log
echo "== $name: running, log in $log"
rm -f "$stamp"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "== $name: FAILED after $(( $(date +%s) - start )) s"
  exit 1
fi
if [ ! -f "$output" ]; then
  tail -n 30 "$log"
  echo "== $name: FAILED, $output was not written"
  exit 1
fi
echo "$hash" > "$stamp"
echo "== $name: done in $(( $(date +%s) - start )) s"
