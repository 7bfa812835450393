#!/usr/bin/env bash
# ===========================================================================
# tree_check.sh : tree against release 1.2 with the patches of eco/
# ===========================================================================
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: tree_check.sh COMMIT TREE WORK PATCH..." >&2
  exit 2
fi
commit="$1"
tree="$2"
work="$3"
shift 3

# Release 1.2 from its commit, then the patches in order
rm -rf "$work"
mkdir -p "$work/expected"
git archive --format=tar "$commit" rtl tb design.json | tar -x -C "$work/expected"
for patch in "$@"; do
  patch -s -p1 --batch --forward --no-backup-if-mismatch -d "$work/expected" < "$patch"
done

# File for file, both ways
status=0
for path in rtl tb design.json; do
  if ! diff -r "$work/expected/$path" "$tree/$path" > "$work/$(basename "$path").diff"; then
    echo "tree check: $path differs from release 1.2 with the patches"
    sed -n 1,20p "$work/$(basename "$path").diff"
    status=1
  fi
done
count=$(cd "$work/expected" && find rtl tb design.json -type f | wc -l)
if [ "$status" -eq 0 ]; then
  echo "tree check: PASS, $count files of rtl/, tb/ and design.json equal release 1.2 with $# patches"
else
  echo "tree check: FAIL"
fi
exit "$status"
