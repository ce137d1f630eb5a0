#!/bin/bash
# Runs one of the project's own checks and holds each of its keys to signoff/pending.
#   scripts/own_check.sh KEY[,KEY...] COMMAND [ARGS...]
# A check of several keys must print "PASS key: ..." or "FAIL key: ..." for
# each of them, and it passes with failures only while every failing key is
# listed. A crash (a failing run with output on stderr), a FAIL line without a
# key or a key without a verdict fails whatever is listed. A check of one key
# that prints no verdict is judged by its exit status. A listed key that
# passes fails, so the row gets removed.
set -u
pending=signoff/pending

IFS=', ' read -ra keys <<< "${1:-}"
shift
if [ ${#keys[@]} -eq 0 ] || [ $# -eq 0 ]; then
    echo "usage: own_check.sh KEY[,KEY...] COMMAND [ARGS...]" >&2
    exit 2
fi
for key in "${keys[@]}"; do
    if ! [[ $key =~ ^[A-Za-z0-9_]+$ ]]; then
        echo "OWN CHECK: bad key '$key'" >&2
        exit 2
    fi
done
if [ ! -f "$pending" ]; then
    echo "OWN CHECK ${keys[*]}: FAIL, $pending is missing"
    exit 1
fi

output=$(mktemp)
errors=$(mktemp)
trap 'rm -f "$output" "$errors"' EXIT

"$@" 2>"$errors" | tee "$output"
status=${PIPESTATUS[0]}
cat "$errors" >&2

# Verdict lines
tag='^(PASS|FAIL) [A-Za-z0-9_]+: '
problems=()
failed=" "
judged=" "
for key in $(grep -E "$tag" "$output" | cut -d: -f1 | cut -d' ' -f2 | sort -u); do
    if [[ " ${keys[*]} " != *" $key "* ]]; then
        problems+=("a verdict for $key, which is not a key of this check")
    fi
done
if [ ${#keys[@]} -eq 1 ] && ! grep -Eq "$tag" "$output"; then
    judged=" ${keys[0]} "
    [ $status -ne 0 ] && failed=" ${keys[0]} "
else
    for key in "${keys[@]}"; do
        if grep -q "^FAIL $key: " "$output"; then
            failed+="$key "
            judged+="$key "
        elif grep -q "^PASS $key: " "$output"; then
            judged+="$key "
        else
            problems+=("no verdict for $key")
        fi
    done
    if grep -E '^FAIL' "$output" | grep -Evq "$tag"; then
        problems+=("a FAIL line without a key")
    fi
    if [ $status -ne 0 ] && [ "$failed" = " " ]; then
        problems+=("exit $status with no failing target, so the check did not finish")
    fi
    if [ $status -eq 0 ] && [ "$failed" != " " ]; then
        problems+=("exit 0 with failing targets")
    fi
fi

# The scripts report their targets on stdout and a run they can't finish on
# stderr, so a failing run that wrote there is taken for a crash, even when
# its failing keys are listed.
if [ $status -ne 0 ] && [ -s "$errors" ]; then
    problems+=("output on stderr, taken for a crash")
fi

# Each key against the pending list
result=0
for problem in "${problems[@]}"; do
    echo "OWN CHECK: FAIL (exit $status), $problem"
    result=1
done
misses=0
for key in "${keys[@]}"; do
    row=$(grep -E "^${key}[[:space:]]" "$pending" | head -n 1 | sed -E 's/^[^[:space:]]+[[:space:]]+//')
    if [[ $failed == *" $key "* ]]; then
        if [ -n "$row" ]; then
            echo "OWN CHECK $key: LISTED MISS: $row"
            misses=$((misses + 1))
        else
            echo "OWN CHECK $key: FAIL (exit $status)"
            result=1
        fi
    elif [[ $judged == *" $key "* ]]; then
        if [ -n "$row" ]; then
            echo "OWN CHECK $key: passes but is still listed in $pending; remove the row"
            result=1
        else
            echo "OWN CHECK $key: PASS"
        fi
    fi
done
if [ $result -eq 0 ] && [ $misses -gt 0 ]; then
    echo "OWN CHECK: listed misses $misses, no other failure"
fi
exit $result
