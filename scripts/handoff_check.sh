#!/bin/bash
# HAND-OFF CHECK (make handoff-check, not part of CI)
# Copies the hand-off package (default build/handoff) to a folder outside the checkout, and loads
# each delivered SDC there in a fresh timing session with scripts/handoff_load.tcl. A file passes
# only if its session prints PASS and no warning or error while the SDC is read. Prints one line a
# file and ends non-zero if any file fails or no file is found.
set -u
repo=$(cd "$(dirname "$0")/.." && pwd)
source_package=$(cd "${1:-build/handoff}" && pwd) || { echo "FAIL no package at ${1:-build/handoff}"; exit 1; }
work=$(mktemp -d /tmp/sau-handoff.XXXXXX)
trap 'rm -rf "$work"' EXIT
cp -rL "$source_package" "$work/package"
cd "$work"
failed=0
count=0
for sdc in package/*/*/*.sdc; do
  [ -e "$sdc" ] || continue
  count=$((count + 1))
  level_dir=$(dirname "$sdc")
  level=$(basename "$level_dir")
  mode=$(basename "$sdc" .sdc); mode=${mode#$level.}
  log=$work/$(echo "$sdc" | tr / _).log
  LOAD_PACKAGE=$(dirname "$level_dir") LOAD_LEVEL=$level LOAD_MODE=$mode \
    sta -no_splash -exit "$repo/scripts/handoff_load.tcl" > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^(PASS|FAIL) ' "$log" | tail -1)
  noise=$(sed -n '/^SDC BEGIN$/,/^SDC END$/p' "$log" | grep -E -i '^(warning|error)' | head -3)
  if [ $status -eq 0 ] && [ "${verdict%% *}" = PASS ] && [ -z "$noise" ]; then
    echo "$verdict" | sed "s|$work/||g"
  else
    failed=$((failed + 1))
    if [ "${verdict%% *}" != FAIL ]; then verdict="FAIL $sdc: no verdict, exit $status"; fi
    echo "$verdict${noise:+ (read_sdc printed: $noise)}" | sed "s|$work/||g"
  fi
done
[ $count -gt 0 ] || { echo "FAIL no SDC in the package"; exit 1; }
echo "$count files, $failed failed"
[ $failed -eq 0 ]
