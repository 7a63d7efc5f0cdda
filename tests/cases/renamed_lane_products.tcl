# ==============================================================================
# renamed_lane_products.tcl : lane product registers under another name
# ==============================================================================
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regsub {^(u_lane[0-9]+)\.prod_} $name {\1.mult_} new]} {
        $inst rename $new
        incr renamed
    }
}
puts "edit: $renamed lane product registers renamed prod_ to mult_"
