#!/bin/bash
# =============================================================================
# handoff_views.sh : copy and check hand-off views
# =============================================================================

set -o pipefail

check() {
  local status=0
  for view in "$@"; do
    if [ ! -s "$view" ]; then
      echo "handoff: FAIL $view is missing or empty"
      status=1
    fi
  done
  return $status
}

# A level's signoff run records the SHA-256 of every file it read. A file
# that it lists must still be the one it signed.
signed() {
  local file=$1 report=$2 recorded
  check "$file" "$report" || return 1
  recorded=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
    "$report" "$file") || { echo "handoff: FAIL cannot read the inputs of $report"; return 1; }
  if [ -z "$recorded" ]; then
    echo "handoff: FAIL $report does not list $file"
    return 1
  fi
  if [ "$(sha256sum "$file" | cut -d ' ' -f 1)" != "$recorded" ]; then
    echo "handoff: FAIL $file differs from the one that $report signed"
    return 1
  fi
}

# The copy lands under a temporary name first, so a failed copy never
# leaves a view that make would take as built.
copy() {
  local source=$1 destination=$2 report=$3
  check "$source" || return 1
  if [ -n "$report" ]; then
    signed "$source" "$report" || return 1
  fi
  mkdir -p "$(dirname "$destination")"
  cp "$source" "$destination.part" || return 1
  check "$destination.part" || { rm -f "$destination.part"; return 1; }
  mv "$destination.part" "$destination"
}

command=$1
shift
case "$command" in
  check)  check "$@" ;;
  signed) signed "$@" ;;
  copy)   copy "$@" ;;
  *)      echo "usage: handoff_views.sh check VIEW... | signed FILE REPORT | copy SOURCE DESTINATION [REPORT]"
          exit 2 ;;
esac
