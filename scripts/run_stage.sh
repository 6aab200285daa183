#!/usr/bin/env bash
# Runs a flow stage only when the content of its inputs or STAGE_SETTINGS has changed
# run_stage.sh STAGE STAMP RESULT INPUT... -- COMMAND...
set -euo pipefail

stage=$1
stamp=$2
result=$3
shift 3

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -lt 2 ]; then
  echo "run_stage: $stage has no command" >&2
  exit 2
fi
shift

for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "run_stage: $stage: input $file is missing" >&2
    exit 1
  fi
done

hash=$(
  for file in "${inputs[@]}"; do
    printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
  done
  printf '%s\n' "${STAGE_SETTINGS:-}"
)
hash=$(printf '%s' "$hash" | sha256sum | cut -d' ' -f1)

if [ -f "$result" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$stage: inputs unchanged, keeping $result"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
start=$(date +%s)
"$@"
if [ ! -f "$result" ]; then
  echo "run_stage: $stage did not write $result" >&2
  exit 1
fi
echo "$hash" > "$stamp"
echo "$stage: done in $(( $(date +%s) - start )) s"
