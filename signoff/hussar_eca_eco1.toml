# Hussar-ECA late change 1: release 1.3 with the err_frame clear, as a metal-only ECO on its routed layout
include = "signoff/hussar_eca.limits.toml"
name = "hussar_eca_eco1"
design = "build/eco1/design.json"

# The synthesized netlist is that of the patched RTL, which the ECO's comparison holds equal to 1.3's outside the
# err_frame register's cone.
[files]
synth = "build/eco1/synth/hussar_eca.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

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
files = ["build/eco1/src/tb/hussar_eca_tb.sv"]
plusargs = ["+test=phases +cases=build/eco1/src/tests/cases", "+test=phases2 +cases=build/eco1/src/tests/cases",
    "+test=phases3 +cases=build/eco1/src/tests/cases", "+test=phases4 +cases=build/eco1/src/tests/cases"]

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

# The ECO changes only wiring on Metal1 to Metal3 with Via1 and Via2 of 1.3's final layout from the base build: every
# cell, the clock tree, the pins and every mask from Via3 up stay as they are. 1.3 itself keeps release 1.0's outline,
# pins and TopMetal1 straps, which its own configuration judges.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["TopMetal1", "TopVia1", "Metal5", "Via4", "Metal4", "Via3"]
reason = "late change 1 is a metal-only ECO on release 1.3, whose base layers and upper masks are already made"

# No cell is added, removed, moved or resized. The patch changes 16 nets (6 new ones, 7 that gain or lose a pin
# and the tie nets of 3 clusters), and the ceiling leaves room for two spare buffers of timing repair.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

# The outline is fixed at RTL freeze (the plan, section Floorplan), and the layout keeps it exactly: the die is 4725
# sites by 300 rows, twice as wide as tall, and the core leaves 28 sites and 3 rows free on each side.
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

# The patched testbench catches a clear that acts one edge late.
[[fault]]
name = "eco1_clear_late"
patch = "eco/eco1/faults/clear_late.patch"
fails = "bench"

# So does the RTL without the clear, as 1.3 has it.
[[fault]]
name = "eco1_no_clear"
patch = "eco/eco1/faults/no_clear.patch"
fails = "bench"

# The comparison stops on a changed cone that the change does not touch, after a new synthesis of the copy.
[[fault]]
name = "eco1_compare_unrelated_cone"
patch = "eco/eco1/faults/unrelated_cone.patch"
command = "make eco1-compare-fresh"
says = "FAIL  function"
needs = ["build/flow/synth/hussar_eca.v", "build/eco1/src/applied"]

# The patch script stops when its gates do not give the new next state.
[[fault]]
name = "eco1_patch_wrong_gate"
patch = "eco/eco1/faults/wrong_gate.patch"
command = "make eco1-patch-check"
says = "does not give the new next state"
needs = ["build/flow/synth/hussar_eca.v", "build/eco1/synth/hussar_eca.v", "build/flow/final.v", "build/flow/final.def",
    "build/flow/reports/spares.txt"]

# The edit stops on a changed net with wiring on a held layer (the accept net runs on Metal4 and Metal5).
[[fault]]
name = "eco1_edit_held_layer"
build = "sed -i 's/ _26530_ / _01484_ /' build/eco1/reports/edits.txt"
command = "make eco1-edit-check"
says = "has wiring on the held layer"
needs = ["build/flow/final.odb", "build/eco1/reports/edits.txt"]

# The spare check accepts exactly the used spares of the record.
[[fault]]
name = "eco1_used_spare_moved"
build = "make layout-fault-plant LAYOUT_FAULT=used_spare_moved CHECK_LAYOUT=build/eco1/final CHECK_USED_SPARES=build/eco1/reports/used_spares.txt"
command = "make layout-check-spares CHECK_LAYOUT=build/eco1/final CHECK_USED_SPARES=build/eco1/reports/used_spares.txt"
says = "used spares away from their listed place"
needs = ["build/eco1/final.def", "build/eco1/reports/used_spares.txt", "build/flow/reports/spares.txt"]

[[fault]]
name = "eco1_used_spare_missing"
build = "make layout-fault-plant LAYOUT_FAULT=used_spare_missing CHECK_LAYOUT=build/eco1/final CHECK_USED_SPARES=build/eco1/reports/used_spares.txt"
command = "make layout-check-spares CHECK_LAYOUT=build/eco1/final CHECK_USED_SPARES=build/eco1/reports/used_spares.txt"
says = "used spares missing from COMPONENTS"
needs = ["build/eco1/final.def", "build/eco1/reports/used_spares.txt", "build/flow/reports/spares.txt"]

[[fault]]
name = "eco1_used_spare_unlisted"
build = "make layout-fault-plant LAYOUT_FAULT=used_spare_unlisted CHECK_LAYOUT=build/eco1/final CHECK_USED_SPARES=build/eco1/reports/used_spares.txt"
command = "make layout-check-spares CHECK_LAYOUT=build/eco1/final CHECK_USED_SPARES=build/eco1/reports/used_spares.txt"
says = "spares on logic nets that the record of used spares lacks"
needs = ["build/eco1/final.def", "build/eco1/reports/used_spares.txt", "build/flow/reports/spares.txt"]
