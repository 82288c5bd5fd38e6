# Session log of the typical timing model that also read the slow cells

# Add a slow Liberty file to the files read
0,/^reading /s|^reading .*|&\nreading /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib|
