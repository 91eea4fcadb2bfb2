#!/bin/sh
set -eu

stamp=$1
settings=$2
shift 2

for file in "$@"; do
    [ -f "$file" ] || { echo "stamp.sh: $file is missing" >&2; exit 1; }
done

hash=$({
    printf '%s\n' "$settings"
    for file in "$@"; do
        printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
    done
} | sha256sum | cut -d' ' -f1)

# Rewrite the stamp only when the hash changes, so that its date moves with the
# content of the inputs and never with their dates alone.
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    printf '%s\n' "$hash" > "$stamp"
fi
