#!/bin/bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export TERM=${TERM:-dumb}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
threads=${CI_THREADS:-8}
out=build/constraints/ci
mkdir -p "$out"

passed=0
failed=0
open_steps=()
failed_steps=()
stale_rows=()

# A step that fails while signoff/pending lists its name is open, not failed.
# A listed step that passes counts as passed, with a note that its row must go.
pending_reason() {
  [ -f signoff/pending ] || return 1
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; found = 1 } END { exit !found }' signoff/pending
}

step() {
  local name=$1
  shift
  local log=$out/${name//\//_}.log
  local start=$SECONDS
  echo "==> $name: $*"
  if "$@" > "$log" 2>&1; then
    status=0
  else
    status=$?
  fi
  tail -n 15 "$log" | sed 's/^/    /'
  local reason
  if reason=$(pending_reason "$name"); then
    if [ "$status" -eq 0 ]; then
      echo "<== $name passed in $((SECONDS - start)) s; remove its row from signoff/pending"
      passed=$((passed + 1))
      stale_rows+=("$name")
    else
      echo "<== $name OPEN after $((SECONDS - start)) s (exit $status; signoff/pending: $reason)"
      open_steps+=("$name")
    fi
  elif [ "$status" -eq 0 ]; then
    echo "<== $name passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "<== $name FAILED in $((SECONDS - start)) s (exit $status, log $log)"
    failed=$((failed + 1))
    failed_steps+=("$name")
  fi
}

# Require a file that an earlier step makes
need() {
  for file in "$@"; do
    if [ ! -s "$file" ]; then
      echo "missing $file"
      return 1
    fi
  done
}

early() {
  local config=$1 database=$2 folder=$3
  need "$database" || return 1
  signoff run "$config" --early "$database" -j "$threads" --out "$folder"
}

floorplan_check() {
  need "$1" || return 1
  CHECK_DB=$1 CHECK_SETTINGS=$2 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
}

top_synthesis() {
  make top-synth THREADS="$threads"
}

# Locked limits
step ci/lock signoff lock

# Design, bench and coverage at both levels, mutants over the whole design at the top
step ci/function_tile signoff run signoff/mxu_tile.toml --only lock,design,bench,coverage -j "$threads" --out "$out/function_tile"
step ci/function_top signoff run signoff/mxu_top.toml --only lock,design,bench,coverage,mutants -j "$threads" --out "$out/function_top"

# Tile through global placement, and the top's netlist
step ci/flow_tile make ci-flow THREADS="$threads"
step ci/flow_top top_synthesis

# Constraints and taps before routing
step ci/early_tile early signoff/mxu_tile.toml build/mxu_tile/3_1_place_gp.odb "$out/early_tile"
step ci/early_top early signoff/mxu_top.toml build/mxu_top/1_synth.v "$out/early_top"

# Floorplan and scan targets, and the check's own failing case
step ci/floorplan_tile floorplan_check build/mxu_tile/3_1_place_gp.odb flow/mxu_tile/setup.mk
step ci/floorplan_cases scripts/test_check_floorplan.sh

# Project checks and their failing cases
step ci/check_gating make check-gating
step ci/check_slvt make check-slvt CHECK_LEVELS=mxu_tile CHECK_STAGE=3_1_place_gp
step ci/check_xprop make check-xprop
step ci/check_scan make check-scan
step ci/check_cases make checks-cases-ci

if [ ${#open_steps[@]} -gt 0 ]; then
  echo "open, listed in signoff/pending: ${open_steps[*]}"
fi
if [ ${#stale_rows[@]} -gt 0 ]; then
  echo "passed, but still listed in signoff/pending: ${stale_rows[*]}"
fi
if [ ${#failed_steps[@]} -gt 0 ]; then
  echo "failed: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
