# ==============================================================================
# picture.tcl : picture of a zconv layout from its DEF
# ==============================================================================
source $::env(FLOW_DIR)/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
read_def $::env(PICTURE_DEF)

# cells and macros over the upper supply straps
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set area  [expr {[info exists ::env(PICTURE_AREA)] ? [list -area $::env(PICTURE_AREA)] : {}}]
save_image -width $width {*}$area \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(PICTURE)
