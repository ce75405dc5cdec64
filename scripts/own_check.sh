#!/usr/bin/env bash
# Runs one of the project's own checks. A failure passes only while signoff/pending lists the check's
# key (a key without a colon), and is then printed as open with the listed reason.
set -u
key=$1
shift
reason=$(awk -v key="$key" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' signoff/pending 2>/dev/null)
if "$@"; then
  if [ -n "$reason" ]; then
    echo "FAIL: $key passes but signoff/pending still lists it"
    exit 1
  fi
  echo "pass: $key"
  exit 0
fi
if [ -n "$reason" ]; then
  echo "open: $key ($reason)"
  exit 0
fi
echo "FAIL: $key"
exit 1
