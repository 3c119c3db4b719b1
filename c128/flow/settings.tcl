# Floorplan and scan settings, shared with check_floorplan.py

# outline
# The die is twice as wide as tall on 1.3's grid, a whole number of units of 63 sites (0.48 um) by 4 rows (3.78 um):
# 87 units, 5481 sites by 348 rows, 2630.88 x 1315.44 um. The core keeps 1.3's three rows free to the north and
# south, and equal whole-site margins on the east and west, chosen at the derivative's RTL freeze for 53.0% starting
# utilization (the plan, section Derivative C128). The floorplan stops on any other core.
set die_sites 5481
set die_rows 348
set core_margin_rows 3
set core_margin_sites 12
set frozen_core {5.76 11.34 2625.12 1304.10}

# macros
set macro_halo 20.0
set macro_gap 40.0
set spine_gap 20.0
# rows4: 1.3's four rows with the spine gap; rows3: three rows in the order of the data flow
set memory_arrangement rows4
set middle_gap 240.0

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

# spare cells
# Clusters stand on a triangular grid over the standard-cell area, and every row position must have a spare of each
# kind within spare_reach. Centres 138 um apart, in rows 119.5 um apart, leave no point more than 80 um from a
# centre, and each cell of a cluster lies within 17 um of its centre.
set spare_pattern spare_*
set spare_pitch 138.0
set spare_centre_reach 80.0
set spare_reach 100.0
# kind, cell and count of each cluster, with the cells of the lower row first
set spare_kinds {
    flop  sg13g2_sdfrbpq_1 1
    buf   sg13g2_buf_8     1
    mux   sg13g2_mux2_1    1
    xor   sg13g2_xor2_1    1
    inv   sg13g2_inv_2     2
    nand  sg13g2_nand2_2   2
    nor   sg13g2_nor2_2    2
    aoi   sg13g2_a21oi_1   1
    oai   sg13g2_o21ai_1   1
}

# reset tree
# The kit's Liberty allows a fanout of 8, so leaves drive 8 resets at most and no buffer more than 8 others. All
# sinks sit at the same depth, and the cells go from strong at the root to small at the leaves.
set reset_fanout_limit 8
set reset_cells {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
