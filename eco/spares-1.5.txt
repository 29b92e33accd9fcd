# Version 1.5 on the spare cells of version 1.4
#
# One row for each pin that the change connects. The net is the one on the named pin
# (CELL/PIN) in the layout of version 1.4, read before any row is applied, or a new
# net (eco_*). Pins of a spare that no row names stay on the group's tie net. Each
# group is the nearest one to the logic that its cells join, measured on the placement
# of version 1.4, and no stage is longer than about 160 um, so no spare buffer is needed.
#
# cell           role   pin      net                                      reason

# Response valids cleared as the pin falls (g14, 57 um from the slave's reset logic)
spare_g14_a21o  a21o   A1       u_axil.bvalid_q$_DFFE_PP0P_/RESET_B      synchronized AXI4-Lite reset as the valids receive it
spare_g14_a21o  a21o   A2       _42040_/A1                               axil_rst_n as the synchronizer's bypass receives it
spare_g14_a21o  a21o   B1       spare_g14_tie/LO                         stays low, so the gate is an AND
spare_g14_a21o  a21o   X        eco_valid_rst_n                          low from the fall of the pin to the release of the synchronized reset
u_axil.bvalid_q$_DFFE_PP0P_  logic  RESET_B  eco_valid_rst_n           BVALID register clears early
u_axil.rvalid_q$_DFFE_PP0P_  logic  RESET_B  eco_valid_rst_n           RVALID register clears early

# RESPOND ends with neither valid high (g14)
spare_g14_nor2  nor2   A        u_axil.bvalid_q$_DFFE_PP0P_/Q            BVALID
spare_g14_nor2  nor2   B        u_axil.rvalid_q$_DFFE_PP0P_/Q            RVALID
spare_g14_nor2  nor2   Y        eco_no_valid                             neither response offered
spare_g14_mux2  mux2   A0       _42038_/B1                               stay in RESPOND, as the next-state logic of both state bits receives it
spare_g14_mux2  mux2   A1       spare_g14_tie/LO                         leave RESPOND when no response is offered
spare_g14_mux2  mux2   S        eco_no_valid                             selects the exit
spare_g14_mux2  mux2   X        eco_respond_stay                         stay in RESPOND only with a response offered
_42038_         logic  B1       eco_respond_stay                         next state of u_axil.state_q takes the new term

# Enable of the previous edge, at the ingest's HELD term (g35, 120 um from the term)
spare_g35_flop  flop   D        _25027_/A                                CTRL.ENABLE as the HELD term receives it
spare_g35_flop  flop   CLK      u_tracker.previous[12]$_DFFE_PP_/CLK    ungated leaf of clk, with a sink 13 um away
spare_g35_flop  flop   RESET_B  u_engine.gen_bank[0].u_port1.reading$_DFF_PP0_/RESET_B  core reset, 32 um away
spare_g35_flop  flop   SCE      u_tracker.previous[12]$_DFFE_PP_/SCE    scan enable of the chain link that the flop joins
spare_g35_flop  flop   SCD      u_tracker.previous[12]$_DFFE_PP_/SCD    chain link nearest the flop, on the same leaf
spare_g35_flop  flop   Q        eco_enable_q                             CTRL.ENABLE one edge later
u_tracker.previous[12]$_DFFE_PP_  chain  SCD  eco_enable_q            chain goes on from the new flop
spare_g35_a21o  a21o   A1       _25027_/A                                CTRL.ENABLE
spare_g35_a21o  a21o   A2       eco_enable_q                             and its copy of the previous edge
spare_g35_a21o  a21o   B1       spare_g35_tie/LO                         stays low, so the gate is an AND
spare_g35_a21o  a21o   X        eco_held_enable                          enable for the HELD term
_25027_         logic  A        eco_held_enable                          HELD term takes the enable of both edges

# Read ID bit 0 (g09, 64 um from the read data's logic and 96 um from its register)
spare_g09_a21o  a21o   A1       _24402_/X                                read address is ID
spare_g09_a21o  a21o   A2       _24402_/X                                same net, so the gate is an OR
spare_g09_a21o  a21o   B1       u_csr.rdata_q[0]$_DFF_PP0_/D             read value of bit 0 from the other registers
spare_g09_a21o  a21o   X        eco_read_value0                          ID reads 0x5AF70103
u_csr.rdata_q[0]$_DFF_PP0_  logic  D  eco_read_value0                  read data register of bit 0 loads the new value
