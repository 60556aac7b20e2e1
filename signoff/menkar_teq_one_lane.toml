# Menkar-TEQ one-lane macro
include = ["signoff/menkar_teq_one_lane.limits.toml", "signoff/menkar_teq_one_lane.power.toml"]
design = "design_one_lane.json"
patience = 4

# The layout under judgement; -D layout=FOLDER points a run at a kept copy.
[vars]
layout = "build/one_lane/flow"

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

# The sample and LLR banks are 256x32 and the soft banks 256x16, both the kit's own views.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regfile.commit_level_q", "u_core.u_regfile.snap_level_q", "u_core.u_coef_sets.busy_q", "u_core.u_coef_sets.ack_q", "u_core.u_coef_sets.snap_ack_q"]
reason = "the levels of the commit and snapshot handshakes, each into a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regfile.mod_q", "u_core.u_regfile.g_radius*", "u_core.u_regfile.g_coef*"]
reason = "the shadow bus is held from a commit until the busy level and acknowledge fall, and the clk side copies it only on the synchronized commit level"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_coef_sets.snap_recip_q", "u_core.u_coef_sets.snap_blocks_q", "u_core.u_coef_sets.snap_drops_q", "u_core.u_coef_sets.snap_errors_q"]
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

# The runs of the testbench beyond the bench's twelve: the bench holds twelve runs at most, so the seven
# handshake runs, rst_n during pass 1, the ring test's edge and REVISION form a second bench. stopped_commit
# left the bench for high_water, which has to run on the netlists of the metal revision.
[[extra_bench]]
top = "menkar_teq_tb"
files = ["tb/menkar_teq_tb.sv"]
defines = { LANES = 1 }
plusargs = ["+test=stopped_commit", "+test=stopped_snapshot", "+test=slow_resets", "+test=nominal_resets", "+test=slow_traffic", "+test=acknowledged_reset", "+test=reset_after_apply", "+test=reset_in_pass1", "+test=ring_threshold", "+test=revision", "+test=short_block", "+test=third_short", "+test=stall_gapless", "+test=sparse_stalls"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement; scan_out is tied low in the RTL"

# At one lane the last stage of the pass-1 and pass-2 valid pipelines is named in the RTL's reading after the core's
# net that it drives (demap1_valid, demap2_valid) and in the netlist after the pipeline, and the soft mapper's and
# scaler's valid stages come out of synthesis renamed by one place (out_valid against valid_pipe[N]), so the
# comparison pairs the wrong registers. The equivalence check (make TOP=menkar_teq_one_lane equiv) proves the
# final netlist equal to the RTL with registers paired freely.
[[retimed]]
registers = ["u_core.g_lane*.u_demap_pass1.valid_pipe*", "u_core.g_lane*.u_demap_pass2.valid_pipe*", "u_core.g_lane*.u_soft_map.valid_pipe*", "u_core.g_lane*.u_soft_map.out_valid", "u_core.g_lane*.u_llr_scale.valid_pipe*", "u_core.g_lane*.u_llr_scale.out_valid", "u_core.demap1_valid*", "u_core.demap2_valid*"]
reason = "valid pipeline stages named after the nets they drive in the RTL and renamed by synthesis; proved equal by the equivalence check"

# outline derived from the first synthesis: 1,207.2 x 1,810.62 um at 62% starting utilization
[[goal]]
figure = "die_area_um2"
min = 2164000
max = 2186000

# size of the first routed layout (62,028 cells and 1,025,800 um2 besides the memories and fill), kept within 2%,
# and from release 1.4 the spare cells' allowance, fixed before their first layout (specification, Spare cells
# and metal-only changes): 1,450 instances to 63,300 and 22,000 um2 to 1,046,000 um2. Power has no goal at
# this size; it is measured and recorded.
[[goal]]
figure = "placed_cells"
max = 64750

[[goal]]
figure = "cell_area_um2"
max = 1068000

[[goal]]
figure = "power_mw"

# hand-off views: the text views in views/menkar_teq_one_lane/ must equal those that make views writes from the layout
[[rebuilt]]
committed = "views/menkar_teq_one_lane/menkar_teq_one_lane.lef"
built = "build/one_lane/views/menkar_teq_one_lane.lef"

[[rebuilt]]
committed = "views/menkar_teq_one_lane/menkar_teq_one_lane_*.lib"
built = "build/one_lane/views/menkar_teq_one_lane_*.lib"

[[rebuilt]]
committed = "views/menkar_teq_one_lane/menkar_teq_one_lane_*.sdc"
built = "build/one_lane/views/menkar_teq_one_lane_*.sdc"

[[rebuilt]]
committed = "views/menkar_teq_one_lane/pin_order.csv"
built = "build/one_lane/views/pin_order.csv"

# The kit's extra DRC rules are left out as on the two-lane macro; the main deck runs in full.
[decks]
extra_rules = false
