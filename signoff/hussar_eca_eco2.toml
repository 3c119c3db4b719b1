# Hussar-ECA late change 2: release 1.4 with the output gain, as an all-layer functional ECO on its routed layout
include = "signoff/hussar_eca.limits.toml"
name = "hussar_eca_eco2"
design = "build/eco2/design.json"

# The synthesized netlist is that of the patched RTL, which the ECO's comparison holds equal to 1.4's outside the
# cones of the output register, the buffer entries and the gain register.
[files]
synth = "build/eco2/synth/hussar_eca.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

# The flow builds with the kit's own LEF, whose via rules the layout uses.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The fast corner times the macros with the kit's -55 C views, the only fast SRAM views it has.

# The sign-off's macro power weighs each macro clock edge by the share of cycles in which each enable is high, as if
# they were independent, and misses most of the power of memories whose clock is gated by the access. The power
# budget (scripts/power_budget.py, make power-budget) counts each memory's reads, writes and idle edges from the
# run's activity at their Liberty energies, and these add the counted power less the reported one, averaged over the
# instances of each cell, so that the power figure and the IR analysis carry it. Derived from run 019 of release 1.2,
# and equal to what run 022's activity gives; every instance gets its cell's average, up to 1.05 mW off at u_lb3_ram.
[power]
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 2.31
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 1.97

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after the floorplan"

# Stalls of one to three cycles at every beat of a line and in every rotation of the line buffers, from the main
# testbench with the phases cases
[[extra_bench]]
top = "hussar_eca_tb"
files = ["build/eco2/src/tb/hussar_eca_tb.sv"]
plusargs = ["+test=phases +cases=build/eco2/src/tests/cases", "+test=phases2 +cases=build/eco2/src/tests/cases",
    "+test=phases3 +cases=build/eco2/src/tests/cases", "+test=phases4 +cases=build/eco2/src/tests/cases"]

# The outside reset clears both stages of the synchronizer at once, and only its second stage releases the block.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stages"]
modes = ["func"]
reason = "outside reset, asserted at once and released through the two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer, so the tester drives the reset directly while shifting"

# The ECO adds cells in free sites of 1.4's final layout from the base build, on every layer up to Metal5. The pins,
# the outline and the TopMetal1 straps stay as they are.
[frozen]
start = "build/eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "late change 2 is an all-layer ECO on release 1.4, whose pins, outline and top straps are fixed"


# Faults of the output gain, each caught by the patched testbench
[[fault]]
name = "eco2_saturation_missing"
patch = "eco/eco2/faults/saturation_missing.patch"
fails = "bench"

[[fault]]
name = "eco2_gain_early"
patch = "eco/eco2/faults/gain_early.patch"
fails = "bench"

[[fault]]
name = "eco2_gain_not_reset"
patch = "eco/eco2/faults/gain_not_reset.patch"
fails = "bench"

[[fault]]
name = "eco2_bit3_shift"
patch = "eco/eco2/faults/bit3_shift.patch"
fails = "bench"

[[fault]]
name = "eco2_gain_on_header"
patch = "eco/eco2/faults/gain_on_header.patch"
fails = "bench"

[[fault]]
name = "eco2_gain_on_echo"
patch = "eco/eco2/faults/gain_on_echo.patch"
fails = "bench"

[[fault]]
name = "eco2_buffer_only"
patch = "eco/eco2/faults/buffer_only.patch"
fails = "bench"

[[fault]]
name = "eco2_direct_only"
patch = "eco/eco2/faults/direct_only.patch"
fails = "bench"

# The ECO places 263 new cells from the new synthesis and up to 16 buffers of its timing repair in free sites, and
# the six renamed spares count as added too; only fill gives way, so no start cell moves and none is resized. The ECO's own rule allows 1% of 1.4's 41,717
# placed cells to move, each by legalization beside a new cell. Fill taken out under the new cells and put back is not
# a start cell.
[[goal]]
figure = "cells_added"
max = 300

# The six spare flops that hold the gain keep their cell, place and connections to the clock and the chain, but
# take the gain register's names, so the sign-off counts them as six cells removed and six added. No other cell is
# removed: the ECO's record checks every start cell by place and size and lists the renamed spares.
[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "cells_moved"
max = 417

[[goal]]
figure = "cells_resized"
max = 0

# The patch's nets, those with Metal1, Via1 or Metal2 over or within a micron of a new cell, and the held nets that
# the route had to let go
[[goal]]
figure = "nets_rerouted"
max = 600

# The outline is 1.3's, which the ECO keeps exactly.
[[goal]]
figure = "core_width_um"
min = 2241.12
max = 2241.12

[[goal]]
figure = "core_height_um"
min = 1111.32
max = 1111.32

[[goal]]
figure = "die_width_um"
min = 2268.0
max = 2268.0

[[goal]]
figure = "die_height_um"
min = 1134.0
max = 1134.0

# Faults of the ECO's own steps and checks. Those of 1.3's checks stand in its own configuration.

# The comparison stops on a changed cone that the change does not touch, after a new synthesis of the copy.
[[fault]]
name = "eco2_compare_unrelated_cone"
patch = "eco/eco2/faults/unrelated_cone.patch"
command = "make eco2-compare-fresh"
says = "FAIL  function"
needs = ["build/eco1/synth/hussar_eca.v", "build/eco2/src/applied"]

# The record fails a layout in which a clock tree buffer has moved.
[[fault]]
name = "eco2_record_clock_moved"
build = "make eco2-record-fault"
command = "make eco2-record-check"
says = "clock tree cells moved, resized or removed"
needs = ["build/eco1/final.def", "build/eco2/final.def", "build/eco2/reports/edit.txt", "build/eco2/reports/patch.txt",
    "build/eco2/reports/used_spares.txt", "build/eco2/flow/changed_nets.txt", "build/eco2/flow/2_route_released.txt",
    "build/flow/reports/spares.txt"]

# The spare check accepts exactly the used spares of the record, late change 1's and the renamed flops.
[[fault]]
name = "eco2_used_spare_moved"
build = "make layout-fault-plant LAYOUT_FAULT=used_spare_moved CHECK_LAYOUT=build/eco2/final CHECK_USED_SPARES=build/eco2/reports/used_spares.txt"
command = "make layout-check-spares CHECK_LAYOUT=build/eco2/final CHECK_USED_SPARES=build/eco2/reports/used_spares.txt"
says = "used spares away from their listed place"
needs = ["build/eco2/final.def", "build/eco2/reports/used_spares.txt", "build/flow/reports/spares.txt"]

[[fault]]
name = "eco2_used_spare_unlisted"
build = "make layout-fault-plant LAYOUT_FAULT=used_spare_unlisted CHECK_LAYOUT=build/eco2/final CHECK_USED_SPARES=build/eco2/reports/used_spares.txt"
command = "make layout-check-spares CHECK_LAYOUT=build/eco2/final CHECK_USED_SPARES=build/eco2/reports/used_spares.txt"
says = "spares on logic nets that the record of used spares lacks"
needs = ["build/eco2/final.def", "build/eco2/reports/used_spares.txt", "build/flow/reports/spares.txt"]
