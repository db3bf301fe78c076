#!/bin/sh
# Apply ECO patches to a source tree
#
# Usage: eco_apply.sh TREE PATCH...
# Each patch must apply exactly, with no fuzz and no hunk left over, or the
# tree is left as it is and the script fails.

tree=$1
shift
for patch in "$@"; do
  echo "eco: applying $patch in $tree"
  if ! patch -p1 -d "$tree" --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- --quiet -i "$(realpath "$patch")"; then
    echo "eco: FAIL, $patch does not apply in $tree"
    exit 1
  fi
done
