# ===========================================================================
# menkib_rpf_1ghz.toml : sign-off configuration of the 1 GHz grade
# ===========================================================================

include = ["signoff/menkib_rpf_1ghz.limits.toml", "signoff/bumps_1ghz.toml"]
design  = "designs/menkib_rpf_1ghz.json"

# The 1 GHz grade of release 1.7, the tree's RTL laid out at 1 GHz in a
# build folder of its own
[files]
synth = "build/grade_1ghz/flow/synth/menkib_rpf.v"
def   = "build/grade_1ghz/flow/results/asap7/menkib_rpf/base/6_final.def"
gds   = "build/grade_1ghz/flow/results/asap7/menkib_rpf/base/6_final.gds"

# The block's abstract is kept, so the grade drops into the same slot. Its start is the routed 900 MHz layout built beside it.
[frozen]
start  = "build/flow/results/asap7/menkib_rpf/base/6_final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the 1 GHz grade is a new base-layer layout that the chip integrates with the abstract of release 1.4"

# Macros with the project's own simulation models
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/menkib_rpf_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/menkib_rpf.shift.sdc"]

# Scan is stitched after global placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched into 16 chains after global placement"

# Macro power on top of their Liberty's own, which runs with the clock
# (about 2.69 mW a clock pin at 1 GHz): 4.44 mW less one clock pin for the
# tier macros. The region buffers' two clock pins already exceed their
# stated 2.22 mW, so they get nothing added.
[power]
macro_mw.fakeram_256x64 = 1.75

# Scan lockup latches
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from core flops into the control domain, added by the stitching script"

# Port bits that the function does not need
[[allow]]
what   = "unread_input"
names  = ["lkp_pc[0]", "lkp_pc[1]", "lkp_pc[32]", "lkp_pc[33]", "lkp_pc[34]", "lkp_pc[35]", "lkp_pc[36]", "lkp_pc[37]", "lkp_pc[38]", "lkp_pc[39]", "lkp_pc[40]", "lkp_pc[41]"]
reason = "lookups are of 4-byte aligned PCs, the tag is PC[31:12] and the target's upper bits come from PC[47:42] (block specification, sections 4.6 and 4.7), so PC[1:0] and PC[41:32] select nothing"

[[allow]]
what   = "unread_input"
names  = ["miss_pc[0]", "miss_pc[1]", "miss_pc[2]", "miss_pc[3]", "miss_pc[4]", "miss_pc[5]"]
reason = "a miss names its 256-byte region PC[47:8] and its missed line PC[7:6] (block specification, section 4.1), so PC[5:0] selects nothing"

[[allow]]
what   = "unread_input"
names  = ["l2_fill_data[21]", "l2_fill_data[53]", "l2_fill_data[85]", "l2_fill_data[117]", "l2_fill_data[149]", "l2_fill_data[181]", "l2_fill_data[213]", "l2_fill_data[245]", "l2_fill_data[277]", "l2_fill_data[309]", "l2_fill_data[341]", "l2_fill_data[373]", "l2_fill_data[405]", "l2_fill_data[437]", "l2_fill_data[469]", "l2_fill_data[501]"]
reason = "instruction bit 21 of each slot is immediate bit 1 of a JAL, which moves only target bit 1; records keep target[41:2] of a 4-byte aligned PC, so the bit can never reach them (block specification, section 4.4)"
