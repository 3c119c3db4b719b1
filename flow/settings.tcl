# Floorplan and scan settings, shared with check_floorplan.py

# outline
# The die is twice as wide as tall and a whole number of sites (0.48 um) and rows (3.78 um) on each side: 4725 sites
# by 300 rows, 2268.00 x 1134.00 um. The core keeps three rows free to the north and south, and takes the width in
# whole sites, equal on both sides, that gives 53% starting utilization (the plan, section Floorplan).
set die_sites 4725
set die_rows 300
set core_margin_rows 3
set core_utilization 0.53

# macros
set macro_halo 20.0
set macro_gap 40.0
set spine_gap 20.0

# pins
set north_pin_limit 660.0
set side_pin_layer Metal3
set side_pin_pitch 3.36
set north_pin_layer Metal2
set north_pin_pitch 4.8
set north_pin_start 40.32

# routing
set signal_layers Metal2-Metal5

# scan
set scan_chains 8
