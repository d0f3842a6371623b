#!/usr/bin/env bash
# ===========================================================================
# disk_space.sh  Free space on the build folder's file system
# ===========================================================================
# Usage: disk_space.sh FOLDER GB
# Fails when the file system that holds FOLDER has less than GB gigabytes
# free. A CI run of both revisions writes about 18 GB; a run that meets a
# full disk fails at whatever step writes next, with a message of that
# step's own.
set -u
folder=$1
need_gb=$2
mkdir -p "$folder" || { echo "disk: cannot create $folder"; exit 1; }
free_kb=$(df -Pk "$folder" | awk 'NR == 2 { print $4 }')
case "$free_kb" in
    ''|*[!0-9]*) echo "disk: cannot read the free space of $folder"; exit 1 ;;
esac
free_gb=$((free_kb / 1048576))
if [ "$free_gb" -lt "$need_gb" ]; then
    echo "disk: $free_gb GB free under $folder, $need_gb GB needed"
    exit 1
fi
echo "disk: $free_gb GB free under $folder, $need_gb GB needed"
