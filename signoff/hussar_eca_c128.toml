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
