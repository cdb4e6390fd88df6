#!/bin/bash
# Negative case of the stage archive (scripts/stage_archive.sh): in a copy
# of the flow's inputs, an archive saved from a stand-in database must pass
# its check, and must fail it once a flow script has changed and once the
# archive itself is damaged. Needs no layout and no OpenROAD.
set -euo pipefail

root=$(pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/tree"
cp -r design.json rtl constraints flow scripts "$work/tree/"
cd "$work/tree"
export BUILD_DIR=$work/build STAGE_STORE=$work/store STAGE_COMMIT=0000000
mkdir -p $BUILD_DIR/fix3
head -c 65536 /dev/urandom > $BUILD_DIR/fix3/ats_chip.odb

scripts/stage_archive.sh save fix3 8 > /dev/null
if ! scripts/stage_archive.sh verify fix3; then
    echo "stage_archive_changed: an unchanged tree failed the archive check"; exit 1
fi

# A flow script changed after the archive was made
echo "# changed" >> flow/eco_route.tcl
if out=$(scripts/stage_archive.sh verify fix3 2>&1); then
    echo "stage_archive_changed: the check passed a changed flow/eco_route.tcl"; exit 1
fi
echo "$out"
echo "$out" | grep -q "flow/eco_route.tcl changed since" || { echo "stage_archive_changed: failed for another reason"; exit 1; }
cp "$root/flow/eco_route.tcl" flow/eco_route.tcl

# A damaged archive
printf 'x' | dd of=$STAGE_STORE/ats_chip_fix3.odb.xz bs=1 seek=100 conv=notrunc status=none
if out=$(scripts/stage_archive.sh verify fix3 2>&1); then
    echo "stage_archive_changed: the check passed a damaged archive"; exit 1
fi
echo "$out"
echo "$out" | grep -q "does not match its manifest" || { echo "stage_archive_changed: failed for another reason"; exit 1; }
echo "stage_archive_changed: the archive check failed the changed script and the damaged archive, as it should"
