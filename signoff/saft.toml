# Linville-SAFT sign-off configuration

include = "signoff/saft.limits.toml"
design = "$design_file"

# the flat block with its fill takes the checks' tools longer than their default time-outs
patience = 2

# axil_clk is divided from clk on the chip and shares its edges
related_clocks = [["clk", "axil_clk"]]

# The 100 MHz grade is the main one. The same layout is checked at 80 MHz with
# -D design_file=design_80mhz.json -D core_period=12.5, which make signoff runs.
[vars]
design_file = "design.json"
core_period = "10.0"

[files]
synth = "build/synth/saft.v"
def = "build/flow/final/saft.def"
gds = "build/flow/final/saft.gds"

# functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SAFT_CORE_PERIOD_NS = "$core_period" }

# self-test at functional timing
[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { SAFT_CORE_PERIOD_NS = "$core_period" }

# scan shift
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SAFT_CORE_PERIOD_NS = "$core_period" }

# the bench's own macro model takes planted faults
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macro/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["u_*.u_*.u_macro/addr0[*]", "u_*.u_*.u_macro/addr1[*]", "u_*.u_*.u_macro/wmask0[*]"]
reason = "the kit's 0.04 ns transition limit on these pins lies below what any cell drives; the SDC holds them to 0.5 ns"

# scan chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched during layout, and the RTL only gates scan_out by test_mode"

# resets
# The response hold's entry names its chain, because an entry of this scheme would
# otherwise also take the pin's path into the slave's synchronizer below.
[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
to = ["u_rst_axil_resp.stage_q*"]
modes = ["func", "bist"]
reason = "the response hold is asserted asynchronously by the AXI4-Lite reset and released through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core reset is asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["axil_rst_n"]
modes = ["func", "bist"]
reason = "the AXI4-Lite reset passes two axil_clk stages and is then applied to the slave"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets directly"

# constant responses and unread address bits
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every access gets an OKAY response"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]"]
reason = "registers are word aligned and a sample is 12 bits wide, as the interface specifies"

# Hold the block to its share of the static drop. The chip's grid up to the block's
# pins adds its own drop, so it takes the other 0.5% of the 2% limit. Version 1.4
# keeps 0.1% of that share in hand, because 1.3.1 met it by under 1 mV.
[[goal]]
figure = "ir_drop_pct"
max = 1.40

# Version 1.4 takes at least 10% off the 223.6 mW that 1.3.1 draws on the workload
# at 100 MHz, so that the chip's grid up to the block's pins carries less current.
[[goal]]
figure = "power_mw"
max = 200.0

# The power work may add clock gates and enables, but no more than 2% of the
# 473,500 um2 of standard cells that 1.3.1 places.
[[goal]]
figure = "cell_area_um2"
max = 482970.0

# The 100 MHz grade
[[goal]]
figure = "period_ns"
max = 10.0

# Faults in the HELD flag and its clear, each of which a bench run must catch
[[fault]]
patch = "tests/cases/faults/held_enable_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/held_tready_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/held_tvalid_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/held_clear_ignores_data.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/held_not_sticky.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/held_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/held_axil_reset_clears.patch"
fails = "bench"

# The HELD term of version 1.4, and the delayed enable alone that the AND of both replaces
[[fault]]
patch = "tests/cases/faults/held_from_enable_alone.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/held_from_delayed_enable.patch"
fails = "bench"

# The response valids of version 1.4, cleared only by the synchronized reset
[[fault]]
patch = "tests/cases/faults/valids_cleared_by_sync_only.patch"
fails = "bench"

# The handshake and the tracker's configuration point of version 1.6: a ready pulse
# taken as a transfer without its valid, and TEMPLATE and GATE taken when a held
# first beat leaves the input stage
[[fault]]
patch = "tests/cases/faults/handshake_without_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/template_at_take.patch"
fails = "bench"

# Keep 30 ps of the 150 ps clock-pin slew for a spare flop that a metal-only change
# hangs on a gate copy's group of 8 registers, which adds about 11 ps a register
[[goal]]
figure = "clock_slew_ps"
max = 120.0

# Faults in the macro port clock gates, each of which the gate check must catch
[[fault]]
name = "macro_gate_bist_dropped"
patch = "tests/cases/faults/macro_gate_bist_dropped.patch"
command = "make gate-check-rtl GATE_CHECK_RUNS=workload,bist_traffic GRADE_PERIODS=10.0"
says = "accesses without a clock edge"

[[fault]]
name = "macro_gate_bypassed"
patch = "tests/cases/faults/macro_gate_bypassed.patch"
command = "make gate-check-rtl GATE_CHECK_RUNS=workload,bist_traffic GRADE_PERIODS=10.0"
says = "clock edges without an access"

# The answer path of version 1.6, in which the slave takes the live acknowledge and
# read word that the core reset clears, which the crossing check must catch
[[fault]]
name = "answer_live_acknowledge"
patch = "tests/cases/faults/answer_live_acknowledge.patch"
command = "make crossing-check"
says = "neither the word nor 0"

# An answer at the first edge of a wait, where the register file's older sample still
# holds the previous read's word, which the crossing check must catch
[[fault]]
name = "answer_at_first_edge"
patch = "tests/cases/faults/answer_at_first_edge.patch"
command = "make crossing-check"
says = "from the read before the access"

# Ready outputs left to the synchronized AXI4-Lite reset, so that a valid still high
# at the pin can complete a transfer after axil_rst_n falls
[[fault]]
name = "readies_open_in_axil_reset"
patch = "tests/cases/faults/readies_open_in_axil_reset.patch"
command = "make crossing-check"
says = "ready high at an axil_clk edge with axil_rst_n low"
