#!/bin/sh
# stamp.sh STAMP FILES...: keeps in STAMP the checksum of the files, and
# rewrites it only when that changes, so make follows content, not dates.
stamp=$1
shift
sum=$(sha256sum "$@" | sha256sum | cut -d' ' -f1) || exit 1
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$sum" > "$stamp"
fi
