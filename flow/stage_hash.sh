#!/usr/bin/env bash
# ============================================================================
# stage_hash.sh    Content hash of a stage's inputs and settings
# ============================================================================
# stage_hash.sh STAMP FILE... [-- NAME=VALUE...]
# The stamp is rewritten only when a file's content or a setting changes, so
# its date moves exactly then and a fresh checkout reruns nothing.
set -euo pipefail

stamp=$1
shift

hashes=$(mktemp)
trap 'rm -f "$hashes"' EXIT

while [[ $# -gt 0 && $1 != -- ]]; do
    if [[ ! -f $1 ]]; then
        echo "stage_hash.sh: input $1 does not exist" >&2
        exit 1
    fi
    sha256sum "$1" >> "$hashes"
    shift
done
if [[ $# -gt 0 ]]; then
    shift
    printf 'setting %s\n' "$@" >> "$hashes"
fi

if [[ -f $stamp ]] && cmp -s "$hashes" "$stamp"; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
cp "$hashes" "$stamp"
echo "inputs of $(basename "$(dirname "$stamp")") changed"
