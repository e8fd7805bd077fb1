#!/bin/sh
set -eu

platform_dir="${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7"
kit_root="${1:-build/kit}"
kit_dir="$kit_root/asap7"

# COPY
mkdir -p "$kit_root"
rm -rf "$kit_dir.new"
cp -R -p "$platform_dir" "$kit_dir.new"
chmod -R u+w "$kit_dir.new"

# WITHDRAWN MACRO
# The two-clock 128x64 register file is withdrawn from this release. Every
# view of it goes, so that no step can read or instantiate it by mistake.
find "$kit_dir.new" -name 'fakeregfile_128x64*' -exec rm -f {} +
if find "$kit_dir.new" -name 'fakeregfile_128x64*' | grep -q .; then
    echo "kit_setup: fakeregfile_128x64 is still in $kit_dir.new" >&2
    exit 1
fi

# INSTALL
rm -rf "$kit_dir"
mv "$kit_dir.new" "$kit_dir"
(cd "$kit_dir" && find . -type f | LC_ALL=C sort | xargs sha256sum) > "$kit_root/asap7.sha256.new"
if cmp -s "$kit_root/asap7.sha256.new" "$kit_root/asap7.sha256"; then
    rm "$kit_root/asap7.sha256.new"
else
    mv "$kit_root/asap7.sha256.new" "$kit_root/asap7.sha256"
fi
echo "kit_setup: $kit_dir ready, $(wc -l < "$kit_root/asap7.sha256") files"
