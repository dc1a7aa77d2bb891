# After the first global placement: bands released, scan chains stitched

# The bands have set where each unit lies. Repair and legalization work
# without them, so that buffers can sit beside the cells they serve.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

source [file join [file dirname [info script]] scan_stitch.tcl]
