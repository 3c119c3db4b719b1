# Hussar-ECA speed grade 166: release 1.4's function hardened at 6.0 ns beside the 140 MHz part
include = "signoff/hussar_eca_166.limits.toml"
name = "hussar_eca_166"
design = "build/g166/design.json"

# The grade is built in a tree of its own (grade166/grade166.mk), whose builds lie in build/g166/build.
[files]
synth = "build/g166/build/flow/synth/hussar_eca.v"
def = "build/g166/build/flow/final.def"
gds = "build/g166/build/flow/final.gds"

# The flow builds with the kit's own LEF, whose via rules the layout uses.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["grade166/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The fast corner times the macros with the kit's -55 C views, the only fast SRAM views it has.

# The sign-off's macro power weighs each macro clock edge by the share of cycles in which each enable is high, and
# misses most of the power of memories whose clock is gated by the access. The power budget (scripts/power_budget.py,
# make g166-power-budget) counts each memory's reads, writes and idle edges at their Liberty energies, and these add
# the counted power less the reported one, averaged over the instances of each cell. Derived from the grade's own
# workload at 6.0 ns, on the layout that run 029 signed off.
[power]
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 2.75
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 2.34

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after the floorplan"

# Stalls of one to three cycles at every beat of a line and in every rotation of the line buffers, from the main
# testbench with the phases cases
[[extra_bench]]
top = "hussar_eca_tb"
files = ["build/g166/src/tb/hussar_eca_tb.sv"]
plusargs = ["+test=phases +cases=build/g166/src/tests/cases", "+test=phases2 +cases=build/g166/src/tests/cases",
    "+test=phases3 +cases=build/g166/src/tests/cases", "+test=phases4 +cases=build/g166/src/tests/cases"]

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

# The chip places either part in the same hole: the outline, the ports and the pins (edge, layer, position and order,
# the TopMetal1 supply pins included) and the TopMetal1 straps stay as release 1.0 has them.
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

# Faults of the grade's new pipeline stages, each a register group that loads while advance is low. A clock
# mutant fails stalls, soak1, soak2, clear_stalls and clear_soak. A valid bit shows only where a stall meets a bubble
# at its stage, which few runs bring, so its runs are named.

# calibration sum stage, the valid bit caught by soak2 alone, through the line buffers' assertion
[[fault]]
name = "g166_calibration_valid"
patch = "grade166/faults/calibration_valid.patch"
fails = "bench"

[[fault]]
name = "g166_calibration_item"
patch = "grade166/faults/calibration_item.patch"
fails = "bench"

[[fault]]
name = "g166_calibration_sum"
patch = "grade166/faults/calibration_sum.patch"
fails = "bench"

# mixing sum stage, the valid bit caught by stalls, soak1 and clear_stalls
[[fault]]
name = "g166_mixing_valid"
patch = "grade166/faults/mixing_valid.patch"
fails = "bench"

[[fault]]
name = "g166_mixing_kind"
patch = "grade166/faults/mixing_kind.patch"
fails = "bench"

[[fault]]
name = "g166_mixing_sum"
patch = "grade166/faults/mixing_sum.patch"
fails = "bench"

# interpolation split difference, the valid bit caught by stalls and soak2
[[fault]]
name = "g166_interpolation_valid"
patch = "grade166/faults/interpolation_valid.patch"
fails = "bench"

[[fault]]
name = "g166_interpolation_step"
patch = "grade166/faults/interpolation_step.patch"
fails = "bench"

# The grade's scan stitch stops when the fix-up of copied flops moves a chain's chosen last flop.
[[fault]]
name = "g166_stitch_tail_moved"
patch = "grade166/faults/stitch_tail_moved.patch"
command = "make -C build/g166/src check-reset-stitch"
says = "no longer ends on"
needs = ["build/g166/build/flow/5_place_first.odb", "build/g166/build/flow/reports/spares.txt"]

# The reorder's backlog count one bit short, caught by the clear run's segment of lines without samples
[[fault]]
name = "backlog_short"
patch = "grade166/faults/backlog_short.patch"
fails = "bench"

# The calibration table's enables from the pipeline's advance, whose reset is asynchronous, caught by the table memory
# testbench, which drops rst_n between clock edges
[[fault]]
name = "table_enable_async"
patch = "grade166/faults/table_enable_async.patch"
command = "make table-reset TABLE_RESET_TREE=build/g166/src"
says = "TABLE RESET FAIL u_cal_ram"
needs = ["build/g166/src/design.json"]
