#!/bin/sh
# Copy of the frozen RTL, bench and design description with a release's patches applied, in
# order, and the copy's design description pointing at the copy.
#   eco_sources.sh OUT PATCH...
set -e
out=$1
shift
rm -rf "$out.new"
mkdir -p "$out.new"
cp -r rtl tb designs "$out.new/"
for patch in "$@"; do
    patch --quiet --no-backup-if-mismatch -d "$out.new" -p1 < "$patch"
done
sed -i "s#\"rtl/#\"$out/rtl/#; s#\"tb/#\"$out/tb/#" "$out.new"/designs/*.json
rm -rf "$out"
mv "$out.new" "$out"
