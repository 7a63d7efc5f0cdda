# ==============================================================================
# notch_short.sed : abstract with its notch one row shorter
# ==============================================================================
2s|.*|# notch_short.lef : zconv 4.0 abstract with the lower leg one row too high|
/^  OBS$/,/^  END$/s/ 45\.9 / 46.17 /g
