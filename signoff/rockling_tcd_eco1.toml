# Top level after functional ECO 1 (release 1.5): sign-off configuration
include = "signoff/rockling_tcd.limits.toml"
design = "designs/rockling_tcd_eco1.json"
# The top is read flat with eight partitions, so every tool gets three times its time-out
patience = 3

# The partition's views, written by its own run
[vars]
port_views = "build/eco1/tcd_port/views"

# The ECO starts from release 1.4's routed top, which make rebuilds unchanged
[frozen]
start = "build/rockling_tcd/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# _40600_ took the ID term into read data bit 0 (an OA331 whose C1 is the ID net), replaced by
# an OA33 without it; _40615_ was the inverter before bit 1's response mux, replaced by a
# NAND2 with the ID net (flow/scripts/eco1_top.tcl)
except = ["_40600_", "_40615_"]
reason = "functional ECO 1 moves the ID term of the register read data from bit 0 to bit 1, for ID revision 2"

[files]
synth = "build/eco1/rockling_tcd/synth/rockling_tcd.v"
def = "build/eco1/rockling_tcd/layout/final.def"
gds = "build/eco1/rockling_tcd/layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rockling_tcd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rockling_tcd.shift.sdc"]

# Port budgets, derived in the constraints document
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The west edge keeps its functional budgets in shift
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "p*_lane*_data*"
output_ns = [-0.572, 0.542]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.235]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_ahb.request$*"]
reason = "AHB request toggle, one change per access"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_ahb.request_address*", "u_ctrl.u_ahb.request_write*", "u_ctrl.u_ahb.request_wdata*"]
reason = "held request, taken only once the synchronized request toggle has changed"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_regs.acknowledge*"]
reason = "AHB acknowledge toggle, one change per access"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_regs.response_data*", "u_ctrl.u_regs.response_error*"]
reason = "held response, taken only once the synchronized acknowledge toggle has changed"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "port_rst_n*"]
to = ["u_port*.core_rst_n", "u_port*.port_rst_n"]
reason = "a partition takes its reset pins raw and synchronizes them in each of its domains, which its own crossing check verifies"

[[crossing]]
scheme = "other"
from = ["hrst_n"]
to = ["u_ctrl.u_ahb.*"]
modes = ["func"]
reason = "synthesis builds the test bypass of u_hclk_reset_sync as a mux with a consensus term of the pin and the retimed reset, so a structural path from hrst_n to the registers that hclk_reset_n resets stays when test_mode is 0; the function there is the retimed reset alone, as the RTL has it, which the equivalence check of the final netlist proves"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hrst_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hrst_n"]
modes = ["shift"]
reason = "in test mode the reset pins drive the synchronous resets directly, past the synchronizers"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_port*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow, and the RTL ties scan_out low"

# AHB-Lite inputs that the register map does not read
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[7]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
  "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
  "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
  "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
  "ahb_hwdata[31]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ, which the slave treats alike, and no writable register field holds HWDATA bit 7 or bits 13 to 31"

# Macros
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "tcd_port"
lef = "$port_views/tcd_port.lef"
gds = "build/eco1/tcd_port/layout/final.gds"
report = "build/signoff/tcd_port_eco1/report.json"
lib = { slow = "$port_views/tcd_port_slow.lib", typical = "$port_views/tcd_port_typical.lib", fast = "$port_views/tcd_port_fast.lib" }
