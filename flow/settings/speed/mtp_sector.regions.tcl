# ============================================================================
# mtp_sector.regions.tcl   release 4.0 sector placement regions
# ============================================================================

# The channel between the bank rows runs from 211.68 to 468.72 um on whole
# rows. Each bank's read registers stand on the two rows along its pins,
# each beside its own output pin. Each lane's crossbar registers and its
# interpolator take one half of the rows between, over the east bank pair
# and next to the sorter: the bank data cross the strip into the lane
# registers through the bank select alone, and every multiply of the
# interpolator starts and ends inside its region.
set lane_rows             {219.24 340.20 461.16}
set lane_span             {1440.00 2240.00}

lassign $lane_span lane_west lane_east
lassign $lane_rows lane_south lane_middle lane_north

# Read registers at their pins: register, first bit, macro and pin
set pin_registers {
    bank_data   0 u_bank0.u_macro A_DOUT
    bank_data  64 u_bank1.u_macro A_DOUT
    bank_data 128 u_bank2.u_macro A_DOUT
    bank_data 192 u_bank3.u_macro A_DOUT
}

# name   box {x0 y0 x1 y1}   members
set place_regions [list \
    lane0      [list $lane_west $lane_south  $lane_east $lane_middle] \
               {{u_read_crossbar.lane_cell 0 63} {u_read_crossbar.lane_payload 0 24} {u_read_crossbar.lane_tile 0 2}
                {u_read_crossbar.lane_valid 0 0} u_interp0.*} \
    lane1      [list $lane_west $lane_middle $lane_east $lane_north] \
               {{u_read_crossbar.lane_cell 64 127} {u_read_crossbar.lane_payload 25 49} {u_read_crossbar.lane_tile 3 5}
                {u_read_crossbar.lane_valid 1 1} u_interp1.*} \
]
