# ============================================================================
# timing_view.tcl   sector Liberty view at one corner
# ============================================================================

# One corner is loaded in each session. With several, the fast view took
# the slow corner's clock to output and hid hold misses at the top.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)

# ------------------------------------------------------------- constraints
# The model would count the port driving cell into every arc, so the
# constraints are copied without their set_driving_cell lines, and each
# sourced file with them.
set view_dir $::env(OUT_DIR)/views_$::env(VIEW_CORNER)
file mkdir $view_dir

proc strip_driving_cells {path view_dir} {
    set input [open $path]
    set lines [split [read $input] \n]
    close $input
    set copy $view_dir/[file tail $path]
    set output [open $copy w]
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            continue
        }
        if {[regexp {^(\s*source\s+)(constraints/\S+)\s*$} $line -> head sourced]} {
            set line $head[strip_driving_cells $sourced $view_dir]
        }
        puts $output $line
    }
    close $output
    return $copy
}

set ::clock_tree_built 1
read_sdc [strip_driving_cells $::env(SDC_FILE) $view_dir]

# ------------------------------------------------------------- parasitics
# The extraction rules are nominal. Sign-off times the slow corner with
# their capacitance times 1.12 and the fast one times 0.88, so each view
# reads a copy of the SPEF with its capacitances scaled alike.
proc scaled_spef {path scale copy} {
    set input [open $path]
    set output [open $copy w]
    set in_cap 0
    while {[gets $input line] >= 0} {
        if {[string match {\*D_NET *} $line] || ($in_cap && [string index $line 0] ne "*")} {
            if {[regexp {^(.*\s)(\S+)$} $line -> head value]} {
                set line $head[expr {$value * $scale}]
            }
        } elseif {$line eq "*CAP"} {
            set in_cap 1
        } elseif {[string index $line 0] eq "*"} {
            set in_cap 0
        }
        puts $output $line
    }
    close $input
    close $output
    return $copy
}

read_spef [scaled_spef $::env(SPEF_FILE) $::env(VIEW_CAP_SCALE) $view_dir/final.spef]

# ------------------------------------------------------------------- write
set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
    $::env(OUT_DIR)/$::env(DESIGN)_$corner.lib
