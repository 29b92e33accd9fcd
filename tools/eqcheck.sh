#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail

usage="usage: tools/eqcheck.sh NETLIST STAGES SRAM_LIB WORK_DIR RTL_FILES.."
[ $# -ge 5 ] || { echo "$usage" >&2; exit 2; }
netlist=$1
stages=$2
sram_lib=$3
work_dir=$4
shift 4
root=$(pwd)
cells_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# Run in the real folder, because eqcheck refuses paths through a link and inputs in its
# own folder.
mkdir -p "$work_dir"
work=$(realpath "$work_dir")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Copy the libraries and the synthesis stages
cp "$cells_lib" "$work/in/cells.lib"
cp "$sram_lib" "$work/in/sram.lib"
cp -r "$stages" "$work/in/stages"

# Write the reference without the scan outputs, which the stitched chains change
echo "eqcheck: reference of $# RTL files"
gatesyn ref --top saft --lib "$work/in/cells.lib" --lib "$work/in/sram.lib" \
    --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" \
    > "$work/ref.log" 2>&1 || { cat "$work/ref.log"; exit 1; }

# Take the scan outputs off a copy of the netlist
python3 "$root/scripts/equiv_netlist.py" "$netlist" "$work/in/netlist.v" --top saft --drop-output scan_out

# Let an x of the RTL take any value where the reference holds one, as the RTL means it
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | sed 's/^/eqcheck: reference finding: /'
fi

# Prove
sed "s/@GOLDEN_X@/$golden_x/" "$root/tools/eqcheck.yaml" > "$work/job.yaml"
echo "eqcheck: $netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict' run.log || tail -20 run.log
exit $status
