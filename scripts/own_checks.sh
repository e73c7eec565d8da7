#!/usr/bin/env bash
# ============================================================================
# own_checks.sh
# Runs the own checks and judges each one
# ============================================================================

set -uo pipefail

make_command=${OWN_MAKE:-make}
logs=
pending=
keys=

while [ $# -gt 0 ]; do
    case $1 in
        --logs)    logs=$2; shift 2 ;;
        --pending) pending=$2; shift 2 ;;
        --keys)    keys=$2; shift 2 ;;
        --)        shift; break ;;
        -*)        echo "own checks: unknown option $1" >&2; exit 2 ;;
        *)         break ;;
    esac
done

if [ -z "$logs" ] || [ -z "$pending" ] || [ $# -eq 0 ]; then
    echo "usage: own_checks.sh --logs FOLDER --pending FILE [--keys 'CHECK=KEY ...'] CHECK..." >&2
    exit 2
fi
if [ ! -r "$pending" ]; then
    echo "own checks: cannot read the pending file $pending" >&2
    exit 2
fi
mkdir -p "$logs" || exit 2

# Key of a check
key_of() {
    local pair
    for pair in $keys; do
        if [ "${pair%%=*}" = "$1" ]; then
            echo "${pair#*=}"
            return
        fi
    done
    echo "${1//-/_}"
}

# A failed check is open only when the last line that it printed, before
# make's own error lines, is a MISS line. A crash after the miss was
# measured, a missing input or a stop in make leaves some other line last.
measured_miss() {
    grep -Ev '^make(\[[0-9]+\])?: \*\*\* ' "$1" | tail -n 1 | grep -q '^MISS '
}

failed=0
for check in "$@"; do
    log=$logs/$check.log
    if $make_command --no-print-directory "$check" > "$log" 2>&1; then
        echo "PASS  $check"
        continue
    fi

    key=$(key_of "$check")
    reason=$(awk -v key="$key" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' "$pending")
    if [ -n "$reason" ] && measured_miss "$log"; then
        echo "OPEN  $check (pending $key: $reason)"
    else
        echo "FAIL  $check, see $log"
        failed=1
    fi
done
exit $failed
