# Version 1.2 on the spare cells of version 1.1
#
# One row for each pin that the change connects. The net is the one on the named pin
# (CELL/PIN) in the layout of version 1.1, read before any row is applied, or a new
# net (eco_*). Pins of a spare that no row names stay on the group's tie net. Groups
# are the nearest ones with a free cell of the role to the logic that the gate joins,
# measured on the placement of version 1.1.
#
# cell           role   pin      net                             reason

# Beat held back while enabled, at the ingest (g43 beside the sample register's gate, g07 beside the ready's gate)
spare_g43_mux2  mux2   A0       _41423_/A                       s_axis_tvalid as it enters the sample register's gate
spare_g43_mux2  mux2   A1       spare_g43_tie/LO                stays low, so the output is s_axis_tvalid while the ready is low
spare_g43_mux2  mux2   S        _41423_/B                       s_axis_tready from its register
spare_g43_mux2  mux2   X        eco_held_beat                   beat offered and not taken
spare_g07_mux2  mux2   A0       spare_g07_tie/LO                stays low, so the output is the held beat while enabled
spare_g07_mux2  mux2   A1       eco_held_beat                   held beat
spare_g07_mux2  mux2   S        _41627_/B                       CTRL.ENABLE as the ready's gate receives it
spare_g07_mux2  mux2   X        eco_held_event                  event that sets HELD

# Repeat the event along the 1,000 um to the register file, at most 280 um a stage
spare_g00_buf   buf    A        eco_held_event                  long wire
spare_g00_buf   buf    X        eco_held_event_1                long wire
spare_g37_buf   buf    A        eco_held_event_1                long wire
spare_g37_buf   buf    X        eco_held_event_2                long wire
spare_g23_buf   buf    A        eco_held_event_2                long wire
spare_g23_buf   buf    X        eco_held_event_3                long wire
spare_g08_buf   buf    A        eco_held_event_3                long wire
spare_g08_buf   buf    X        eco_held_event_4                long wire
spare_g33_buf   buf    A        eco_held_event_4                long wire
spare_g33_buf   buf    X        eco_held_event_5                long wire
spare_g11_buf   buf    A        eco_held_event_5                long wire
spare_g11_buf   buf    X        eco_held_event_6                long wire

# Flag register and its next state, beside the error flags (g02)
spare_g02_nand2 nand2  A        _24371_/X                       clearing write to ERROR with byte 0 enabled, shared with bits 2:0
spare_g02_nand2 nand2  B        u_csr.g_config[0].g_byte[0].g_used.g_bit[3].g_flop.value_q$_DFF_PP0_/D  write data bit 3 as the register file receives it
spare_g02_nand2 nand2  Y        eco_held_kept                   low while a write of 1 clears bit 3
spare_g02_a21o  a21o   A1       eco_held                        flag
spare_g02_a21o  a21o   A2       eco_held_kept                   kept unless cleared
spare_g02_a21o  a21o   B1       eco_held_event_6                an event in the cycle of a clearing write wins
spare_g02_a21o  a21o   X        eco_held_next                   next state of HELD
spare_g02_flop  flop   D        eco_held_next                   HELD register
spare_g02_flop  flop   CLK      u_csr.column_count_q[15]$_DFFE_PP0P_/CLK     ungated leaf of clk, with a sink 12 um away
spare_g02_flop  flop   RESET_B  u_csr.column_count_q[15]$_DFFE_PP0P_/RESET_B core reset
spare_g02_flop  flop   SCE      u_csr.column_count_q[15]$_DFFE_PP0P_/SCE     scan enable of the chain link that the flag joins
spare_g02_flop  flop   SCD      u_csr.column_count_q[15]$_DFFE_PP0P_/Q       chain link nearest the flag, 5 um out of its way
spare_g02_flop  flop   Q        eco_held                        ERROR[3]
u_csr.g_config[5].g_byte[1].g_used.g_bit[1].g_flop.value_q$_DFF_PP0_  chain  SCD  eco_held   chain goes on from HELD
spare_g02_buf   buf    A        eco_held                        flag towards the read data
spare_g02_buf   buf    X        eco_held_read                   drives the 220 um to the read gate

# Read ERROR[3] (g26, between the address decode and the read data register of bit 3)
spare_g26_nand2 nand2  A        _23868_/X                       read address is ERROR, shared with bits 2:0
spare_g26_nand2 nand2  B        eco_held_read                   flag
spare_g26_nand2 nand2  Y        eco_read_held_n                 low when the read returns HELD as 1
spare_g26_a21o  a21o   A1       _23957_/A2                      inverted read value of bit 3 from the other registers
spare_g26_a21o  a21o   A2       eco_read_held_n                 forces the inverted value low for HELD
spare_g26_a21o  a21o   B1       spare_g26_tie/LO                stays low, so the gate is an AND
spare_g26_a21o  a21o   X        eco_read_value3_n               inverted read value of bit 3 with HELD
_23957_         logic  A2       eco_read_value3_n               read data register of bit 3 loads the new value

# Read ID bit 1 (g35, 11 um from the ID decode)
spare_g35_a21o  a21o   A1       _24203_/Y                       read of ID, which sets the other ones of ID
spare_g35_a21o  a21o   A2       _24203_/Y                       same net, so the gate is an OR
spare_g35_a21o  a21o   B1       _23905_/A1                      read value of bit 1 from the other registers
spare_g35_a21o  a21o   X        eco_read_value1                 ID reads 0x5AF70102
_23905_         logic  A1       eco_read_value1                 read data register of bit 1 loads the new value
