# Scan shift mode

set saft_mode shift

# Name the common file from the project root, where synthesis, the flow and sign-off
# all run. The flow reads a copy of this file from its results folder, so a path
# relative to this file would not find it.
source constraints/saft.sdc
