#!/bin/sh
# Content stamp of a stage: rewrites STAMP only when the inputs' content or
# the settings change, so make restarts from the first stage that differs.
# usage: stamp.sh STAMP SETTINGS FILE...
set -e
stamp=$1
settings=$2
shift 2
mkdir -p "$(dirname "$stamp")"
{ printf '%s\n' "$settings"; sha256sum "$@"; } > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm "$stamp.new"
else
    mv "$stamp.new" "$stamp"
    echo "$(basename "$stamp"): inputs changed"
fi
