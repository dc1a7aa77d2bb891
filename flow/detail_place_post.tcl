# After detailed placement: spare cells into free sites

# Put in after global placement, spares moved cells aside and the clock
# tree came out 0.7 mW heavier at full load. Here no placed cell moves.
source [file join [file dirname [info script]] spares.tcl]
