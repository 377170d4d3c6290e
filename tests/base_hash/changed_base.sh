#!/usr/bin/env bash
# the base hash check seen to fail on a routed base that differs from the release's
set -euo pipefail
cd "$(dirname "$0")/../.."

base=$1
expected=$2
work=build/base_hash_damage
mkdir -p "$work"
openroad -exit -no_init -python tests/base_hash/moved_cell.py "$base" "$work/6_final.odb"
if scripts/base_hash.sh "$work/6_final.odb" "$expected"; then
  echo "base_hash_damage: the check passed a changed base" >&2
  exit 1
fi
echo "BASE HASH DAMAGE PASS: the changed base was refused"
