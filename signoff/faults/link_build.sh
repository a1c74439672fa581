#!/bin/sh
# ----------------------------------------------------------------------------
# link_build.sh : built files linked into a fault's work folder
# ----------------------------------------------------------------------------

set -eu

source=${WORK_HOME:-build/flow}
target=build/faults/flow
design=ihp-sg13g2/htp/${FLOW_VARIANT:-base}

for stage in results reports logs; do
    mkdir -p "$target/$stage/$design"
done

# Links save a second copy of the 100 MB databases. A fault replaces a link
# by a damaged file written under a new name, so the build behind the link
# is never written. A file that is already there is kept, since it may be a
# planted one.
for name in "$@"; do
    stage=${name%%/*}
    file=${name#*/}
    built=$source/$stage/$design/$file
    linked=$target/$stage/$design/$file
    if [ -e "$linked" ]; then
        continue
    fi
    if [ ! -s "$built" ]; then
        echo "FAIL link_build: $built is missing or empty"
        exit 1
    fi
    ln -s "$(realpath "$built")" "$linked"
done
