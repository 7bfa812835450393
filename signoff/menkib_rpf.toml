# ===========================================================================
# menkib_rpf.toml : sign-off configuration of the block
# ===========================================================================

include = ["signoff/menkib_rpf.limits.toml", "signoff/bumps.toml"]
design  = "design.json"

# Layout files from the flow
[files]
synth = "build/flow/synth/menkib_rpf.v"
def   = "build/flow/results/asap7/menkib_rpf/base/6_final.def"
gds   = "build/flow/results/asap7/menkib_rpf/base/6_final.gds"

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
