#!/usr/bin/env bash
# Flow stage by content hash

# Arguments: STAGE RESULT UPSTREAM_STAMP INPUT... -- COMMAND...
set -euo pipefail

stage=$1
result=$2
upstream=$3
shift 3
inputs=()
while [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
shift

stamp="${result%.*}.inputs.sha256"
hash=$(
    {
        if [ -n "$upstream" ]; then cat "$upstream"; fi
        for input in "${inputs[@]}"; do
            echo "== $input"
            cat "$input"
        done
        openroad -version
        yosys -V
    } | sha256sum | cut -d' ' -f1
)

# Skip the stage when its result exists and the hash of the upstream stamp,
# the inputs' contents and the tool versions is unchanged
if [ -f "$result" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$stage: inputs unchanged, $result kept"
    exit 0
fi

echo "$stage: running ($hash)"
rm -f "$stamp"
start=$(date +%s)
"$@"
if [ ! -f "$result" ]; then
    echo "$stage: $result was not written" >&2
    exit 1
fi
echo "$hash" > "$stamp"
echo "$stage: done in $(( $(date +%s) - start )) s"
