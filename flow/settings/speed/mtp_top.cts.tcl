# ============================================================================
# mtp_top.cts.tcl   release 4.0 top clock trees and buffer branch
# ============================================================================

source flow/settings/mtp_top.cts.tcl

# Buffer clock. The readout buffers' clock pins get their own branch, as in
# release 3.0, which reaches them this far ahead of the mean arrival of the
# top's registers at the slow corner (Lenana-MTP Specification, section
# 16.4, derives the window).
set sram_clock_pins        {A_CLK A_BIST_CLK}
set sram_clock_lead        0.80
set sram_clock_tolerance   0.20
set sram_clock_buffer      sg13g2_buf_16
set sram_clock_delay       sg13g2_dlygate4sd1_1
set sram_clock_routed_gain 0.21

# Sector trunk. Each sector clock pin leads the top's registers by the
# release 4.0 sector's own mean register insertion at slow, which the
# sector's flow measures on its final parasitics.
proc sector_insertion {path} {
    if {![file exists $path]} {
        error "sector insertion: $path is missing"
    }
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -line {^insertion_ns\s+([0-9.]+)$} $text -> value]} {
        error "sector insertion: $path gives no insertion_ns"
    }
    return $value
}
# The trunk is built to the latest register of the sector's view (1.97 ns
# at slow), which leaves each pin about 0.5 ns further ahead than the
# mean insertion asks. A trim step moved a pin by 0.24 to 0.34 ns with
# sg13g2_buf_2 and with sg13g2_buf_1 alike, over a window of 0.20 ns, so
# the window is 0.30 ns wide and flat timing across both levels judges
# the result.
set sector_clock_offset    [sector_insertion $::env(SECTOR_INSERTION)]
set sector_clock_tolerance 0.15
set sector_clock_delay     sg13g2_buf_1

set clock_trim             0.10
set clock_trim_rounds      5
