#!/usr/bin/env bash
# Run-time technology copy
set -euo pipefail

withdrawn=fakeram_256x128
source_kit=${FLOW_HOME:?FLOW_HOME must point at the installed flow}/platforms/asap7
root=$(cd "$(dirname "$0")/.." && pwd)
target=${1:-$root/build/platform/asap7}

# Stamp the installed kit by the names, sizes and times of its files
stamp=$(cd "$source_kit" && find . -type f -printf '%p %s %T@\n' | LC_ALL=C sort | sha256sum | cut -d' ' -f1)
stamp="$stamp $(sha256sum "$0" | cut -d' ' -f1)"
if [[ -f $target/.setup_stamp && $(cat "$target/.setup_stamp") == "$stamp" ]]; then
  echo "setup_technology: $target is up to date"
  exit 0
fi

# Copy the kit afresh
echo "setup_technology: copying $source_kit to $target"
rm -rf "$target"
mkdir -p "$(dirname "$target")"
cp -a "$source_kit" "$target"
chmod -R u+w "$target"

# Remove every view of the withdrawn shape
echo "setup_technology: removing every view of $withdrawn"
find "$target" -name "*${withdrawn}*" -print -exec rm -rf {} +

# Drop lines that name it from lists and configurations
while IFS= read -r listing; do
  echo "setup_technology: dropping $withdrawn from ${listing#$target/}"
  sed -i "/${withdrawn}/d" "$listing"
done < <(grep -rlI --exclude='*.gds' "$withdrawn" "$target" || true)

# Refuse a copy that still holds the shape, compressed files too
left=$(grep -rl "$withdrawn" "$target" || true)
while IFS= read -r packed; do
  if zgrep -q "$withdrawn" "$packed"; then left="$left $packed"; fi
done < <(find "$target" -name '*.gz')
if [[ -n ${left// /} ]]; then
  echo "setup_technology: FAIL, $withdrawn is still named in:$left" >&2
  exit 1
fi

echo "$stamp" > "$target/.setup_stamp"
echo "setup_technology: $target holds no view of $withdrawn"
