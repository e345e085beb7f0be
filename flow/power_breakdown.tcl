# ============================================================================
# power_breakdown.tcl   power of every instance, clock pin share apart
# ============================================================================

# A sign-off run's power folder gives the views, the parasitics and the
# activity that its power figure was computed with, so the sum of this
# table equals that figure.
set power_dir $::env(POWER_DIR)
set out_dir   $::env(OUT_DIR)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
set spef $::env(SPEF_FILE)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc
namespace eval ::so {}
source $::env(ACTIVITY_FILE)

# ------------------------------------------------------- instance powers
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
set registers {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set name [string map {\\ {}} [get_full_name $inst]]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list $name $cell {*}[lrange $power 0 2]] \t]
    set lib_cell [$inst liberty_cell]
    if {$lib_cell ne "NULL" && [$lib_cell is_leaf] && [string match {*df*} $cell]} {
        lappend registers $inst
    }
}
close $table

# --------------------------------------------------- register clock pins
# With every register pin but the clock held still, a register's internal
# power is what its clock pin alone costs. The duties are read before any
# is set, since each change starts the activity propagation again.
set still {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} {
            continue
        }
        lappend still $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $still {
    sta::set_power_pin_activity $pin 0 $duty
}
set table [open $out_dir/register_clock.tsv w]
puts $table "instance\tclock_internal_w"
foreach inst $registers {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table "$name\t[lindex [sta::instance_power $inst [sta::cmd_scene]] 0]"
}
close $table

# ------------------------------------------------------------ connectivity
set table [open $out_dir/nets.tsv w]
puts $table "net\tdriver\tdriver_pin\tloads"
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver ""
    set driver_pin ""
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [string map {\\ {}} [[$iterm getInst] getName]]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set driver $inst
            set driver_pin $pin
        } else {
            lappend loads "$inst/$pin"
        }
    }
    puts $table [join [list [string map {\\ {}} [$net getName]] $driver $driver_pin [join $loads " "]] \t]
}
close $table
puts "power breakdown: [llength $registers] registers"
