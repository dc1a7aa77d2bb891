# Pins by edge: sample bus south, AXI ports north, clocks, resets and test west

source [file join [file dirname [info script]] geometry.tcl]

# sample bus: channel c under its slice column, adc_strobe at the middle
set column_width [expr {($core_x1 - $core_x0) / 64.0}]
set bit_pitch [expr {$column_width / 12.0}]
for {set channel 0} {$channel < 64} {incr channel} {
    for {set bit 0} {$bit < 12} {incr bit} {
        set x [expr {$core_x0 + $channel * $column_width + ($bit + 0.5) * $bit_pitch}]
        place_pin -pin_name "adc_data\[[expr {12 * $channel + $bit}]\]" -layer Metal2 -location [list $x 0] -force_to_die_boundary
    }
}
place_pin -pin_name adc_strobe -layer Metal2 -location [list [expr {$core_x0 + 32 * $column_width}] 0] -force_to_die_boundary

# register port in the slot west of the FIFO pair, event stream east of it
set lite_pins {}
foreach pattern {s_axil_awaddr* s_axil_awvalid s_axil_awready s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_wready
                 s_axil_bresp* s_axil_bvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_arready s_axil_rdata*
                 s_axil_rresp* s_axil_rvalid s_axil_rready} {
    lappend lite_pins {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}
set stream_pins [concat [lsort -dictionary [lmap port [get_ports m_axis_tdata*] {get_name $port}]] m_axis_tvalid m_axis_tready]
foreach {pins x0 x1} [list $lite_pins $lite_x0 $lite_x1 $stream_pins $stream_x0 $stream_x1] {
    set pitch [expr {($x1 - $x0) / [llength $pins]}]
    set x [expr {$x0 + $pitch / 2}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer Metal2 -location [list $x $die_y1] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# west edge: clocks at the middle band, resets and test pins beside them
set west_pins {}
foreach chain {0 1 2 3} { lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]" }
lappend west_pins scan_en test_mode core_rst_n core_clk fabric_clk fabric_rst_n
foreach chain {4 5 6 7} { lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]" }
set pitch 20.16
set y [expr {($middle_y0 + $middle_y1) / 2 - $pitch * ([llength $west_pins] - 1) / 2}]
foreach pin $west_pins {
    place_pin -pin_name $pin -layer Metal3 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
}
