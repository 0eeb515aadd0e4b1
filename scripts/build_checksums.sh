#!/bin/sh
# Lists the SHA-256 of each release's layout and views in a build folder,
# so that two builds can be compared with diff. The files listed carry no
# date; the SPEF, SDC and GDS views carry their writing time and are left out.
# Usage: scripts/build_checksums.sh [BUILD_DIR] > LIST
set -eu
build=${1:-build}
cd "$build"
for release in flow:views eco/flow:eco/views spare/flow:spare/views; do
    flow=${release%%:*}
    views=${release#*:}
    for file in "$flow/6_final.def" "$flow/6_final.v" "$views/keyer.lef" "$views/keyer.v" \
        "$views/keyer_SS.lib" "$views/keyer_TT.lib" "$views/keyer_FF.lib"; do
        if [ ! -f "$file" ]; then
            echo "build_checksums: $build/$file is missing" >&2
            exit 1
        fi
        sha256sum "$file"
    done
done
