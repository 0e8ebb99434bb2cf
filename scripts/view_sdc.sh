#!/usr/bin/env bash
# ------------------------------------------------------------------------
# view_sdc.sh  Constraints for a block's timing views
# ------------------------------------------------------------------------

# A timing view counts a port's driving cell into every arc of that port,
# clock included, which the level above then counts a second time. The
# views are therefore written from a copy of the constraints without any
# set_driving_cell line.

set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 CONSTRAINTS.sdc VIEW.sdc" >&2
    exit 2
fi

source_sdc=$1
view_sdc=$2

if ! grep -q '^[[:space:]]*set_driving_cell' "$source_sdc"; then
    echo "$0: $source_sdc has no set_driving_cell line" >&2
    exit 1
fi

mkdir -p "$(dirname "$view_sdc")"
{
    echo "# Generated from $source_sdc by $0, without its set_driving_cell lines"
    grep -v '^[[:space:]]*set_driving_cell' "$source_sdc"
} > "$view_sdc"
