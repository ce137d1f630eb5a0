#!/bin/bash
# Runs one of the project's own checks and holds it to signoff/pending.
# A failing check passes CI only while its key is listed there, and a listed
# key whose check now passes fails, so the row gets removed.
set -u
key=$1
shift

listed=0
if grep -Eq "^${key}[[:space:]]" signoff/pending 2>/dev/null; then
    listed=1
fi

"$@"
status=$?

if [ $status -eq 0 ] && [ $listed -eq 1 ]; then
    echo "OWN CHECK $key: passes but is still listed in signoff/pending; remove the row"
    exit 1
fi
if [ $status -ne 0 ] && [ $listed -eq 1 ]; then
    echo "OWN CHECK $key: LISTED MISS (exit $status): $(grep -E "^${key}[[:space:]]" signoff/pending | sed -E 's/^[^[:space:]]+[[:space:]]+//')"
    exit 0
fi
if [ $status -ne 0 ]; then
    echo "OWN CHECK $key: FAIL (exit $status)"
    exit 1
fi
echo "OWN CHECK $key: PASS"
