#!/usr/bin/env bash
# Checks that the top's bump array in the sign-off configuration is the one
# that scripts/power_sources.tcl writes from the top's present power grid.
# Usage: scripts/check_sources.sh [SOURCES_FILE] (default
# signoff/mle_top.sources.toml); ODB names the database to read (default
# build/mle_top/6_final.odb). Any failure to generate fails the check.
set -uo pipefail
cd "$(dirname "$0")/.."
sources=${1:-signoff/mle_top.sources.toml}
odb=${ODB:-build/mle_top/6_final.odb}
if [ ! -f "$sources" ]; then echo "FAIL: no $sources"; exit 1; fi
if [ ! -f "$odb" ]; then echo "FAIL: no $odb"; exit 1; fi
tmp=$(mktemp -d)
trap 'rm -rf "$tmp"' EXIT
if ! ODB=$odb OUT=$tmp/sources.toml openroad -no_init -no_splash -exit scripts/power_sources.tcl > "$tmp/log" 2>&1; then
  tail -n 5 "$tmp/log"; echo "FAIL: power_sources.tcl failed on $odb"; exit 1
fi
if [ ! -f "$tmp/sources.toml" ] || [ "$(grep -c '^sources\.' "$tmp/sources.toml")" -ne 2 ]; then
  echo "FAIL: power_sources.tcl wrote no VDD and VSS sources"; exit 1
fi
if ! diff -q "$tmp/sources.toml" "$sources" > /dev/null; then
  grep '^# V' "$sources" | sed 's/^/  in file:   /'
  grep '^# V' "$tmp/sources.toml" | sed 's/^/  from grid: /'
  echo "FAIL: $sources differs from the bump array of $odb's grid"; exit 1
fi
echo "PASS: $sources matches the bump array of $odb ($(grep '^# V' "$sources" | tr '\n' ' '))"
