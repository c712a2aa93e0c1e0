# Port partition after functional ECO 1 (release 1.5): sign-off configuration
include = "signoff/tcd_port.limits.toml"
design = "designs/tcd_port_eco1.json"

# The ECO starts from release 1.4's routed partition, which make rebuilds unchanged
[frozen]
start = "build/tcd_port/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# _22985_ made lane_word[70]'s input and _23005_ lane_word[71]'s, each an AND2 of the word's
# enable and its parity, replaced by an AOI21 with the flush net (flow/scripts/eco1_port.tcl)
except = ["_22985_", "_23005_"]
reason = "functional ECO 1 replaces the two gates before the lane parity registers, for odd parity and the idle word"

[files]
synth = "build/eco1/tcd_port/synth/tcd_port.v"
def = "build/eco1/tcd_port/layout/final.def"
gds = "build/eco1/tcd_port/layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tcd_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcd_port.shift.sdc"]

# Port budgets, derived in the constraints document
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "bus_*"
input_ns = [0.03, 0.6]

[[timing.port]]
name = "credit"
output_ns = [0.0, 0.7]

[[timing.port]]
name = "port_up"
output_ns = [0.0, 0.7]

[[timing.port]]
name = "type_errors*"
output_ns = [0.0, 0.7]

[[timing.port]]
name = "lane*_data*"
output_ns = [-0.572, 0.542]
against = "pin"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.235]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.235]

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
from = ["u_fifo.write_gray*"]
reason = "FIFO write pointer in the offset Gray code, one bit change per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray*"]
reason = "FIFO read pointer in the offset Gray code, one bit change per step"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*.data*"]
reason = "FIFO words, read only once the synchronized write pointer shows them and held until freed"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.port_running*"]
reason = "port side release, a level that lets port_up rise"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "port_rst_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "port_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins drive the synchronous resets directly, past the synchronizers"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow, and the RTL ties scan_out low"

# The bench instantiates the whole top, so the context macro needs its model here too
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
