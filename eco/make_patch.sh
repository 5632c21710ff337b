#!/bin/bash
# Patch of the 1.1 RTL and bench
# Usage: eco/make_patch.sh PATCHED_TREE > eco/lock_lost.patch
set -euo pipefail
patched=$(cd "$1" && pwd)
cd "$(dirname "$0")/.."
paths="rtl tb model tests design.json"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Put HEAD's files under a/ and the patched files under b/
mkdir -p "$work/a" "$work/b"
git archive HEAD $paths | tar -x -C "$work/a"
for path in $paths; do
  cp -r "$patched/$path" "$work/b/"
done

# Diff without dates, so that the patch changes only with its content
cd "$work"
status=0
diff -ruN a b | sed -e 's#^\(--- a/[^\t]*\)\t.*#\1#' -e 's#^\(+++ b/[^\t]*\)\t.*#\1#' || status=$?
[ "$status" -le 1 ]
