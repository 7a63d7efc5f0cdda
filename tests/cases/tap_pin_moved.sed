# ==============================================================================
# tap_pin_moved.sed : abstract with tap_data[24] one track east
# ==============================================================================
2s|.*|# tap_pin_moved.lef : zconv 4.0 abstract with tap_data[24] one M5 track east|
/^  PIN tap_data\[24\]$/,/^  END tap_data\[24\]$/s/RECT  126\.288 45\.5 126\.312 45\.9 ;/RECT  126.336 45.5 126.36 45.9 ;/
