# ==============================================================================
# ideal_func_clocks.tcl : function mode clocks left ideal after its constraints
# ==============================================================================
rename read_sdc read_sdc_as_given

# Each reading of the function mode constraints ends with the clocks of the
# current mode set ideal.
proc read_sdc {args} {
    uplevel 1 [list read_sdc_as_given {*}$args]
    if {[lrange $args 0 1] eq {-mode func}} { unset_propagated_clock [all_clocks] }
}
puts "edit: function mode clocks ideal after each reading of its constraints"
