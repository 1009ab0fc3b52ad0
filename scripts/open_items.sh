#!/usr/bin/env bash
# usage: open_items.sh CHECK LOG STATUS
# A check that ran to its summary line and failed only in sections listed in signoff/pending
# as CHECK.SECTION is open, not failed. Anything else keeps the check's own exit status.
set -u
check=$1
log=$2
status=$3
pending=signoff/pending

if [ "$status" -eq 0 ]; then
    exit 0
fi
if ! grep -q "^$check: [0-9]* failed" "$log"; then
    echo "$check: no summary line, so the run is not judged"
    exit "$status"
fi

sections=$(grep -oE '^FAIL [a-z_]+' "$log" | cut -d' ' -f2)
if [ -z "$sections" ]; then
    echo "$check: failed with no failed section named"
    exit "$status"
fi

unlisted=0
for section in $sections; do
    if grep -q "^$check\.$section " "$pending"; then
        echo "OPEN $section: listed in $pending as $check.$section"
    else
        echo "$check: $section failed and is not listed in $pending"
        unlisted=1
    fi
done

if [ "$unlisted" -ne 0 ]; then
    exit "$status"
fi
echo "$check: every failed section is listed as open"
