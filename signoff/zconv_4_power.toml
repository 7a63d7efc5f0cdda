# ==============================================================================
# zconv_4_power.toml : bump sites as sign-off power sources
# ==============================================================================
# Made from the flow settings by flow/zconv/bumps.tcl (make power-sources-4.0).

[power]
sources.VDD = [
    ["M9", 23.080, 19.667],
    ["M9", 23.080, 25.000],
    ["M9", 23.080, 30.333],
    ["M9", 31.080, 19.667],
    ["M9", 31.080, 25.000],
    ["M9", 31.080, 30.333],
    ["M9", 71.080, 19.667],
    ["M9", 71.080, 25.000],
    ["M9", 71.080, 30.333],
    ["M9", 79.080, 19.667],
    ["M9", 79.080, 25.000],
    ["M9", 79.080, 30.333],
    ["M9", 119.080, 19.667],
    ["M9", 119.080, 25.000],
    ["M9", 119.080, 30.333],
    ["M9", 127.080, 19.667],
    ["M9", 127.080, 25.000],
    ["M9", 127.080, 30.333],
    ["M9", 167.080, 19.667],
    ["M9", 167.080, 25.000],
    ["M9", 167.080, 30.333],
    ["M9", 175.080, 19.667],
    ["M9", 175.080, 25.000],
    ["M9", 175.080, 30.333],
    ["M9", 223.080, 19.667],
    ["M9", 223.080, 25.000],
    ["M9", 223.080, 30.333],
    ["M9", 231.080, 19.667],
    ["M9", 231.080, 25.000],
    ["M9", 231.080, 30.333],
    ["M9", 23.080, 69.667],
    ["M9", 23.080, 75.000],
    ["M9", 23.080, 80.333],
    ["M9", 31.080, 69.667],
    ["M9", 31.080, 75.000],
    ["M9", 31.080, 80.333],
    ["M9", 71.080, 69.667],
    ["M9", 71.080, 75.000],
    ["M9", 71.080, 80.333],
    ["M9", 79.080, 69.667],
    ["M9", 79.080, 75.000],
    ["M9", 79.080, 80.333],
    ["M9", 119.080, 69.667],
    ["M9", 119.080, 75.000],
    ["M9", 119.080, 80.333],
    ["M9", 23.080, 119.667],
    ["M9", 23.080, 125.000],
    ["M9", 23.080, 130.333],
    ["M9", 31.080, 119.667],
    ["M9", 31.080, 125.000],
    ["M9", 31.080, 130.333],
    ["M9", 71.080, 119.667],
    ["M9", 71.080, 125.000],
    ["M9", 71.080, 130.333],
    ["M9", 79.080, 119.667],
    ["M9", 79.080, 125.000],
    ["M9", 79.080, 130.333],
    ["M9", 119.080, 119.667],
    ["M9", 119.080, 125.000],
    ["M9", 119.080, 130.333],
]
sources.VSS = [
    ["M9", 43.080, 19.667],
    ["M9", 43.080, 25.000],
    ["M9", 43.080, 30.333],
    ["M9", 51.080, 19.667],
    ["M9", 51.080, 25.000],
    ["M9", 51.080, 30.333],
    ["M9", 99.080, 19.667],
    ["M9", 99.080, 25.000],
    ["M9", 99.080, 30.333],
    ["M9", 107.080, 19.667],
    ["M9", 107.080, 25.000],
    ["M9", 107.080, 30.333],
    ["M9", 147.080, 19.667],
    ["M9", 147.080, 25.000],
    ["M9", 147.080, 30.333],
    ["M9", 155.080, 19.667],
    ["M9", 155.080, 25.000],
    ["M9", 155.080, 30.333],
    ["M9", 195.080, 19.667],
    ["M9", 195.080, 25.000],
    ["M9", 195.080, 30.333],
    ["M9", 203.080, 19.667],
    ["M9", 203.080, 25.000],
    ["M9", 203.080, 30.333],
    ["M9", 243.080, 19.667],
    ["M9", 243.080, 25.000],
    ["M9", 243.080, 30.333],
    ["M9", 251.080, 19.667],
    ["M9", 251.080, 25.000],
    ["M9", 251.080, 30.333],
    ["M9", 43.080, 69.667],
    ["M9", 43.080, 75.000],
    ["M9", 43.080, 80.333],
    ["M9", 51.080, 69.667],
    ["M9", 51.080, 75.000],
    ["M9", 51.080, 80.333],
    ["M9", 99.080, 69.667],
    ["M9", 99.080, 75.000],
    ["M9", 99.080, 80.333],
    ["M9", 107.080, 69.667],
    ["M9", 107.080, 75.000],
    ["M9", 107.080, 80.333],
    ["M9", 43.080, 119.667],
    ["M9", 43.080, 125.000],
    ["M9", 43.080, 130.333],
    ["M9", 51.080, 119.667],
    ["M9", 51.080, 125.000],
    ["M9", 51.080, 130.333],
    ["M9", 99.080, 119.667],
    ["M9", 99.080, 125.000],
    ["M9", 99.080, 130.333],
    ["M9", 107.080, 119.667],
    ["M9", 107.080, 125.000],
    ["M9", 107.080, 130.333],
]
