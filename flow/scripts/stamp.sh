#!/bin/sh
# Rewrite the stamp only when the inputs' content has changed, so make redoes a stage by content, not by date.
stamp=$1
shift
digest=$(for item in "$@"; do
    if [ -f "$item" ]; then
        sha256sum "$item"
    else
        echo "$item"
    fi
done | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp"
