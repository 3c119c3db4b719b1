# First global placement, which gives the scan flops their places for stitching
source [file dirname [info script]]/setup.tcl

remove_buffers
global_placement -density 0.6

save_stage place_first
