#!/usr/bin/env bash
# the released sources with the ECO 1 patches applied, under build/eco1/src
# An unchanged copy is left in place, so that runs reading it are not disturbed.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/eco1/src
fresh=build/eco1/src.new
rm -rf "$fresh"
mkdir -p "$fresh"
cp -r rtl model tb tests doc "$fresh"/

for patch_file in eco/eco1/*.patch; do
  patch --quiet --batch --forward -p1 -d "$fresh" < "$patch_file"
done
if find "$fresh" -name '*.orig' -o -name '*.rej' | grep .; then
  echo "eco1: a patch left .orig or .rej files"
  exit 1
fi

PYTHONDONTWRITEBYTECODE=1 python3 "$fresh"/model/gen_vectors.py "$fresh"/tests/cases > build/eco1/vectors.log

if [ -d "$out" ] && diff -r -q -x __pycache__ "$out" "$fresh" > build/eco1/sources_diff.log; then
  rm -rf "$fresh"
  echo "eco1: sources in $out unchanged"
else
  rm -rf "$out"
  mv "$fresh" "$out"
  echo "eco1: sources in $out$( [ -s build/eco1/sources_diff.log ] && echo ", replacing a copy that differed (build/eco1/sources_diff.log)")"
fi
