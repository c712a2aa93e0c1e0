#!/usr/bin/env bash
# Continuous integration steps, each run even when an earlier one fails
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED, last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
}

# Specification, testbench and mutants on the RTL
step top_bench signoff run -j 4 signoff/rockling_tcd.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top
step port_bench signoff run -j 4 signoff/tcd_port.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_port

# Partition through placement, with its own checks
step port_place make place-port
step port_placed_checks make check-placed-port
step port_floorplan make check-floorplan-port
step check_faults make test-checks test-floorplan-check
step port_equivalence make equiv-placed-port
step port_scan make check-scan-port test-scan-check
step figures make test-figures-check FIGURES_PORT_DEF=build/tcd_port/layout/3_place.def
step latency make check-latency test-latency-check

# Early sign-off of both levels
step port_early signoff run -j 4 signoff/tcd_port.toml --early build/tcd_port/layout/3_place.def \
  --out build/ci/signoff_port_early
# The partition is not routed here, so the top is synthesized and checked against the placed
# partition's views.
step top_synthesis make synth-top build/tcd_port/views_placed/tcd_port_fast.lib \
  build/tcd_port/views_placed/tcd_port_typical.lib PORT_VIEW_DIR=build/tcd_port/views_placed
step top_early signoff run -j 4 signoff/rockling_tcd.toml --early build/rockling_tcd/synth/rockling_tcd.v \
  -D port_views=build/tcd_port/views_placed --out build/ci/signoff_top_early

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
