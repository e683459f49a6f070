include = "signoff/mlb_fast.limits.toml"
design = "fast/design.json"

[vars]
layout = "build/fast/flow"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.25 GHz grade drops into the chip floorplan in place of the base revision, so it keeps the base's die, core, ports, pin shapes and pin order; macros, placement and the clock tree are its own"

[[mode]]
name = "func"
sdc = ["constraints/mlb_func.sdc"]
vars = { CORE_PERIOD = "800", CORE_PORT_BUDGET = "360", GATE_PORT_BUDGET = "520" }

[[mode]]
name = "shift"
sdc = ["constraints/mlb_shift.sdc"]
vars = { CORE_PERIOD = "800" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[extra_bench]]
top = "mlb_clock_gate_tb"
files = ["build/fast/src/model/mlb_model.sv", "build/fast/src/tb/mlb_clock_gate_tb.sv"]
plusargs = ["+test=clock_gates"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, so the RTL ties scan_out low and leaves scan_in unread"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_sync.first_stage"]
modes = ["func"]
reason = "the core reset pin is asserted asynchronously and reaches only its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["reg_reset_sync.first_stage"]
modes = ["func"]
reason = "the register reset pin is asserted asynchronously and reaches only its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["regs.front.request", "regs.core.core_ack", "regs.core.core_busy"]
reason = "four-phase request, acknowledge and busy levels of the register port, each through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["regs.front.held_address", "regs.front.held_wdata", "regs.front.held_write"]
to = ["regs.core.access_address", "regs.core.access_wdata", "regs.core.access_write"]
reason = "held by the front end while its request is high; the core side captures them only once the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["regs.core.core_rdata"]
to = ["regs.front.reg_rdata"]
reason = "held by the core side while its acknowledge is high; the front end loads reg_rdata only once the acknowledge has passed its synchronizer"
