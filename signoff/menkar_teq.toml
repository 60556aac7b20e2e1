# Menkar-TEQ hard macro
include = ["signoff/menkar_teq.limits.toml", "signoff/menkar_teq.power.toml"]
design = "design.json"
patience = 4

# The layout under judgement; -D layout=FOLDER points a run at a kept copy.
[vars]
layout = "build/flow"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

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

# The runs of the testbench beyond the bench's twelve: the bench holds twelve runs at most, so the seven handshake
# runs, the noise carrier of the one-lane macro at half rate, rst_n during pass 1, the ring test's edge and
# REVISION form a second bench. stopped_commit left the bench for high_water, which has to run on the netlists
# of the metal revision.
[[extra_bench]]
top = "menkar_teq_tb"
files = ["tb/menkar_teq_tb.sv"]
plusargs = ["+test=stopped_commit", "+test=stopped_snapshot", "+test=slow_resets", "+test=nominal_resets", "+test=slow_traffic", "+test=acknowledged_reset", "+test=reset_after_apply", "+test=noise_half_rate", "+test=reset_in_pass1", "+test=ring_threshold", "+test=revision", "+test=short_block", "+test=third_short", "+test=stall_gapless", "+test=sparse_stalls"]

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
registers = ["g_lane*.u_demap_pass1.valid_pipe*", "g_lane*.u_demap_pass2.valid_pipe*", "g_lane*.u_soft_map.valid_pipe*", "g_lane*.u_llr_scale.valid_pipe*", "demap1_valid*", "demap2_valid*", "soft_valid*", "scale_valid*"]
reason = "equal valid pipelines of the two lanes are merged by synthesis and renamed; proved equal by the equivalence check"

# Release 1.2's targets, set from release 1.1's run S7 on the same workload, corner and method
# (runs/recovery.rst): power and cell area 5% lower, and the placed instances near the planned size.
# From release 1.4 each adds the spare cells' allowance, fixed before their first layout (specification,
# Spare cells and metal-only changes): 0.25 mW to 173.5 mW, 30,000 um2 to 1,820,000 um2 and 2,000 instances
# to 114,000.
[[goal]]
figure = "power_mw"
max = 173.75

[[goal]]
figure = "cell_area_um2"
max = 1850000

[[goal]]
figure = "placed_cells"
max = 116000

# hand-off views: the text views in views/menkar_teq/ must equal those that make views writes from the layout
[[rebuilt]]
committed = "views/menkar_teq/menkar_teq.lef"
built = "build/views/menkar_teq.lef"

[[rebuilt]]
committed = "views/menkar_teq/menkar_teq_*.lib"
built = "build/views/menkar_teq_*.lib"

[[rebuilt]]
committed = "views/menkar_teq/menkar_teq_*.sdc"
built = "build/views/menkar_teq_*.sdc"

[[rebuilt]]
committed = "views/menkar_teq/pin_order.csv"
built = "build/views/pin_order.csv"

# The kit's extra DRC rules take over an hour on this 3.7 mm2 die and are left out at a release of
# this size too; the main deck runs in full.
[decks]
extra_rules = false
