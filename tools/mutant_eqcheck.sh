#!/bin/bash
# Equivalence of a mutated RTL copy with the original
set -euo pipefail

usage="usage: tools/mutant_eqcheck.sh WORK_DIR TOP ORIGINAL_DIR MUTANT_DIR FILES.."
[ $# -ge 5 ] || { echo "$usage" >&2; exit 5; }

# Prove from one cycle of rst_n on clk
# The original keeps golden_x: dont_care even where its reference holds no x, as this
# script always did.
exec "$(dirname "$0")/unit_eqcheck.sh" --clock clk --reset rst_n --golden-x dont_care \
    --budget "${MUTANT_EQUIVALENCE_BUDGET:-900}" --label mutant_equivalence "$@"
