# SETUP REPAIR AFTER LEGALIZATION
# The stock placement stage repairs only slew and capacitance, so its buffers on long nets
# (the write data to the outer way macros) stay at RVT and minimum size. One setup repair
# on placement parasitics sizes them and the cells before them, then cells are legalized again.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
