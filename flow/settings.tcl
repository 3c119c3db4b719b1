# Floorplan and scan settings, shared with check_floorplan.py

# outline
set core_utilization 0.53
set core_aspect 0.5
set core_margin_x 10.08
set core_margin_y 11.34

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
