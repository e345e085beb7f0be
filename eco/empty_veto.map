# ============================================================================
# empty_veto.map   change 2 wired onto release 1.2's spare cells
# ============================================================================
#
# One line a pin: instance, pin and the net that it takes. Names are the
# DEF's. Nets named eco2_* are new. A release cell listed here is re-pinned
# from its release net; every spare listed here is used, and its other
# spares keep their ties.

# ----------------------------------------------------------------------------
# EMPTY_VETO register, group 12
# ----------------------------------------------------------------------------

# u_control_port.lane_enable[2]. net5256 is high while the register holds
# (no LANE_ENABLE write and no reset), net2303 carries request data bit 2,
# and net2066 is the inverted sector reset. The reset enters D, as in every
# sector register, so RESET_B stays tied high.
spare_g12_inv0           A        net5256
spare_g12_inv0           Y        eco2_write
spare_g12_aoi220         A1       net5256
spare_g12_aoi220         A2       eco2_empty_veto
spare_g12_aoi220         B1       eco2_write
spare_g12_aoi220         B2       net2303
spare_g12_aoi220         Y        eco2_empty_veto_next_n
spare_g12_nor0           A        eco2_empty_veto_next_n
spare_g12_nor0           B        net2066
spare_g12_nor0           Y        eco2_empty_veto_next

# Clocked through the group's clock buffer from a branch of the core_clk
# tree with room, one level above the leaves, so that it has a leaf's
# arrival, and stitched into the chain between full_counter[1][13] and
# full_counter[1][11]
spare_g12_clkbuf0        A        clknet_5_11__f_core_clk
spare_g12_clkbuf0        X        eco2_empty_veto_clock
spare_g12_flop0          CLK      eco2_empty_veto_clock
spare_g12_flop0          D        eco2_empty_veto_next
spare_g12_flop0          SCD      u_control_port.full_counter\[1\]\[13\]
spare_g12_flop0          SCE      net1055
spare_g12_flop0          RESET_B  spare_g12_tie4
spare_g12_flop0          Q        eco2_empty_veto
u_control_port.full_counter\[1\]\[11\]$_DFFE_PP_  SCD  eco2_empty_veto

# Read-back: read data bit 2 gains EMPTY_VETO under change 1's LANE_ENABLE
# select (eco1_net8), gated as bits 1 and 0 are by a register hit outside
# a table read's return (eco1_net57, low when gated in), as
# next = old or (select and EMPTY_VETO and gate)
spare_g12_nand0          A        eco1_net8
spare_g12_nand0          B        eco2_empty_veto
spare_g12_nand0          Y        eco2_read_veto_n
spare_g12_inv1           A        net2627
spare_g12_inv1           Y        eco2_read_data2_release_n
spare_g12_oai0           A1       eco2_read_veto_n
spare_g12_oai0           A2       eco1_net57
spare_g12_oai0           B1       eco2_read_data2_release_n
spare_g12_oai0           Y        eco2_read_data2_next
spare_g12_buf0           A        eco2_read_data2_next
spare_g12_buf0           X        eco2_read_data2
u_control_port.ctl_rdata\[2\]$_DFF_P_  D  eco2_read_data2

# West to both lanes' veto gates, repeated by group 11's clock buffer
spare_g12_buf1           A        eco2_empty_veto
spare_g12_buf1           X        eco2_empty_veto_channel
spare_g11_clkbuf0        A        eco2_empty_veto_channel
spare_g11_clkbuf0        X        eco2_empty_veto_west

# ----------------------------------------------------------------------------
# Lane 0 empty station, groups 03 and 04
# ----------------------------------------------------------------------------

# Each station's quality field is zero when both of its NOR pairs are high.
# a21oi and o21ai with joined or tied inputs serve as NOR gates.
spare_g03_nor0           A        u_link_input.lane0_data\[20\]
spare_g03_nor0           B        u_link_input.lane0_data\[21\]
spare_g03_nor0           Y        eco2_lane0_inner_low
spare_g03_nor1           A        u_link_input.lane0_data\[22\]
spare_g03_nor1           B        u_link_input.lane0_data\[23\]
spare_g03_nor1           Y        eco2_lane0_inner_high
spare_g03_aoi0           A1       u_link_input.lane0_data\[44\]
spare_g03_aoi0           A2       u_link_input.lane0_data\[44\]
spare_g03_aoi0           B1       u_link_input.lane0_data\[45\]
spare_g03_aoi0           Y        eco2_lane0_middle_low
spare_g03_oai0           A1       u_link_input.lane0_data\[46\]
spare_g03_oai0           A2       u_link_input.lane0_data\[47\]
spare_g03_oai0           B1       spare_g03_tie4
spare_g03_oai0           Y        eco2_lane0_middle_high
spare_g03_aoi220         A1       eco2_lane0_inner_low
spare_g03_aoi220         A2       eco2_lane0_inner_high
spare_g03_aoi220         B1       eco2_lane0_middle_low
spare_g03_aoi220         B2       eco2_lane0_middle_high
spare_g03_aoi220         Y        eco2_lane0_inner_middle_set
spare_g04_nor0           A        u_link_input.lane0_data\[68\]
spare_g04_nor0           B        u_link_input.lane0_data\[69\]
spare_g04_nor0           Y        eco2_lane0_outer_low
spare_g04_nor1           A        u_link_input.lane0_data\[70\]
spare_g04_nor1           B        u_link_input.lane0_data\[71\]
spare_g04_nor1           Y        eco2_lane0_outer_high
spare_g04_nand0          A        eco2_lane0_outer_low
spare_g04_nand0          B        eco2_lane0_outer_high
spare_g04_nand0          Y        eco2_lane0_outer_set
spare_g03_nand0          A        eco2_lane0_inner_middle_set
spare_g03_nand0          B        eco2_lane0_outer_set
spare_g03_nand0          Y        eco2_lane0_empty
spare_g03_clkbuf0        A        eco2_lane0_empty
spare_g03_clkbuf0        X        eco2_lane0_empty_east

# ----------------------------------------------------------------------------
# Lane 1 empty station, groups 02 and 01
# ----------------------------------------------------------------------------

spare_g02_nor0           A        u_link_input.lane1_data\[20\]
spare_g02_nor0           B        u_link_input.lane1_data\[21\]
spare_g02_nor0           Y        eco2_lane1_inner_low
spare_g02_nor1           A        u_link_input.lane1_data\[22\]
spare_g02_nor1           B        u_link_input.lane1_data\[23\]
spare_g02_nor1           Y        eco2_lane1_inner_high
spare_g02_aoi0           A1       u_link_input.lane1_data\[44\]
spare_g02_aoi0           A2       u_link_input.lane1_data\[44\]
spare_g02_aoi0           B1       u_link_input.lane1_data\[45\]
spare_g02_aoi0           Y        eco2_lane1_middle_low
spare_g02_oai0           A1       u_link_input.lane1_data\[46\]
spare_g02_oai0           A2       u_link_input.lane1_data\[47\]
spare_g02_oai0           B1       spare_g02_tie4
spare_g02_oai0           Y        eco2_lane1_middle_high
spare_g02_aoi220         A1       eco2_lane1_inner_low
spare_g02_aoi220         A2       eco2_lane1_inner_high
spare_g02_aoi220         B1       eco2_lane1_middle_low
spare_g02_aoi220         B2       eco2_lane1_middle_high
spare_g02_aoi220         Y        eco2_lane1_inner_middle_set
spare_g01_nor0           A        u_link_input.lane1_data\[68\]
spare_g01_nor0           B        u_link_input.lane1_data\[69\]
spare_g01_nor0           Y        eco2_lane1_outer_low
spare_g01_nor1           A        u_link_input.lane1_data\[70\]
spare_g01_nor1           B        u_link_input.lane1_data\[71\]
spare_g01_nor1           Y        eco2_lane1_outer_high
spare_g01_nand0          A        eco2_lane1_outer_low
spare_g01_nand0          B        eco2_lane1_outer_high
spare_g01_nand0          Y        eco2_lane1_outer_set
spare_g02_nand0          A        eco2_lane1_inner_middle_set
spare_g02_nand0          B        eco2_lane1_outer_set
spare_g02_nand0          Y        eco2_lane1_empty
spare_g02_clkbuf0        A        eco2_lane1_empty
spare_g02_clkbuf0        X        eco2_lane1_empty_east

# ----------------------------------------------------------------------------
# Veto at address generation stage A, groups 09 and 10
# ----------------------------------------------------------------------------

# valid_next = valid and not (EMPTY_VETO and empty station)
spare_g09_inv0           A        _13815_
spare_g09_inv0           Y        eco2_lane0_valid_n
spare_g09_aoi0           A1       eco2_empty_veto_west
spare_g09_aoi0           A2       eco2_lane0_empty_east
spare_g09_aoi0           B1       eco2_lane0_valid_n
spare_g09_aoi0           Y        eco2_lane0_valid_next
g_lane\[0\].u_addr_gen.stage_a_valid$_SDFF_PP0_  D  eco2_lane0_valid_next

spare_g10_inv0           A        _13816_
spare_g10_inv0           Y        eco2_lane1_valid_n
spare_g10_aoi0           A1       eco2_empty_veto_west
spare_g10_aoi0           A2       eco2_lane1_empty_east
spare_g10_aoi0           B1       eco2_lane1_valid_n
spare_g10_aoi0           Y        eco2_lane1_valid_next
g_lane\[1\].u_addr_gen.stage_a_valid$_SDFF_PP0_  D  eco2_lane1_valid_next
