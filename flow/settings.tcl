# Floorplan and scan settings, shared with check_floorplan.py

# outline
# The die is twice as wide as tall and a whole number of sites (0.48 um) and rows (3.78 um) on each side: 4725 sites
# by 300 rows, 2268.00 x 1134.00 um. The core keeps three rows free to the north and south, and 28 sites to the east
# and west, the whole sites that gave 53% starting utilization at RTL freeze (the plan, section Floorplan). The
# outline is fixed from then on, so the floorplan stops on any other core, and a smaller netlist starts lower.
set die_sites 4725
set die_rows 300
set core_margin_rows 3
set core_margin_sites 28
set frozen_core {13.44 11.34 2254.56 1122.66}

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

# register copies
# A flop output may drive 24 sinks, counted through buffers, delay cells and inverters. The clone stage copies every
# flop over 20 and gives each copy 20 at most, and it copies only flops with a reset.
set fanout_limit 24
set clone_group_limit 20
