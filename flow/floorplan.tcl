# Before initialize_floorplan: scan flops and tie cells in, then the outline from their area
set flow_dir [file dirname [info script]]
source $flow_dir/scan_swap.tcl
source $flow_dir/ties.tcl
source $flow_dir/outline.tcl
