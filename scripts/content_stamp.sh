#!/usr/bin/env bash
set -euo pipefail

stamp=$1
shift
files=()
while [[ $# -gt 0 && $1 != "--" ]]; do
    files+=("$1")
    shift
done
[[ $# -gt 0 ]] && shift

mkdir -p "$(dirname "$stamp")"
next=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$next"' EXIT

for file in "${files[@]}"; do
    if [[ ! -f $file ]]; then
        echo "content_stamp: missing input $file" >&2
        exit 1
    fi
    sha256sum "$file" >>"$next"
done
printf 'word %s\n' "$@" >>"$next"

# keep the old stamp and its date when nothing changed, so that make redoes a stage on new content only
if [[ -f $stamp ]] && cmp -s "$next" "$stamp"; then
    exit 0
fi
mv "$next" "$stamp"
trap - EXIT
