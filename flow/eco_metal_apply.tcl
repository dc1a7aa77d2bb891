# Functional patch of a metal-only ECO, applied to the routed database
# Environment: ECO_PATCH (patch JSON of scripts/eco_patch.py), ECO_NETS (the
# nets whose pins change, written here), ECO_DB (read when no design is
# loaded), ECO_PATCHED_DB (written when set), ECO_SPARE_PREFIX (spare_),
# TCLLIBPATH (where tcllib's json package lies) and ECO_ALLOW_NEW_CELLS.

if {[info exists ::env(TCLLIBPATH)]} { lappend ::auto_path {*}$::env(TCLLIBPATH) }
if {[catch {package require json}]} {
    error "eco_metal_apply: tcllib's json package is not found; set TCLLIBPATH"
}

if {[ord::get_db_block] eq "NULL"} { read_db $::env(ECO_DB) }
set block [ord::get_db_block]
set db [ord::get_db]
set spare_prefix spare_
if {[info exists ::env(ECO_SPARE_PREFIX)]} { set spare_prefix $::env(ECO_SPARE_PREFIX) }

set channel [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $channel]]
close $channel
foreach field {edits new_nets new_cells} {
    if {![dict exists $patch $field]} { error "eco_metal_apply: $::env(ECO_PATCH) has no $field" }
}

# The database escapes brackets in names that were escaped identifiers in
# the netlist, and keeps them plain in the bits of buses.
proc find_object {kind name} {
    set block [ord::get_db_block]
    set object [$block find$kind $name]
    if {$object eq "NULL"} {
        set object [$block find$kind [regsub -all {([][])} $name {\\\1}]]
    }
    return $object
}

# A metal-only change takes no new cell. ECO_ALLOW_NEW_CELLS=1 lets one
# through, placed where the patch says, only so that a check of the frozen
# layout can be shown to catch it.
set new_cells [dict get $patch new_cells]
if {[llength $new_cells] > 0} {
    set names [lmap cell $new_cells {dict get $cell instance}]
    if {![info exists ::env(ECO_ALLOW_NEW_CELLS)] || $::env(ECO_ALLOW_NEW_CELLS) ne "1"} {
        error "eco_metal_apply: the patch adds [llength $new_cells] cells ([join $names {, }]), and a metal-only ECO takes spares alone"
    }
    set units [$block getDbUnitsPerMicron]
    foreach cell $new_cells {
        set master [$db findMaster [dict get $cell master]]
        if {$master eq "NULL"} { error "eco_metal_apply: no master [dict get $cell master]" }
        set inst [odb::dbInst_create $block $master [dict get $cell instance]]
        $inst setLocation [expr {round([dict get $cell x] * $units)}] [expr {round([dict get $cell y] * $units)}]
        $inst setPlacementStatus PLACED
        puts "eco_metal_apply: added [dict get $cell instance] ([dict get $cell master]), as ECO_ALLOW_NEW_CELLS allows"
    }

    # the new cells to free sites, every other cell held
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $names || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    set fill_masters [lsort -unique [lmap inst $held {
        expr {[string match sg13g2_fill_* [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : [continue]}
    }]]
    foreach inst $held { $inst setPlacementStatus PLACED }
    remove_fillers
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $names || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    filler_placement $fill_masters
}

# new nets
foreach name [dict get $patch new_nets] {
    if {[find_object Net $name] ne "NULL"} { error "eco_metal_apply: new net $name exists already" }
    odb::dbNet_create $block $name
}

# Each edit moves one pin from the net that the patch expects to find there
# ("" for an open pin) to its new net. Outputs of other cells than spares
# may only be taken from open, but for the old driver of a rectified net,
# which moves to the net the patch names for it.
set rectified_drivers {}
if {[dict exists $patch rectified]} {
    foreach item [dict get $patch rectified] {
        dict set rectified_drivers "[dict get $item driver]/[dict get $item pin]" [dict get $item old_net]
    }
}
set touched {}
set edits [dict get $patch edits]
foreach edit $edits {
    set inst_name [dict get $edit instance]
    set pin [dict get $edit pin]
    set from [dict get $edit from]
    set to [dict get $edit to]
    set inst [find_object Inst $inst_name]
    if {$inst eq "NULL"} { error "eco_metal_apply: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_metal_apply: $inst_name has no pin $pin" }
    set net [$iterm getNet]
    set current ""
    if {$net ne "NULL"} { set current [$net getName] }
    if {$current ne $from && $current ne [regsub -all {([][])} $from {\\\1}]} {
        error "eco_metal_apply: $inst_name/$pin is on net '$current', and the patch expects '$from'"
    }
    if {[$iterm getIoType] eq "OUTPUT" && $from ne "" && ![string match "${spare_prefix}*" [$inst getName]]} {
        set key "$inst_name/$pin"
        if {![dict exists $rectified_drivers $key] || [dict get $rectified_drivers $key] ne $to} {
            error "eco_metal_apply: the patch moves output $inst_name/$pin, which is no spare's"
        }
    }
    set target [find_object Net $to]
    if {$target eq "NULL"} { error "eco_metal_apply: net $to of $inst_name/$pin does not exist" }

    # Spares and their ties are dont_touch, which also bars their pins from
    # moving, so the flag is lifted for the edit and set again after it.
    set held {}
    foreach object [list $inst $net $target] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$net ne "NULL"} {
        $iterm disconnect
        dict set touched [$net getName] $net
    }
    $iterm connect $target
    dict set touched [$target getName] $target
    foreach object $held { $object setDoNotTouch 1 }
}

# Nets whose pins changed lose their wires, for the router to draw again.
set listing [open $::env(ECO_NETS) w]
set removed 0
foreach name [lsort [dict keys $touched]] {
    puts $listing $name
    set wire [[dict get $touched $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
close $listing
puts "eco_metal_apply: [llength $edits] edits, [llength [dict get $patch new_nets]] new nets, [dict size $touched] nets with changed pins, $removed wires removed, [dict size $rectified_drivers] rectified nets"

if {[info exists ::env(ECO_PATCHED_DB)]} { write_db $::env(ECO_PATCHED_DB) }
