#!/usr/bin/env bash
# ==========================================================================
# disk_space_bad.sh : the free-space check on a short disk and on an
#                     unreadable df line
# ==========================================================================
# Usage: disk_space_bad.sh FOLDER. The check must fail where the minimum
# is over what the disk has, and where df prints a line without a figure
# (a stand-in df on PATH).

set -u
folder=$1
mkdir -p "$folder/bin"

if scripts/disk_space.sh "$folder" 1000000 > "$folder/short.log" 2>&1; then
    echo "disk_space passed a minimum of 1,000,000 GB"
    exit 1
fi
grep -q "^disk_space: MISS" "$folder/short.log" || { cat "$folder/short.log"; exit 1; }

cat > "$folder/bin/df" <<'STUB'
#!/bin/sh
echo "Filesystem 1024-blocks Used Available Capacity Mounted on"
echo "overlay - - - - /"
STUB
chmod +x "$folder/bin/df"
if PATH="$folder/bin:$PATH" scripts/disk_space.sh "$folder" 1 > "$folder/unparsed.log" 2>&1; then
    echo "disk_space passed a df line without a free space figure"
    exit 1
fi
grep -q "^disk_space: no free space figure" "$folder/unparsed.log" || { cat "$folder/unparsed.log"; exit 1; }
echo "disk_space failed on the short disk and on the unparsed line, as it must"
