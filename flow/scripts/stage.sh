#!/usr/bin/env bash
# Usage: stage.sh STAMP 'INPUT FILES' 'SETTINGS' 'OUTPUT FILES' COMMAND...
# Runs COMMAND when the content of the inputs or the settings differ from the last good run, or
# when an output is missing.
set -euo pipefail

stamp=$1
inputs=$2
settings=$3
outputs=$4
shift 4

# LOCK
# A second make of the same stage waits here, and then finds the stage up to date.
mkdir -p "$(dirname "$stamp")"
exec 9> "$stamp.lock"
flock 9

# KEY
# A file counts by its name and content, never by its date. A missing input is an error.
key=$(
  {
    for file in $(printf '%s\n' $inputs | sort -u); do
      [ -f "$file" ] || { echo "stage: missing input $file" >&2; exit 1; }
      printf '%s %s\n' "$(basename "$file")" "$(sha256sum < "$file" | cut -c1-64)"
    done
    printf '%s\n' "$settings"
  } | sha256sum | cut -c1-64
)

present=1
for file in $outputs; do
  [ -e "$file" ] || present=0
done
if [ "$present" = 1 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
  echo "stage: $(basename "$stamp") is up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
start=$(date +%s)
"$@"
end=$(date +%s)
echo "stage: $(basename "$stamp") took $(( end - start )) s"
echo "$key" > "$stamp"

# make signoff keeps a timeline of the stages that ran.
if [ -n "${STAGE_TIMELINE:-}" ]; then
  echo "$(basename "$(dirname "$(dirname "$stamp")")")/$(basename "$stamp") $start $end" >> "$STAGE_TIMELINE"
fi
