# Tool settings

# Versions
# Keep each version in the content stamps, so that a new release of a tool rebuilds.
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null | head -1)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)

# Place and route
export OPENROAD_EXE := $(shell command -v laypnr)
export SYNTH_NETLIST_FILES = $(abspath $(SYNTH_NETLIST))

# Synthesis
# Run under --no-guess, so that an SDC command that fails or a name that matches nothing
# ends the run with 2. The arguments are the output folder and the RTL files.
synthesize = gatesyn --run-record $(1)/synth.run.json --no-guess tools/synth.tcl \
    $(1) $(SYNTH_SDC) $(SRAM_LIB) $(2)
synthesis_summary = cat $(1)/counts.txt; grep -h 'FLOW-04[0-2]' $(1)/synth.log | cut -c1-200

# Placement checks
# Allow STA-9790 under --no-guess: the SRAM view carries default_connection_class, which
# the timer does not read and which changes no timing.
check_placement = CHECK_DEF=$(1) CHECK_SDC=$(2) SRAM_LIB=$(SRAM_LIB) \
    laypnr -threads 4 --run-record $(3) --no-guess --allow STA-9790 -exit tools/place_checks.tcl

# Equivalence
EQUIVALENCE_FILES = tools/eqcheck.sh tools/eqcheck.yaml
EQUIVALENCE = tools/eqcheck.sh $(EQUIV_NETLIST) $(EQUIV_STAGES) $(SRAM_LIB) $(EQUIV_DIR) $(EQUIV_RTL_FILES)

# Mutant equivalence
# scripts/mutant_proof.py runs this command with its work folder, the top module, the
# folders of the original and the mutated RTL and the file names.
export MUTANT_EQUIVALENCE = tools/mutant_eqcheck.sh

# Unit equivalence
# scripts/fold_check.py runs this command with its own options for clocks, resets,
# held inputs, parameters and libraries, then the work folder, the module, the folders
# of the golden and candidate RTL and the file names.
export UNIT_EQUIVALENCE = tools/unit_eqcheck.sh

# Simulation
# The project's own checks run the simulator through these lines, so that their
# scripts name no tool. {files} is a file list and {top} the top module.
export SIM_RUN = poppy sim --threads 4 --seed 1 -f {files} --top {top}
export SIM_GATE_OPTIONS = -nospecify

# Activity for the power estimate
# scripts/workload_activity.py adds these to SIM_RUN. {activity} is the SAIF file,
# {scope} the instance to record and {from_ps} the start of the window. The SRAM model
# runs in two states from 0, as the sign-off's workload run does, so that its unknown
# read data after each clock edge counts as toggles and not as time unknown.
export SIM_ACTIVITY = --activity {activity} --activity-scope {scope} --activity-from {from_ps} \
    --two-state=0 --two-state-module sky130_sram_2kbyte_1rw1r_32x512_8
