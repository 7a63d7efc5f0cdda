# ==============================================================================
# spare_missing_cluster.tcl : every cell of spare cluster 05 removed
# ==============================================================================
set missing_cluster 05

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {![string match spare_c${missing_cluster}_* [$inst getName]]} continue
    odb::dbInst_destroy $inst
    incr removed
}
if {!$removed} { error "no cell of spare cluster $missing_cluster" }
puts "edit: $removed cells of spare cluster $missing_cluster removed"
