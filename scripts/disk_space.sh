#!/usr/bin/env bash
# ==========================================================================
# disk_space.sh : free space for the build folder ahead of the CI steps
# ==========================================================================
# Usage: scripts/disk_space.sh FOLDER MIN_GB
#
# A fresh clone's CI steps write about 6 GB into the build folder (both
# layouts, the views, the function sign-off runs and the equivalence
# work). A full disk stops the top's last stage without a log, so the
# steps are refused up front when less than MIN_GB is free. An unparsed
# df line is a failure, never a pass.

set -u
folder=${1:?folder}
min_gb=${2:?minimum in GB}
mkdir -p "$folder" || { echo "disk_space: cannot make $folder"; exit 1; }
line=$(df -Pk "$folder" 2>/dev/null | awk 'NR == 2')
free_kb=$(echo "$line" | awk '{print $4}')
if ! [[ "$free_kb" =~ ^[0-9]+$ ]]; then
    echo "disk_space: no free space figure for $folder in df's output: '$line'"
    exit 1
fi
free_gb=$((free_kb / 1024 / 1024))
if [ "$free_gb" -lt "$min_gb" ]; then
    echo "disk_space: MISS $free_gb GB free under $folder, the steps need $min_gb GB"
    exit 1
fi
echo "disk_space: ok $free_gb GB free under $folder (at least $min_gb GB)"
