#!/bin/bash
# Equivalence of two RTL copies of one module
set -euo pipefail

usage="usage: tools/unit_eqcheck.sh [--clock NAME].. [--reset NAME].. [--const NAME=VALUE]..
       [--param NAME=VALUE].. [--lib FILE]..
       [--golden-top NAME] [--golden-file FILE].. [--golden-x free|dont_care] [--budget SECONDS] [--label WORD]
       WORK_DIR TOP GOLDEN_DIR CANDIDATE_DIR FILES.."
clocks=()
resets=()
constants=()
parameters=()
libraries=()
golden_files=()
golden_top=
golden_x=
budget=900
label=unit_equivalence
while [ $# -gt 0 ]; do
    case $1 in
        --clock) clocks+=("$2"); shift 2 ;;
        --reset) resets+=("$2"); shift 2 ;;
        --const) constants+=("$2"); shift 2 ;;
        --param) parameters+=(-G "$2"); shift 2 ;;
        --lib) libraries+=("$(realpath "$2")"); shift 2 ;;
        --golden-top) golden_top=$2; shift 2 ;;
        --golden-file) golden_files+=("$(realpath "$2")"); shift 2 ;;
        --golden-x) golden_x=$2; shift 2 ;;
        --budget) budget=$2; shift 2 ;;
        --label) label=$2; shift 2 ;;
        --*) echo "$usage" >&2; exit 5 ;;
        *) break ;;
    esac
done
[ $# -ge 5 ] || { echo "$usage" >&2; exit 5; }
[ ${#clocks[@]} -gt 0 ] || clocks=(clk)
work_dir=$1
top=$2
golden_top=${golden_top:-$top}
golden=$(realpath "$3")
candidate=$(realpath "$4")
shift 4
cells_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# Run in the real folder, because eqcheck refuses paths through a link and inputs in its
# own folder.
mkdir -p "$work_dir"
work=$(realpath "$work_dir")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/trace.vcd" "$work/run.log"
mkdir -p "$work/in"

# Copy the libraries, the cells first because the first sets the units
cp "$cells_lib" "$work/in/cells.lib"
library_args=(--lib "$work/in/cells.lib")
library_list="'in/cells.lib'"
for index in "${!libraries[@]}"; do
    cp "${libraries[$index]}" "$work/in/macro$index.lib"
    library_args+=(--lib "$work/in/macro$index.lib")
    library_list+=", 'in/macro$index.lib'"
done

# Write both references
gatesyn ref --threads 4 --top "$golden_top" "${parameters[@]}" "${library_args[@]}" --findings "$work/in/golden.findings" \
    -o "$work/in/golden.v" "${@/#/$golden/}" "${golden_files[@]}" > "$work/ref_golden.log" 2>&1 \
    || { cat "$work/ref_golden.log"; exit 5; }
gatesyn ref --threads 4 --top "$top" "${parameters[@]}" "${library_args[@]}" --findings "$work/in/candidate.findings" \
    -o "$work/in/candidate.v" "${@/#/$candidate/}" > "$work/ref_candidate.log" 2>&1 \
    || { cat "$work/ref_candidate.log"; exit 5; }

# Let an x of the golden take any value only where its reference holds one
if [ -z "$golden_x" ]; then
    golden_x=free
    if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/golden.findings"; then
        golden_x=dont_care
    fi
fi

# Lower the candidate to gates
# The candidate may hold neither word cells nor x, so its reference is mapped to gates
# and its x values, which the findings list, are taken as 0.
grep -E '^(x|undriven) ' "$work/in/candidate.findings" | sed "s/^/$label: reference finding: /" || true
yosys -q -l "$work/gates.log" -p "read_verilog -icells $work/in/candidate.v; hierarchy -top $top; \
    setundef -zero; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $work/in/candidate_gates.v" \
    > /dev/null || { tail -20 "$work/gates.log"; exit 5; }

# Hold the resets for one cycle, or compare from the first cycle where there is none
if [ ${#resets[@]} -gt 0 ]; then
    mode=reset
    reset_map=$(printf '%s: 0, ' "${resets[@]}")
    reset_lines="reset: {${reset_map%, }}
reset_cycles: 1"
else
    mode=strict
    reset_lines=
    # Compare a unit without a reset register by register from the first cycle
    # That mode pairs the registers, so both copies start from the same power-up state,
    # and it takes no dont_care.
    if [ "$golden_x" != free ]; then
        echo "$label: $golden_top has no reset and an x in its reference, which this job cannot compare" >&2
        exit 5
    fi
fi
constant_lines=
if [ ${#constants[@]} -gt 0 ]; then
    constant_map=$(printf '%s, ' "${constants[@]/=/: }")
    constant_lines="constants: {${constant_map%, }}"
fi
clock_list=$(printf "'%s', " "${clocks[@]}")
control_lines=
if [ ${#clocks[@]} -gt 1 ]; then
    control_lines="control_rule: off"
fi

# Prove with every other input free
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate_gates.v', 'in/candidate.v.boxes']
verilog_design1_top: '$golden_top'
verilog_design2_top: '$top'
liberty_files: [$library_list]
mode: $mode
$reset_lines
$constant_lines
$control_lines
golden_x: $golden_x
coarse_cells: true
fine_cells: both
clock: [${clock_list%, }]
threads: 4
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'trace.vcd'
JOB
sed -i '/^$/d' "$work/job.yaml"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?

# Report the verdict and the first differences
python3 - report.json "$label" <<'REPORT'
import json, os, sys
label = sys.argv[2]
if not os.path.exists(sys.argv[1]):
    print('%s: no report, see run.log' % label)
    sys.exit(0)
report = json.load(open(sys.argv[1]))
print('%s: verdict %s (exit %s)' % (label, report.get('verdict'), report.get('exit_code')))
if report.get('claim'):
    print('%s: claim %s' % (label, report.get('claim')))
comparison = report.get('comparison', {})
differences = comparison.get('differences', [])
if differences:
    print('%s: differences reported: %d%s' % (label, len(differences),
                                              ', the search stopped there' if comparison.get('differences_truncated') else ''))
for difference in differences[:4]:
    print('%s: difference at port %s in frame %s, waves in trace.vcd'
          % (label, difference.get('golden'), difference.get('frames')))
if report.get('verdict') != 'EQUIVALENT':
    print('%s: %s' % (label, report.get('why')))
REPORT
grep -h 'diagnosis: ' run.log | sed "s/.*diagnosis: /$label: diagnosis: /" || true

# Close with the result, which the callers check against the exit status
# A failure of this script can also end in 1, so a caller takes a difference only
# together with this line.
case $status in
    0) result=equal ;;
    1) result=different ;;
    2) result=undecided ;;
    3) result=refused ;;
    *) result=failed ;;
esac
echo "$label: result $result"
exit $status
