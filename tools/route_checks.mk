# Route check command

# Allow three codes under --no-guess. STA-9790 is allowed as in the placement checks.
# STA-9764 names the inputs that drive nothing, which check_setup lists once the tree
# is built. DRT-9890 says that no step checks the LEF's current and metal density
# rules: the first are left to the sign-off drop analysis and a check of its own,
# and metal fill is left to the chip.
check_route = CHECK_DEF=$(1) CHECK_SPEF=$(2) CHECK_SDC=$(3) CHECK_SETUP_REPORT=$(4:.json=.setup.rpt) \
    SRAM_LIB=$(SRAM_LIB) SRAM_LEF=$(FLOW_SRAM_LEF) \
    laypnr -threads 4 --run-record $(4) --no-guess --allow STA-9790 --allow STA-9764 --allow DRT-9890 \
    -exit tools/route_checks.tcl
