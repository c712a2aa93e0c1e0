#!/usr/bin/env bash
# Continuous integration steps, each run even when an earlier one fails
set -uo pipefail
cd "$(dirname "$0")/.."
source checks/ci_steps.sh

# Three steps run at a time on four threads each, 12 of the machine's 15 cores. The two RTL
# runs of the sign-off command start first, and the partition's placement and every make
# call follow one after another beside them, since they share the stages and dates of the
# build folder.
threads=4

# Specification, testbench and mutants on the RTL
start top_bench signoff run -j $threads signoff/rockling_tcd.toml --only lock,design,bench,coverage,mutants \
  --out build/ci/signoff_top
start port_bench signoff run -j $threads signoff/tcd_port.toml --only lock,design,bench,coverage,mutants \
  --out build/ci/signoff_port

# Partition through placement, with its own checks
step port_place make place-port THREADS=$threads
step port_placed_checks make check-placed-port THREADS=$threads
step port_floorplan make check-floorplan-port THREADS=$threads
step check_faults make test-checks test-floorplan-check test-ci-steps THREADS=$threads
step port_equivalence make equiv-placed-port THREADS=$threads
step port_scan make check-scan-port test-scan-check THREADS=$threads
step latency make check-latency test-latency-check THREADS=$threads

# The partition is not routed here, so the top is synthesized and checked, and the layout
# figures taken, against the placed partition's views.
step top_synthesis make synth-top build/tcd_port/views_placed/tcd_port_fast.lib \
  build/tcd_port/views_placed/tcd_port_typical.lib PORT_VIEW_DIR=build/tcd_port/views_placed THREADS=$threads
step figures make test-figures-check FIGURES_PORT_DEF=build/tcd_port/layout/3_place.def \
  FIGURES_PORT_LEF=build/tcd_port/views_placed/tcd_port.lef THREADS=$threads

# Early sign-off of both levels, in the partition bench's threads once it has ended
finish port_bench
step port_early signoff run -j $threads signoff/tcd_port.toml --early build/tcd_port/layout/3_place.def \
  --out build/ci/signoff_port_early
step top_early signoff run -j $threads signoff/rockling_tcd.toml --early build/rockling_tcd/synth/rockling_tcd.v \
  -D port_views=build/tcd_port/views_placed --out build/ci/signoff_top_early

finish top_bench
summary
