#!/usr/bin/env bash
# the routed database of the base variant against the release record
set -euo pipefail

database=$1
expected=$2
if [[ ! $expected =~ ^[0-9a-f]{40}$ ]]; then
  echo "base_hash: no SHA-1 of the released database to compare with ('$expected')" >&2
  exit 1
fi
if [[ ! -s $database ]]; then
  echo "base_hash: $database does not exist" >&2
  exit 1
fi
actual=$(sha1sum "$database" | cut -d' ' -f1)
if [[ $actual != "$expected" ]]; then
  echo "BASE HASH FAIL: $database has SHA-1 $actual, the release's has $expected" >&2
  exit 1
fi
echo "BASE HASH PASS: $database is the release's ($actual)"
