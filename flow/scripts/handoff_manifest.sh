#!/usr/bin/env bash
# Usage: handoff_manifest.sh [--note TEXT]... DIR 'FILE|GENERATOR'...
# Writes DIR/MANIFEST.txt. Every listed file must exist and hold data, and every file in DIR must be
# listed.
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
notes=()
while [ $# -gt 0 ]; do
  case $1 in
    --note) notes+=("$2"); shift 2 ;;
    -*) echo "handoff: FAIL, unknown option $1"; exit 2 ;;
    *) break ;;
  esac
done
dir=$1
shift

# LISTED AND PRESENT
problems=()
listed=()
for entry in "$@"; do
  file=${entry%%|*}
  listed+=("$file")
  if [ ! -e "$dir/$file" ]; then
    problems+=("missing $dir/$file")
  elif [ ! -s "$dir/$file" ]; then
    problems+=("empty $dir/$file")
  fi
done
for path in "$dir"/*; do
  name=$(basename "$path")
  [ "$name" = MANIFEST.txt ] && continue
  printf '%s\n' "${listed[@]}" | grep -qxF "$name" || problems+=("$dir/$name is not listed")
done
if [ ${#problems[@]} -gt 0 ]; then
  printf 'handoff: FAIL, %s\n' "${problems[@]}"
  exit 1
fi

# COMMIT
commit=$(git -C "$repo" rev-parse HEAD)
changed=$(git -C "$repo" status --porcelain --untracked-files=no | wc -l)
untracked=$(git -C "$repo" status --porcelain | grep -c '^??' || true)
if [ "$changed" -eq 0 ] && [ "$untracked" -eq 0 ]; then
  tree="clean working tree"
else
  tree="dirty working tree: $changed changed and $untracked untracked files"
fi

# MANIFEST
manifest=$dir/MANIFEST.txt
{
  echo "# $(basename "$dir") hand-off"
  echo "# commit $commit, $tree"
  for note in "${notes[@]}"; do
    echo "$note" | fold -s -w 98 | sed 's/ *$//; s/^/# /'
  done
  printf 'file\tbytes\tsha256\tgenerator\n'
  for entry in "$@"; do
    file=${entry%%|*}
    printf '%s\t%s\t%s\t%s\n' "$file" "$(stat -c %s "$dir/$file")" "$(sha256sum < "$dir/$file" | cut -c1-64)" \
      "${entry#*|}"
  done
} > "$manifest"
echo "handoff: $manifest lists $# files at commit ${commit:0:12} ($tree)"
