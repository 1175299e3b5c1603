# Morioka-IRT chip level, as implemented
include = "signoff/morioka_irt.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/morioka_irt.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# asynchronous inputs of the specification
[[crossing]]
scheme = "synchroniser"
from = ["cycle_start_in"]
reason = "IRT cycle start pulse from the board, asynchronous to every clock"


# board loads: the RMII test load on the ports, 10 pF elsewhere
[[timing.port]]
name = "port*"
load_ff = 25000

[[timing.port]]
name = "ring_out"
load_ff = 10000

[[timing.port]]
name = "sync_out"
load_ff = 10000

[[timing.port]]
name = "scan_out*"
load_ff = 10000

# the tester's budget in the scan modes
[[timing.port]]
name = "*"
modes = ["capture", "shift"]
input_ns = [5.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.macro_pin]]
name = ["u_pad_port*_txd*/pad", "u_pad_port*_tx_en/pad", "u_pad_ring_out/pad", "u_pad_sync_out/pad", "u_pad_scan_out*/pad"]
reason = "the output pads drive the board's load, which is above their own Liberty limit but inside their delay tables"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives rst_n straight to every clear pin"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset, asserted asynchronously and released through a synchronizer in each domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

[power]
mode = "func"

# pad views for the locked corners
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain's tree to another's"

# the pads' and bond pads' views, which sign-off reads only when named: the kit's lists with these added
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
