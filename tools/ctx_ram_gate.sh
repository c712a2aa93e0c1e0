#!/bin/bash
# Equivalence of two versions of the context macro wrapper, for mk/ctx_ram_gate.mk
#
# usage: ctx_ram_gate.sh FOLDER SCAN_EN GOLDEN_TOP "GOLDEN_SOURCES" CANDIDATE_TOP "CANDIDATE_SOURCES"
# Exit status 0 means equivalent, 1 a difference with its trace in FOLDER/difference.vcd, and
# 2 no decision, which includes a job or an input that the tools refused.
set -u

folder=$1
scan_en=$2
golden_top=$3
golden_sources=$4
candidate_top=$5
candidate_sources=$6
threads=${THREADS:-4}

undecided() {
  echo "$folder: no decision: $1"
  exit 2
}

# eqcheck refuses a path through a link and inputs in its own folder
case $folder in
  /*) ;;
  *) undecided "the folder must be an absolute path" ;;
esac
rm -rf "$folder"
mkdir -p "$folder/in" || undecided "cannot make $folder/in"
if [ "$(realpath "$folder")" != "$folder" ]; then
  undecided "the folder must not lie behind a link"
fi

# References of both versions
gatesyn ref --top "$golden_top" --threads "$threads" --findings "$folder/in/golden.findings" \
  -o "$folder/in/golden.v" $golden_sources > "$folder/golden.log" 2>&1 \
  || undecided "the golden reference failed, see $folder/golden.log"
gatesyn ref --top "$candidate_top" --threads "$threads" --findings "$folder/in/candidate.findings" \
  -o "$folder/in/candidate.ref.v" $candidate_sources > "$folder/candidate.log" 2>&1 \
  || undecided "the candidate reference failed, see $folder/candidate.log"

# The checker reads word-level cells in the golden only, so the candidate is mapped to Yosys's
# gate cells with no optimization.
yosys -q -l "$folder/lower.log" -p "read_verilog -icells $folder/in/candidate.ref.v; \
  hierarchy -top $candidate_top; techmap; opt_clean; \
  write_verilog -noattr -noexpr $folder/in/candidate.v" > /dev/null 2>&1 \
  || undecided "mapping the candidate failed, see $folder/lower.log"

# Job
# Mode replace proves that every power-up state of the candidate acts as some power-up state of
# the golden, for every input sequence. The caller runs it both ways round for an equivalence.
cat > "$folder/job.yaml" <<EOF
# Written by tools/ctx_ram_gate.sh
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/candidate.ref.v.boxes']
verilog_design1_top: '$golden_top'
verilog_design2_top: '$candidate_top'
coarse_cells: true
fine_cells: both
mode: replace
clock: ['clk']
constants: {scan_en: $scan_en}
report_json: equiv.json
trace_vcd: difference.vcd
threads: $threads
budget_wall_s: 600
EOF

# Proof
cd "$folder" || undecided "cannot enter $folder"
eqcheck --config job.yaml > equiv.log 2>&1
status=$?
grep -m 1 'Verdict:' equiv.log | sed 's/^.*Verdict: /verdict: /'
case $status in
  0)
    exit 0
    ;;
  1)
    grep -o '"why":"[^"]*"' equiv.json | sed 's/^"why":"\(.*\)"$/counterexample: \1/'
    [ -s difference.vcd ] || undecided "a difference was reported without its trace"
    echo "trace: $folder/difference.vcd"
    exit 1
    ;;
  *)
    undecided "the checker exited with status $status, see $folder/equiv.log"
    ;;
esac
