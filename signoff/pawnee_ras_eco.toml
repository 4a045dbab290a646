include = "signoff/pawnee_ras_eco.limits.toml"
design = "build/eco/design.json"

# Release 1.1 is release 1.0's final database with the region pass change copied in by the ECO stage
# (flow/eco_region_pass.tcl). The patched sources and their synthesis are in build/eco (make eco-src, eco-synth).
[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# FROZEN LAYOUT
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "to be written"

# MACROS
# The kit's Liberty and LEF serve. The behavioural models are our own, because the kit's fakeram model ORs writes
# and the 64x28 and register-file models do not match their macros.
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 14 chains after floorplan; in the RTL scan_in is unread and scan_out is tied low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "APB4 protection attributes are accepted and ignored, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the two low bits of the byte address select nothing"

# RESET CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "por_n", "apb_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3"]
reason = "asynchronous reset inputs, each asserted at once and released through its domain's reset synchronizer"

# RECEIVE CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx*/wr_gray*"]
to = ["u_rx*/g_wr_sync*stage1*"]
reason = "Gray write pointer into core_clk; one bit changes per write, bounded to 700 ps"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx*/rd_gray*"]
to = ["u_rx*/g_rd_sync*stage1*"]
reason = "Gray read pointer into rx_clkN; one bit changes per read, bounded to 700 ps"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx*/rx_clear*", "u_rx*/rx_dropping*", "u_rx*/rx_overflow*"]
reason = "receive status levels (clear done, dropping, overflow) into core_clk, each held for many cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx*/flush_q*"]
reason = "flush request level into rx_clkN, held until the core sees the clear"

[[crossing]]
scheme = "synchroniser"
to = ["u_rx*/u_core_seen*stage1*", "u_rx*/u_rx_seen*stage1*"]
from = ["u_core_reset*", "u_rx_reset*"]
reason = "reset state of each side of an elastic buffer as seen by the other, so that the buffer is cleared while either domain is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_rx*/buffer*"]
reason = "elastic buffer words, read in core_clk only after the synchronized Gray write pointer shows them written"

# APB CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb/u_bridge*req_toggle*", "u_apb/u_bridge*ack_toggle*"]
reason = "APB request and acknowledge toggles between apb_clk and core_clk"

[[crossing]]
scheme = "synchroniser"
to = ["u_apb/u_bridge*u_core_up_sync*stage1*", "u_apb/u_bridge*u_irq_sync*stage1*"]
from = ["u_core_reset*", "u_apb/irq*"]
reason = "core reset state and interrupt level into apb_clk, each held for many cycles"

[[crossing]]
scheme = "qualified"
from = ["u_apb/u_bridge*hold_*", "u_apb/u_bridge*resp_*"]
reason = "APB request held from before its toggle until the acknowledge, and the response held from before the acknowledge until the next request"
