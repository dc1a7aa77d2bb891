# Timing model of the finished layout at one corner

foreach library $::env(LIBS) { read_liberty $library }
read_db $::env(DB)
read_spef $::env(SPEF)

# OpenROAD's write_timing_model counts a clock port's driving cell into
# every arc, so the model is made without it and the top times its own
# driver. write_sdc gives each port's driving cell a line of its own.
set source [open $::env(SDC)]
set lines [split [read $source] "\n"]
close $source
set clock_ports {}
foreach line $lines {
    if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $line -> port]} { lappend clock_ports $port }
}
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {![llength $clock_ports] || $dropped != [llength $clock_ports]} {
    error "write_liberty: $dropped driving cells dropped for the clock ports {$clock_ports} of $::env(SDC)"
}
set target [open $::env(MODEL_SDC) w]
puts $target [join $kept "\n"]
close $target
read_sdc $::env(MODEL_SDC)

write_timing_model -library_name evp_$::env(CORNER) -cell_name evp $::env(LIBERTY)
