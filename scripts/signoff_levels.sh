#!/usr/bin/env bash
# usage: signoff_levels.sh LOG_DIR CONFIG:VARIANT[:DESIGN] ...
# Runs the sign-off command on each level, two at a time, each with its log in LOG_DIR, and exits 1
# if any run fails. SIGNOFF_ARGS, if set, is added to every run (--record, say).
set -uo pipefail

log_dir=$1
shift
mkdir -p "$log_dir"
status=0
running=()

finish_one() {
    wait "${running[0]}" || status=1
    running=("${running[@]:1}")
}

for level in "$@"; do
    IFS=: read -r config variant design <<< "$level"
    name=$(basename "$config" .toml)-$variant
    args=(run "$config" -D "variant=$variant")
    if [ -n "$design" ]; then
        args+=(-D "design=$design")
    fi
    if [ -n "${SIGNOFF_ARGS:-}" ]; then
        read -r -a extra <<< "$SIGNOFF_ARGS"
        args+=("${extra[@]}")
    fi
    if [ ${#running[@]} -ge 2 ]; then
        finish_one
    fi
    echo "signoff ${args[*]} > $log_dir/$name.log"
    signoff "${args[@]}" > "$log_dir/$name.log" 2>&1 &
    running+=($!)
done
while [ ${#running[@]} -gt 0 ]; do
    finish_one
done

for level in "$@"; do
    IFS=: read -r config variant design <<< "$level"
    name=$(basename "$config" .toml)-$variant
    echo "$name: $(tail -n 1 "$log_dir/$name.log")"
done
exit $status
