#!/bin/sh
# runs one of the project's checks; a failure is let through only where signoff/pending lists its key
key=$1
shift
if "$@"; then
    exit 0
fi
if grep -q "^$key[[:space:]]" signoff/pending; then
    echo "$key: failed, and listed in signoff/pending"
    exit 0
fi
echo "$key: failed"
exit 1
