#!/usr/bin/env bash
# Usage: kit_setup.sh SOURCE_PLATFORM_DIR TARGET_DIR
set -euo pipefail

source_dir=${1:?source platform folder}
target_dir=${2:?target folder}
withdrawn=256x128

[ -f "$source_dir/config.mk" ] || { echo "kit_setup: no platform at $source_dir" >&2; exit 1; }

# FRESH COPY
rm -rf "$target_dir"
mkdir -p "$target_dir"
cp -a "$source_dir/." "$target_dir/"

# WITHDRAWN VIEWS
# Every file whose name carries the shape goes: LEF, Liberty, Verilog, GDS and any later view.
find "$target_dir" -name "*${withdrawn}*" -print -delete | sed 's/^/kit_setup: removed /'

# Lists that name the shape lose those lines. Compressed files cannot be edited in place, so one
# that names the shape stops the setup.
{ grep -rIl -- "$withdrawn" "$target_dir" || true; } | while read -r listing; do
  echo "kit_setup: dropped lines naming $withdrawn from $listing"
  sed -i "/$withdrawn/d" "$listing"
done
for archive in $(find "$target_dir" -name '*.gz'); do
  if zgrep -q -- "$withdrawn" "$archive"; then
    echo "kit_setup: $archive names $withdrawn" >&2
    exit 1
  fi
done

# CHECK
left=$(find "$target_dir" -name "*${withdrawn}*"; grep -rIl -- "$withdrawn" "$target_dir" || true)
if [ -n "$left" ]; then
  echo "kit_setup: still present: $left" >&2
  exit 1
fi
echo "kit_setup: $target_dir holds no $withdrawn view"
