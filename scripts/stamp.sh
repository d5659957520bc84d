#!/bin/sh
# ------------------------------------------------------------------
# stamp.sh    Rewrite a stamp only when its inputs' content changes
# ------------------------------------------------------------------
# Usage: stamp.sh STAMP FILE... (a variable may be passed as NAME=VALUE)

stamp=$1
shift

mkdir -p "$(dirname "$stamp")"
digest=$(for item in "$@"; do
    if [ -f "$item" ]; then
        sha256sum "$item"
    else
        echo "$item"
    fi
done | sha256sum | cut -d' ' -f1)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "$digest" > "$stamp"
fi
