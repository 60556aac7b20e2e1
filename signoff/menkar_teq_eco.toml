# Menkar-TEQ release 1.1: the functional ECO on the routed release 1.0 layout
include = ["signoff/menkar_teq.limits.toml", "signoff/menkar_teq.power.toml"]
name = "menkar_teq-eco"
design = "eco/design.json"
patience = 4

# The ECO'd layout; -D layout=FOLDER points a run at a kept copy.
[vars]
layout = "build/eco/flow"

# The patched RTL's netlist, which the ECO brought into the routed database
[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Release 1.0's routed layout is the start. The four flops that the ECO adds join the clock tree, and the
# 128 gates of the replaced fan-in cones leave the placement; python3 flow/eco_except.py lists those from the
# two DEFs. No other start cell may move, change size or be removed.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_coef_sets.u_primed.stage1_q$_DFF_PP0_", "u_coef_sets.u_primed.stage2_q$_DFF_PP0_",
    "u_regfile.commit_level_q$_DFFE_PN0P_", "u_regfile.snap_level_q$_DFFE_PN0P_",
    "_084977_", "_085214_", "_085215_", "_085216_", "_085217_", "_085218_",
    "_085219_", "_085227_", "_085330_", "_085331_", "_085334_", "_085335_",
    "_085340_", "_085347_", "_085348_", "_085349_", "_085352_", "_085356_",
    "_085362_", "_085363_", "_085364_", "_085375_", "_085376_", "_085388_",
    "_085389_", "_085390_", "_085400_", "_085401_", "_085414_", "_085415_",
    "_085416_", "_085426_", "_085427_", "_085434_", "_085437_", "_085450_",
    "_085451_", "_085463_", "_085464_", "_085465_", "_085475_", "_085476_",
    "_123486_", "_123487_", "_123544_", "_124118_", "_124119_", "_124381_",
    "_136081_", "_136394_", "_136395_", "_136396_", "_136410_", "_136411_",
    "_136412_", "_138028_", "_138029_", "_138030_", "_138031_", "_138033_",
    "_138034_", "_138036_", "_138037_", "_138038_", "_138039_", "_138040_",
    "_138041_", "_138042_", "_138044_", "_138045_", "_138046_", "_138047_",
    "_138048_", "_138049_", "_138050_", "_138051_", "_138052_", "_138053_",
    "_138059_", "_138060_", "_138061_", "_138062_", "_138063_", "_138064_",
    "_138065_", "_138066_", "_138067_", "_138068_", "_138069_", "_138070_",
    "_138071_", "_138073_", "_138074_", "_138076_", "_138078_", "_153846_",
    "_153847_", "_153848_", "_153849_", "_153880_", "fanout143268", "load_slew142873",
    "load_slew142875", "load_slew142878", "load_slew142879", "load_slew142880", "load_slew143267", "rebuffer159618",
    "rebuffer163696", "rebuffer163699", "rebuffer164454", "rebuffer164455", "rebuffer164456", "rebuffer164794",
    "rebuffer164795", "rebuffer164964", "rebuffer165485", "rebuffer165487", "rebuffer165488", "rebuffer165489",
    "rebuffer165490", "rebuffer165662", "rebuffer165663", "rebuffer169010", "remap167615", "remap167616",
    "remap167617", "remap167846",

]
reason = "functional ECO of the commit and snapshot handshakes on release 1.0: four new scan flops on the clock tree, and the gates of the changed registers' old fan-in cones removed"

# The ECO's own size, set from its edit list before the sign-off run (runs/eco.rst)
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 750

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# outside drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# scan ports in functional mode, a quarter of the period of each chain's clock
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 6.25]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.5625]
output_ns = [0.0, 1.5625]

# shift mode: scan ports at a quarter of the shift period, the others at their functional budgets
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 4.06]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The platform's copies of the 256x48 and 256x64 views give the DOUT capacitance limit in farads under a unit of pF, so the kit's own views are named.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.commit_level_q", "u_regfile.snap_level_q", "u_coef_sets.busy_q", "u_coef_sets.ack_q", "u_coef_sets.snap_ack_q"]
reason = "the levels of the commit and snapshot handshakes, each into a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.mod_q", "u_regfile.g_radius*", "u_regfile.g_coef*"]
reason = "the shadow bus is held from a commit until the busy level and acknowledge fall, and the clk side copies it only on the synchronized commit level"

[[crossing]]
scheme = "qualified"
from = ["u_coef_sets.snap_recip_q", "u_coef_sets.snap_blocks_q", "u_coef_sets.snap_drops_q", "u_coef_sets.snap_errors_q"]
reason = "the status snapshot is copied on the synchronized snapshot level and read on reg_clk only after the synchronized acknowledge has fallen"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only reset synchronizers; the held-bus ones take both pins through an OR"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift test_mode bypasses the reset synchronizers, so the tester drives every register's reset from the pins"

# The handshake runs of the ECO's testbench patch. The bench holds twelve runs at most, and release 1.0's eleven
# stay as they are, so the new runs form a second bench of the same testbench.
[[extra_bench]]
top = "menkar_teq_tb"
files = ["build/eco/src/tb/menkar_teq_tb.sv"]
plusargs = ["+test=stopped_commit", "+test=stopped_snapshot", "+test=slow_resets", "+test=nominal_resets", "+test=slow_traffic", "+test=acknowledged_reset", "+test=reset_after_apply"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement; scan_out is tied low in the RTL"

# Both lanes' valid pipelines carry the same bits, so synthesis keeps one copy of each and names its
# last stage after the pipeline, where the RTL's reading names it after the top-level net it drives.
# The equivalence check proves the final netlist equal to the RTL with these registers merged.
[[retimed]]
registers = ["u_demap_pass1_lane*.valid_pipe*", "u_demap_pass2_lane*.valid_pipe*", "u_soft_map_lane*.valid_pipe*", "u_llr_scale_lane*.valid_pipe*", "demap1_valid*", "demap2_valid*", "soft_valid*", "scale_valid*"]
reason = "equal valid pipelines of the two lanes are merged by synthesis and renamed; proved equal by the equivalence check"

# hand-off views of release 1.1: the text views in views/ must equal those that make views writes from the ECO'd layout
[[rebuilt]]
committed = "views/menkar_teq.lef"
built = "build/eco/views/menkar_teq.lef"

[[rebuilt]]
committed = "views/menkar_teq_*.lib"
built = "build/eco/views/menkar_teq_*.lib"

[[rebuilt]]
committed = "views/menkar_teq_*.sdc"
built = "build/eco/views/menkar_teq_*.sdc"

[[rebuilt]]
committed = "views/pin_order.csv"
built = "build/eco/views/pin_order.csv"

# The kit's extra DRC rules take over an hour on this 3.7 mm2 die and are left out at a release of
# this size too; the main deck runs in full.
[decks]
extra_rules = false
