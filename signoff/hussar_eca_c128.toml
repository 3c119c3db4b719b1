# Hussar-ECA derivative C128: release 1.4's function on lines of 512 channels and 512-word memories, at 140 MHz
include = "signoff/hussar_eca_c128.limits.toml"
name = "hussar_eca_c128"
design = "build/c128/design.json"

# The derivative is built in a tree of its own (c128/c128.mk), whose builds lie in build/c128/build.
[files]
synth = "build/c128/build/flow/synth/hussar_eca_c128.v"
def = "build/c128/build/flow/final.def"
gds = "build/c128/build/flow/final.gds"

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
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The fast corner times the macros with the kit's -55 C views, the only fast SRAM views it has.

# The sign-off's macro power weighs each macro clock edge by the share of cycles in which each enable is high, and
# misses most of the power of memories whose clock is gated by the access. The power budget (scripts/power_budget.py,
# make c128-power-budget) counts each memory's reads, writes and idle edges at their Liberty energies, and these add
# the counted power less the reported one, averaged over the instances of each cell. Derived from the derivative's own
# workload, on the layout of run 037.
[power]
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 3.29
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 2.62

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after the floorplan"

# Stalls at every beat of a 513-beat line and in every rotation of the line buffers, from the main testbench with
# the phases cases
[[extra_bench]]
top = "hussar_eca_tb"
files = ["build/c128/src/tb/hussar_eca_tb.sv"]
plusargs = ["+test=phases +cases=build/c128/src/tests/cases", "+test=phases2 +cases=build/c128/src/tests/cases",
    "+test=phases3 +cases=build/c128/src/tests/cases", "+test=phases4 +cases=build/c128/src/tests/cases"]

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

# The outline is fixed at the derivative's RTL freeze (the plan, section Derivative C128), and the layout keeps it
# exactly: the die is 87 grid units, 5481 sites by 348 rows, and the core leaves 12 sites and 3 rows free on each side.
[[goal]]
figure = "core_width_um"
min = 2619.36
max = 2619.36

[[goal]]
figure = "core_height_um"
min = 1292.76
max = 1292.76

[[goal]]
figure = "die_width_um"
min = 2630.88
max = 2630.88

[[goal]]
figure = "die_height_um"
min = 1315.44
max = 1315.44

# Faults of the derivative's wider index, coil map and clamp, each caught by the testbench
[[fault]]
name = "c128_index_bit8_dropped"
patch = "c128/faults/index_bit8_dropped.patch"
fails = "bench"

# A map write at index 256 + g must leave map[g] alone, which only the index and soak2 runs bring.
[[fault]]
name = "c128_map_decode_bit19"
patch = "c128/faults/map_decode_bit19.patch"
fails = "bench"

[[fault]]
name = "c128_clamp_at_63"
patch = "c128/faults/clamp_at_63.patch"
fails = "bench"

[[fault]]
name = "c128_map_entry_6bit"
patch = "c128/faults/map_entry_6bit.patch"
fails = "bench"

# The floorplan check of the derivative: 1.3's layout faults on the placed design, and a floorplan whose cells are
# too few for the outline rule

[[fault]]
name = "c128_floorplan_flip_memory"
build = "python3 build/c128/src/tests/cases/bad_floorplan.py --plant flip_memory build/c128/build/flow/7_place_global.def"
command = "python3 build/c128/src/flow/check_floorplan.py --start build/c128/build/flow/2_floorplan.def build/c128/build/flow/7_place_global.def"
says = "memories: u_cal_ram is in FS"
needs = ["build/c128/build/flow/2_floorplan.def", "build/c128/build/flow/7_place_global.def"]

[[fault]]
name = "c128_floorplan_memory_into_halo"
build = "python3 build/c128/src/tests/cases/bad_floorplan.py --plant memory_into_halo build/c128/build/flow/7_place_global.def"
command = "python3 build/c128/src/flow/check_floorplan.py --start build/c128/build/flow/2_floorplan.def build/c128/build/flow/7_place_global.def"
says = "between u_lb0_ram and u_mix_ram, under 40.0"
needs = ["build/c128/build/flow/2_floorplan.def", "build/c128/build/flow/7_place_global.def"]

[[fault]]
name = "c128_floorplan_pin_on_wrong_edge"
build = "python3 build/c128/src/tests/cases/bad_floorplan.py --plant pin_on_wrong_edge build/c128/build/flow/7_place_global.def"
command = "python3 build/c128/src/flow/check_floorplan.py --start build/c128/build/flow/2_floorplan.def build/c128/build/flow/7_place_global.def"
says = "pins: off the west edge"
needs = ["build/c128/build/flow/2_floorplan.def", "build/c128/build/flow/7_place_global.def"]

[[fault]]
name = "c128_floorplan_broken_chain"
build = "python3 build/c128/src/tests/cases/bad_floorplan.py --plant broken_chain build/c128/build/flow/7_place_global.def"
command = "python3 build/c128/src/flow/check_floorplan.py --start build/c128/build/flow/2_floorplan.def build/c128/build/flow/7_place_global.def"
says = "does not reach scan_out"
needs = ["build/c128/build/flow/2_floorplan.def", "build/c128/build/flow/7_place_global.def"]

[[fault]]
name = "c128_floorplan_top_metal2"
build = "python3 build/c128/src/tests/cases/bad_floorplan.py --plant top_metal2 build/c128/build/flow/7_place_global.def"
command = "python3 build/c128/src/flow/check_floorplan.py --start build/c128/build/flow/2_floorplan.def build/c128/build/flow/7_place_global.def"
says = "layers: supply wires on TopMetal2"
needs = ["build/c128/build/flow/2_floorplan.def", "build/c128/build/flow/7_place_global.def"]

[[fault]]
name = "c128_floorplan_square_outline"
build = "python3 build/c128/src/tests/cases/bad_floorplan.py --plant square_outline build/c128/build/flow/7_place_global.def"
command = "python3 build/c128/src/flow/check_floorplan.py --start build/c128/build/flow/2_floorplan.def build/c128/build/flow/7_place_global.def"
says = "not 2:1"
needs = ["build/c128/build/flow/2_floorplan.def", "build/c128/build/flow/7_place_global.def"]

[[fault]]
name = "c128_floorplan_start_utilization"
build = "python3 build/c128/src/tests/cases/bad_outline.py build/c128/build/flow/2_floorplan.def build/c128/build/flow/2_floorplan.def"
command = "python3 build/c128/src/flow/check_floorplan.py --start build/c128/build/flow/2_floorplan.def build/c128/build/flow/7_place_global.def"
says = "used at the start, outside 52.95 to 53.05%"
needs = ["build/c128/build/flow/2_floorplan.def", "build/c128/build/flow/7_place_global.def"]

# The reorder's backlog count one bit short, caught by the clear run's segment of lines without samples
[[fault]]
name = "backlog_short"
patch = "c128/faults/backlog_short.patch"
fails = "bench"

# The calibration table's enables from the pipeline's advance, whose reset is asynchronous, caught by the table memory
# testbench, which drops rst_n between clock edges
[[fault]]
name = "table_enable_async"
patch = "c128/faults/table_enable_async.patch"
command = "make table-reset TABLE_RESET_TREE=build/c128/src"
says = "TABLE RESET FAIL u_cal_ram"
needs = ["build/c128/src/design.json"]
