# Picture of a layout for the documents, spare-cell clusters and the memory
# self-test marked
# Environment: LEFS (technology first), DEF, IMAGE

if {![gui::enabled]} {
  error "layout_image.tcl must run in openroad -gui, because highlighting needs the GUI"
}

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

# cluster bounds
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_c(\d+)_} [$inst getName] -> cluster]} {
    continue
  }
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $clusters $cluster]} {
    lassign [dict get $clusters $cluster] x0 y0 x1 y1
    set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                     [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set clusters $cluster $bounds
}

# A cluster is at most about 40 um across, a few pixels at 4 um a pixel, so
# each one gets a region 12 um larger on every side as its marker. The
# regions exist only in this session and are never written back.
set margin [ord::microns_to_dbu 12]
dict for {cluster bounds} $clusters {
  lassign $bounds x0 y0 x1 y1
  set region [odb::dbRegion_create $block spare_marker_$cluster]
  odb::dbBox_create $region [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                            [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# memory self-test: one marker around its cells, the 2 % farthest out on
# each side left out, since repair moves a few cells away from the fence
set test_xs {}
set test_ys {}
foreach inst [$block getInsts] {
  if {![string match {u_mbist.*} [string map {\\ ""} [$inst getName]]]} {
    continue
  }
  set box [$inst getBBox]
  lappend test_xs [$box xMin] [$box xMax]
  lappend test_ys [$box yMin] [$box yMax]
}
if {![llength $test_xs]} {
  error "layout_image.tcl: no cell of the memory self-test (u_mbist)"
}
set test_xs [lsort -integer $test_xs]
set test_ys [lsort -integer $test_ys]
set cut [expr {int(0.02 * [llength $test_xs])}]
set last [expr {[llength $test_xs] - 1 - $cut}]
set region [odb::dbRegion_create $block self_test_marker]
odb::dbBox_create $region [expr {[lindex $test_xs $cut] - $margin}] [expr {[lindex $test_ys $cut] - $margin}] \
                          [expr {[lindex $test_xs $last] + $margin}] [expr {[lindex $test_ys $last] + $margin}]

# display
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Highlight selected" visible true
set marked [select -type Region -name spare_marker_* -highlight 1]
if {$marked != [dict size $clusters]} {
  error "$marked of [dict size $clusters] spare-cell clusters highlighted"
}
puts "spare-cell clusters marked: $marked"
select -type Inst -name spare_c* -highlight 4
if {[select -type Region -name self_test_marker -highlight 2] != 1} {
  error "layout_image.tcl: the memory self-test is not marked"
}
puts "memory self-test marked"

# The viewer has no visible area of its own offscreen, so the die and a 5%
# margin are given as the area, or nothing is written.
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set border_x [expr {0.05 * ($die_x1 - $die_x0)}]
set border_y [expr {0.05 * ($die_y1 - $die_y0)}]
set area [list [expr {$die_x0 - $border_x}] [expr {$die_y0 - $border_y}] \
               [expr {$die_x1 + $border_x}] [expr {$die_y1 + $border_y}]]

file delete $::env(IMAGE)
save_image -area $area -resolution 4 $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  error "no picture written to $::env(IMAGE)"
}
