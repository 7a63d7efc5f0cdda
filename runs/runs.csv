run,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,note
r01-synth,c8e1492,synthesis,-17,,,,,10359,first full-size synthesis: 70342 cells; estimate misses 17 ps on the sout_valid port path
r02-place,6eddf72,placement,-47.5,,11,,,12103,first placement on the L at 53.2% without setup repair
r03-place,cf7c47d,placement,25.1,0,28.3,,,12148,setup repair at placement with a 10 ps margin; SLVT 8.6% of cells
