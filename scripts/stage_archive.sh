#!/bin/bash
# Foothill-ATS stage archive: keep one repair stage's routed database on a
# build machine, outside the repository, so that a later run goes on from it.
#
#   scripts/stage_archive.sh save STAGE THREADS   build/ats_chip/STAGE -> build/stages
#   scripts/stage_archive.sh verify STAGE         the archive against the tree's inputs
#   scripts/stage_archive.sh restore STAGE        build/stages -> build/ats_chip/STAGE
#
# BUILD_DIR names another build folder, STAGE_STORE another archive folder,
# and STAGE_COMMIT the commit of the checkout that made the database, where
# that is not this one.
#
# STAGE is one of eco, fix1 to fix5 (whose database is STAGE/ats_chip.odb),
# resize (resize/fix5/ats_chip.odb) or gates (gates/fix5/ats_chip.odb).
# The archive holds the database, compressed, and a manifest with its
# SHA-256, the commit and thread count that made it, and the SHA-256 of
# every input of the stages up to it: the RTL, the constraints and the flow
# scripts. A restore stops unless every one of those inputs is unchanged in
# the tree, so that a restored database is the one that the tree's own flow
# makes. It then writes the stage's SPEF again from the database
# (flow/extract.tcl), which the next stage reads; on run 071's repair stage
# the SPEF so written equalled the stage's own but for the date line.
# `make ... RESUME=STAGE` then builds the later stages on it
# (flow/backend.mk).

set -euo pipefail

design=ats_chip
build=${BUILD_DIR:-build/$design}
store=${STAGE_STORE:-build/stages}

usage() {
    echo "usage: $0 save STAGE THREADS | verify STAGE | restore STAGE" >&2
    exit 2
}

[ $# -ge 2 ] || usage
action=$1
stage=$2
case $stage in
    eco|fix1|fix2|fix3|fix4|fix5) folder=$stage ;;
    resize) folder=resize/fix5 ;;
    gates) folder=gates/fix5 ;;
    *) echo "stage_archive: no archive for stage '$stage'" >&2; exit 2 ;;
esac
odb=$build/$folder/$design.odb
archive=$store/${design}_$stage.odb.xz
manifest=$store/${design}_$stage.manifest

# Every input of the stages up to the archived one, as the stage digests of
# the Makefile and flow/backend.mk name them
inputs() {
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
    echo design.json
    ls constraints/*.sdc
    for name in config checks parasitics synth floorplan pdn pad_straps place scan cts route trunk \
        eco eco_route clock_leaves drivers resize gate_buffers; do
        echo flow/$name.tcl
    done
}

# The archive against its manifest, and the tree's inputs against those
# that made it
verify() {
    [ -f $manifest ] && [ -f $archive ] || { echo "stage_archive: $manifest or $archive is missing" >&2; exit 1; }
    # The archive itself
    if [ "$(sha256sum < $archive | cut -d' ' -f1)" != "$(awk '$1 == "archive" {print $2}' $manifest)" ]; then
        echo "stage_archive: $archive does not match its manifest" >&2
        exit 1
    fi
    # Each input of the stages up to this one, unchanged since the archive
    # was made, and none added or dropped
    changed=0
    expected=$(awk '$1 == "input" {print $3}' $manifest | sort)
    current=$(inputs | sort)
    if [ "$expected" != "$current" ]; then
        echo "stage_archive: the flow's inputs are not the ones that made $archive:" >&2
        diff <(echo "$expected") <(echo "$current") >&2 || true
        changed=1
    fi
    while read -r kind digest file; do
        [ "$kind" = input ] || continue
        if [ ! -f "$file" ] || [ "$(sha256sum < "$file" | cut -d' ' -f1)" != "$digest" ]; then
            echo "stage_archive: $file changed since $archive was made" >&2
            changed=1
        fi
    done < $manifest
    if [ $changed -ne 0 ]; then
        echo "stage_archive: $stage must be made again by the flow" >&2
        exit 1
    fi
}

case $action in
save)
    [ $# -eq 3 ] || usage
    threads=$3
    [ -f "$odb" ] || { echo "stage_archive: $odb does not exist" >&2; exit 1; }
    mkdir -p $store
    xz -T 4 -6 -c "$odb" > $archive.tmp
    mv $archive.tmp $archive
    {
        echo "# Stage $stage of the Foothill-ATS flow, written by scripts/stage_archive.sh"
        echo "stage $stage"
        echo "commit ${STAGE_COMMIT:-$(git rev-parse HEAD)}"
        echo "threads $threads"
        echo "database $(sha256sum < "$odb" | cut -d' ' -f1)"
        echo "archive $(sha256sum < $archive | cut -d' ' -f1)"
        inputs | while read -r file; do
            echo "input $(sha256sum < "$file" | cut -d' ' -f1) $file"
        done
    } > $manifest
    echo "stage_archive: $odb saved as $archive ($(du -h $archive | cut -f1))"
    ;;
verify)
    [ $# -eq 2 ] || usage
    verify
    echo "stage_archive: $archive matches its manifest and the tree's inputs"
    ;;
restore)
    [ $# -eq 2 ] || usage
    verify
    mkdir -p $build/$folder
    xz -d -c $archive > "$odb.tmp"
    if [ "$(sha256sum < "$odb.tmp" | cut -d' ' -f1)" != "$(awk '$1 == "database" {print $2}' $manifest)" ]; then
        rm -f "$odb.tmp"
        echo "stage_archive: the database in $archive does not match its manifest" >&2
        exit 1
    fi
    mv "$odb.tmp" "$odb"
    EXTRACT_DIR=$build/$folder openroad -exit -no_init -threads ${THREADS:-8} flow/extract.tcl
    echo "stage_archive: $odb restored from $archive (made at commit $(awk '$1 == "commit" {print $2}' $manifest) with $(awk '$1 == "threads" {print $2}' $manifest) threads)"
    ;;
*)
    usage
    ;;
esac
