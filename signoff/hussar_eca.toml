# Hussar-ECA, the 140 MHz part (flat block)
include = "signoff/hussar_eca.limits.toml"
design = "build/p140/design.json"

# The part is built in a tree of its own (p140/p140.mk), whose builds lie in build/p140/build.

[files]
synth = "build/p140/build/flow/synth/hussar_eca.v"
def = "build/p140/build/flow/final.def"
gds = "build/p140/build/flow/final.gds"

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
files = ["build/p140/src/tb/hussar_eca_tb.sv"]
plusargs = ["+test=phases +cases=build/p140/src/tests/cases", "+test=phases2 +cases=build/p140/src/tests/cases",
    "+test=phases3 +cases=build/p140/src/tests/cases", "+test=phases4 +cases=build/p140/src/tests/cases"]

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

# The chip's floorplan and grid take each release without a change: the outline, the ports and the pins (edge, layer,
# position and order, the TopMetal1 supply pins included) and the TopMetal1 straps stay as release 1.0 has them. The
# start view holds only those parts of release 1.0's final layout; scripts/frozen_start.py wrote it (make
# frozen-start rebuilds release 1.0 and writes it again).
[frozen]
start = "signoff/hussar_eca_1.0_start.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]
reason = "the chip's floorplan and supply grid are built on release 1.0's outline, pins and TopMetal1 straps"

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

# Faults of our own checks, each planted over a file of the build as `make gds` leaves it. The commands call make
# targets that rebuild nothing, and every planting script replaces the file it damages.

# floorplan
[[fault]]
name = "floorplan_flip_memory"
build = "python3 tests/cases/bad_floorplan.py --plant flip_memory build/p140/build/flow/7_place_global.def"
command = "python3 flow/check_floorplan.py --start build/p140/build/flow/2_floorplan.def build/p140/build/flow/7_place_global.def"
says = "memories: u_cal_ram is in FS"
needs = ["build/p140/build/flow/2_floorplan.def", "build/p140/build/flow/7_place_global.def"]

[[fault]]
name = "floorplan_memory_into_halo"
build = "python3 tests/cases/bad_floorplan.py --plant memory_into_halo build/p140/build/flow/7_place_global.def"
command = "python3 flow/check_floorplan.py --start build/p140/build/flow/2_floorplan.def build/p140/build/flow/7_place_global.def"
says = "between u_lb0_ram and u_mix_ram, under 40.0"
needs = ["build/p140/build/flow/2_floorplan.def", "build/p140/build/flow/7_place_global.def"]

[[fault]]
name = "floorplan_pin_on_wrong_edge"
build = "python3 tests/cases/bad_floorplan.py --plant pin_on_wrong_edge build/p140/build/flow/7_place_global.def"
command = "python3 flow/check_floorplan.py --start build/p140/build/flow/2_floorplan.def build/p140/build/flow/7_place_global.def"
says = "pins: off the west edge"
needs = ["build/p140/build/flow/2_floorplan.def", "build/p140/build/flow/7_place_global.def"]

[[fault]]
name = "floorplan_broken_chain"
build = "python3 tests/cases/bad_floorplan.py --plant broken_chain build/p140/build/flow/7_place_global.def"
command = "python3 flow/check_floorplan.py --start build/p140/build/flow/2_floorplan.def build/p140/build/flow/7_place_global.def"
says = "does not reach scan_out"
needs = ["build/p140/build/flow/2_floorplan.def", "build/p140/build/flow/7_place_global.def"]

[[fault]]
name = "floorplan_top_metal2"
build = "python3 tests/cases/bad_floorplan.py --plant top_metal2 build/p140/build/flow/7_place_global.def"
command = "python3 flow/check_floorplan.py --start build/p140/build/flow/2_floorplan.def build/p140/build/flow/7_place_global.def"
says = "layers: supply wires on TopMetal2"
needs = ["build/p140/build/flow/2_floorplan.def", "build/p140/build/flow/7_place_global.def"]

[[fault]]
name = "floorplan_square_outline"
build = "python3 tests/cases/bad_floorplan.py --plant square_outline build/p140/build/flow/7_place_global.def"
command = "python3 flow/check_floorplan.py --start build/p140/build/flow/2_floorplan.def build/p140/build/flow/7_place_global.def"
says = "not 2:1"
needs = ["build/p140/build/flow/2_floorplan.def", "build/p140/build/flow/7_place_global.def"]

# fanout
[[fault]]
name = "fanout_thirty_sinks"
build = "make -C build/p140/src layout-fault-plant LAYOUT_FAULT=thirty_sinks"
command = "make -C build/p140/src layout-check-fanout"
says = "drive more than 24 sinks, the worst 30 (fault_flop/Q)"
needs = ["build/p140/build/flow/final.v"]

# TopMetal2
[[fault]]
name = "top_metal2_box"
build = "make -C build/p140/src layout-fault-plant LAYOUT_FAULT=top_metal2_box"
command = "make -C build/p140/src layout-check-top-metal2"
says = "TopMetal2: 1 shapes in the GDS"
needs = ["build/p140/build/flow/final.gds", "build/p140/build/flow/final.def"]

[[fault]]
name = "top_metal2_strap"
build = "make -C build/p140/src layout-fault-plant LAYOUT_FAULT=top_metal2_strap"
command = "make -C build/p140/src layout-check-top-metal2"
says = "TopMetal2: 1 statements in the DEF"
needs = ["build/p140/build/flow/final.gds", "build/p140/build/flow/final.def"]

# clock offset
# The copy has no parasitics of the sign-off run, so the flow's own extraction stands in at slow and at fast.
[[fault]]
name = "clock_offset_late_memory_clocks"
build = "make -C build/p140/src layout-fault-plant LAYOUT_FAULT=late_memory_clocks CHECK_SPEF_SLOW=build/flow/final.spef CHECK_SPEF_FAST=build/flow/final.spef"
command = "make -C build/p140/src layout-check-clocks CHECK_SPEF_SLOW=build/flow/final.spef CHECK_SPEF_FAST=build/flow/final.spef"
says = "after the registers at slow"
needs = ["build/p140/build/flow/final.def", "build/p140/build/flow/2_floorplan.def", "build/p140/build/flow/final.spef"]

# copies only of registers with a reset
# The reset set, the scan stitch and the clone stage each stop on a register without a reset that the layout would copy.
[[fault]]
name = "reset_set_without_reset"
build = "make -C build/p140/src reset-fault-plant RESET_FAULT=synth"
command = "make -C build/p140/src check-reset-set"
says = "registers that the layout may copy have no reset: u_back.u_egress.advance"
needs = ["build/p140/build/flow/synth/hussar_eca.v"]

[[fault]]
name = "reset_stitch_without_reset"
build = "make -C build/p140/src reset-fault-plant RESET_FAULT=stitch"
command = "make -C build/p140/src check-reset-stitch"
says = "scan: u_back.u_egress.advance$_DFF_PP0_ has no reset and drives"
needs = ["build/p140/build/flow/5_place_first.odb"]

[[fault]]
name = "reset_clone_without_reset"
build = "make -C build/p140/src reset-fault-plant RESET_FAULT=clone"
command = "make -C build/p140/src check-reset-clone"
says = "clone: 1 flops without a reset would be copied: u_back.u_egress.advance$_DFF_PP0_"
needs = ["build/p140/build/flow/8_place_detail.odb"]

# The current-density check has no fault here, since it reads the sign-off run's own ir folder, which the copy lacks.

# spare cells
# The spares of eight clusters in the south band are taken out of a copy of the final DEF.
[[fault]]
name = "spares_region"
build = "make -C build/p140/src layout-fault-plant LAYOUT_FAULT=spares_region"
command = "make -C build/p140/src layout-check-spares"
says = "listed cells missing from COMPONENTS"
needs = ["build/p140/build/flow/final.def", "build/p140/build/flow/reports/spares.txt"]

# clock slew
[[fault]]
name = "clock_slew_unreadable_limit"
build = "make -C build/p140/src layout-fault-plant LAYOUT_FAULT=unreadable_limit"
command = "make -C build/p140/src layout-check-clock-slew"
says = "cannot read the value of 'set_max_transition -clock_path"

# scan chains
[[fault]]
name = "scan_cut"
build = "python3 tb/scan/scan_chains.py --netlist build/p140/build/flow/final.v --plant cut"
command = "make -C build/p140/src scan-check"
says = "SCAN FAIL: chain 4:"
needs = ["build/p140/build/flow/final.v"]

[[fault]]
name = "scan_shift"
build = "python3 tb/scan/scan_chains.py --netlist build/p140/build/flow/final.v --plant shift"
command = "make -C build/p140/src scan-check"
says = "chain 4: bit"
needs = ["build/p140/build/flow/final.v"]

# four-state reset
[[fault]]
name = "xcheck_no_reset"
build = "python3 tb/xcheck/remove_reset.py build/p140/build/flow/final.v build/p140/build/flow/final.v"
command = "make -C build/p140/src xcheck"
says = "err_frame x"
needs = ["build/p140/build/flow/final.v"]

# Faults of the output gain, each caught by the testbench
[[fault]]
name = "gain_saturation_missing"
patch = "p140/faults/saturation_missing.patch"
fails = "bench"

[[fault]]
name = "gain_early"
patch = "p140/faults/gain_early.patch"
fails = "bench"

[[fault]]
name = "gain_not_reset"
patch = "p140/faults/gain_not_reset.patch"
fails = "bench"

[[fault]]
name = "gain_bit3_shift"
patch = "p140/faults/bit3_shift.patch"
fails = "bench"

[[fault]]
name = "gain_on_header"
patch = "p140/faults/gain_on_header.patch"
fails = "bench"

[[fault]]
name = "gain_on_echo"
patch = "p140/faults/gain_on_echo.patch"
fails = "bench"

[[fault]]
name = "gain_buffer_only"
patch = "p140/faults/buffer_only.patch"
fails = "bench"

[[fault]]
name = "gain_direct_only"
patch = "p140/faults/direct_only.patch"
fails = "bench"

# The reorder's backlog count one bit short, caught by the clear run's segment of lines without samples
[[fault]]
name = "backlog_short"
patch = "p140/faults/backlog_short.patch"
fails = "bench"

# The calibration table's enables from the pipeline's advance, whose reset is asynchronous, caught by the table memory
# testbench, which drops rst_n between clock edges
[[fault]]
name = "table_enable_async"
patch = "p140/faults/table_enable_async.patch"
command = "make table-reset TABLE_RESET_TREE=build/p140/src"
says = "TABLE RESET FAIL u_cal_ram"
needs = ["build/p140/src/design.json"]
