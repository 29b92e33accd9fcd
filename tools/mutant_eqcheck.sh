#!/bin/bash
# Equivalence of a mutated RTL copy with the original
set -euo pipefail

usage="usage: tools/mutant_eqcheck.sh WORK_DIR TOP ORIGINAL_DIR MUTANT_DIR FILES.."
[ $# -ge 5 ] || { echo "$usage" >&2; exit 5; }
work_dir=$1
top=$2
original=$(realpath "$3")
mutant=$(realpath "$4")
shift 4
cells_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# Run in the real folder, because eqcheck refuses paths through a link and inputs in its
# own folder.
mkdir -p "$work_dir"
work=$(realpath "$work_dir")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/trace.vcd"
mkdir -p "$work/in"
cp "$cells_lib" "$work/in/cells.lib"

# Write both references
for side in original mutant; do
    folder=${!side}
    gatesyn ref --top "$top" --lib "$work/in/cells.lib" --findings "$work/in/$side.findings" \
        -o "$work/in/$side.v" "${@/#/$folder/}" > "$work/ref_$side.log" 2>&1 \
        || { cat "$work/ref_$side.log"; exit 5; }
done

# Lower the mutant to gates
# The candidate may hold neither word cells nor x, so the mutant's reference is mapped
# to gates and its x values, which the findings list, are taken as 0.
grep -E '^(x|undriven) ' "$work/in/mutant.findings" | sed 's/^/mutant_equivalence: reference finding: /' || true
yosys -q -l "$work/gates.log" -p "read_verilog -icells $work/in/mutant.v; hierarchy -top $top; \
    setundef -zero; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $work/in/mutant_gates.v" \
    > /dev/null || { tail -20 "$work/gates.log"; exit 5; }

# Prove both from reset with every input free
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/original.v', 'in/original.v.boxes']
  - ['in/mutant_gates.v', 'in/mutant.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['in/cells.lib']
mode: reset
reset: {rst_n: 0}
reset_cycles: 1
golden_x: dont_care
coarse_cells: true
fine_cells: both
clock: ['clk']
threads: 4
budget_wall_s: ${MUTANT_EQUIVALENCE_BUDGET:-900}
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'trace.vcd'
JOB
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?

# Report the verdict and the first difference
python3 - report.json <<'REPORT'
import json, os, sys
if not os.path.exists(sys.argv[1]):
    print('mutant_equivalence: no report, see run.log')
    sys.exit(0)
report = json.load(open(sys.argv[1]))
print('mutant_equivalence: verdict %s (exit %s)' % (report.get('verdict'), report.get('exit_code')))
for difference in report.get('comparison', {}).get('differences', [])[:1]:
    print('mutant_equivalence: difference at port %s in frame %s, waves in trace.vcd'
          % (difference.get('golden'), difference.get('frames')))
if report.get('verdict') not in ('EQUIVALENT', 'NOT-EQUIVALENT'):
    print('mutant_equivalence: %s' % report.get('why'))
REPORT
exit $status
