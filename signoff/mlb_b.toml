include = "signoff/mlb_b.limits.toml"
design = "eco/design.json"

[vars]
layout = "build/b/flow"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The twelve new flops hang on existing core_clk leaves, so the tree gains
# them as sinks and no tree cell is added or moved.
except = [
  "crossbar.port_short*",   # port flags of the skip rule, on crossbar leaves
  "regs.core.threshold*",   # CONTROL [11:8], on leaves beside the queue
]
reason = "stepping B is a functional ECO on the routed base revision, which freezes its clock tree, macros and placement apart from at most 400 cells added or moved; the new threshold and port flag flops join existing clock leaves as sinks"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400

[[mode]]
name = "func"
sdc = ["constraints/mlb_func.sdc"]
vars = { CORE_PERIOD = "900", CORE_PORT_BUDGET = "405", GATE_PORT_BUDGET = "585" }

[[mode]]
name = "shift"
sdc = ["constraints/mlb_shift.sdc"]
vars = { CORE_PERIOD = "900" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[extra_bench]]
top = "mlb_clock_gate_tb"
files = ["build/b/src/model/mlb_model.sv", "build/b/src/tb/mlb_clock_gate_tb.sv"]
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
