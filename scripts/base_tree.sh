#!/bin/sh
# Unpacks a commit's files into a tree of their own, kept while the commit stays the same
# usage: base_tree.sh COMMIT TREE

commit=$1
tree=$2
if [ -z "$commit" ] || [ -z "$tree" ]; then
  echo "usage: base_tree.sh COMMIT TREE" >&2
  exit 1
fi
full=$(git rev-parse --verify "$commit^{commit}") || { echo "base tree: no commit $commit in this repository" >&2; exit 1; }

if [ -f "$tree/.commit" ] && [ "$(cat "$tree/.commit")" = "$full" ]; then
  echo "base tree: $tree holds $full"
  exit 0
fi
# The tree's own build folder stays, since its stages redo only what the files change
mkdir -p "$tree"
find "$tree" -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
git archive "$full" | tar -x -C "$tree" || exit 1
echo "$full" > "$tree/.commit"
echo "base tree: $tree unpacked from $full"
