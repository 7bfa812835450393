# ===========================================================================
# menkib_rpf_eco_all.toml : sign-off configuration of release 1.3.1
# ===========================================================================

include = ["signoff/menkib_rpf_eco_all.limits.toml", "signoff/bumps.toml"]
design  = "design.json"

# Release 1.3, CTRL.RETURN_OFF in new base layers, is an all-layer ECO on
# the routed release 1.2 layout. Release 1.3.1 swaps cells of its setup
# paths to faster flavors of the same footprint and changes nothing else.
# Both are built from their build commit (eco/releases.mk). The tree's RTL
# is release 1.3's, so the routed netlist is compared with the tree's own
# synthesis.
[files]
synth = "build/flow/synth/menkib_rpf.v"
def   = "build/release_chain/build/eco_131/results/asap7/menkib_rpf/base/6_final.def"
gds   = "build/release_chain/build/eco_131/results/asap7/menkib_rpf/base/6_final.gds"

# The start is the routed release 1.2 layout, built from the same commit.
# Every start cell stays in place, and the pins, pin order and outline
# stay, so that the chip's abstract and floorplan carry over. The new bit
# is a spare flip-flop already on the control clock's tree.
[frozen]
start  = "build/release_chain/build/flow/results/asap7/menkib_rpf/base/6_final.def"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "releases 1.3 and 1.3.1 add new cells to the routed release 1.2 layout and swap flavors, and move none"

# Own targets of the ECO (ECO plan, sections 9.5 and 10.3): no start cell
# moved or removed, the 189 new cells with room for repair, the nets whose
# wires the edit removes with the neighbours that the router moves, and
# the start cells that the flavor swaps change, 99 at the stage's margin
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
max    = 220

[[goal]]
figure = "nets_rerouted"
max    = 500

[[goal]]
figure = "cells_resized"
max    = 120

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
sdc  = ["constraints/menkib_rpf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/menkib_rpf.shift.sdc"]

# Scan is stitched after global placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched into 16 chains after global placement"

# Macro power on top of their Liberty's own (about 2.4 mW a clock pin at
# 900 MHz): 4 mW less one clock pin for the tier macros. The region
# buffers' two clock pins already exceed their stated 2 mW, so they get
# nothing added.
[power]
macro_mw.fakeram_256x64 = 1.6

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


# Faults planted in the release 1.3 RTL, which the bench must catch: the
# five of the metal-only attempt, then faults of the lane kill and of the
# carry-select REC_OFF. The bench would need 2^31 discards to reach the
# increment fault at bit 31, so the counter proof catches that one
# (verification plan, section 9).
[[fault]]
patch = "tests/cases/faults/r13_return_off_not_stored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/r13_rec_off_without_returns.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/r13_slot_kept_by_returns.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/r13_returns_ranked.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/r13_fill_ready_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/r13_carry_ignored.patch"
fails = "bench"

[[fault]]
patch   = "tests/cases/faults/r13_increment_top_bit.patch"
command = "make --no-print-directory counter-proof"
says    = "counter proof counters: FAIL, counterexample"

[[fault]]
patch = "tests/cases/faults/r13_enter_on_accept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/r13_enter_on_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/r13_kill_load_only.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/r13_returns_need_room.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/r13_return_count_lane.patch"
fails = "bench"
