include = "signoff/pawnee_ras.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# HAND-OFF VIEWS
# make handoff copies these from build/views into views/.
[[rebuilt]]
committed = "views/pawnee_ras.lef"
built = "build/views/pawnee_ras.lef"

[[rebuilt]]
committed = "views/pawnee_ras_*.lib"
built = "build/views/pawnee_ras_*.lib"

[[rebuilt]]
committed = "views/pawnee_ras_*.sdc"
built = "build/views/pawnee_ras_*.sdc"

[[rebuilt]]
committed = "views/pins_*.txt"
built = "build/views/pins_*.txt"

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
reason = "asynchronous reset inputs, each caught at once and released by its domain's reset synchronizer. The core and APB domains take that output through a second synchronizer (u_core_reset_retime, u_por_reset_retime, u_apb_reset_retime), so that their flops see assertion and release at one edge"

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

# PLANTED FAULTS
# Stripe lock faults of the lock unit bench that the top-level bench catches too, all in its hostwrite run
[[fault]]
patch = "tests/cases/faults/lock_hold_hit_blocks_commit.patch"
fails = "bench:run/test=hostwrite"

[[fault]]
patch = "tests/cases/faults/lock_hold_on_any_hit.patch"
fails = "bench:run/test=hostwrite"

[[fault]]
patch = "tests/cases/faults/lock_writing_does_not_hold.patch"
fails = "bench:run/test=hostwrite"

# Own checks, each with its plant script. The damaged copy of the database replaces 6_final.odb, which the
# checks choose, and the reset faults replace RTL files.
# The reset checks run on the RTL alone here, so that they need no layout.
[[fault]]
name = "reset_x_pslverr_unreset"
build = "python3 tests/checks/plant_reset_fault.py && cp build/checks/faults/rtl/apb_bridge.sv rtl/apb_bridge.sv"
command = "CHECK_RTL_DIR=rtl make check-reset-x"
says = "CHECK FAIL reset-x"

[[fault]]
name = "reset_race_unretimed"
build = "python3 tests/checks/plant_race_fault.py && cp build/checks/faults/reset_race_rtl/pawnee_ras.sv build/checks/faults/reset_race_rtl/apb_bridge.sv rtl/"
command = "make check-reset-race"
says = "cases failed: commit launch response"

[[fault]]
name = "gray_pointer_delay"
build = "QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit tests/checks/plant_gray_fault.tcl && mv build/checks/faults/gray.odb build/flow/6_final.odb"
command = "make check-gray"
says = "CHECK FAIL gray"
release = true
needs = ["build/flow/6_final.odb"]

[[fault]]
name = "slvt_every_cell"
build = "QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit tests/checks/plant_slvt_fault.tcl && mv build/checks/faults/slvt.odb build/flow/6_final.odb"
command = "make check-slvt"
says = "CHECK FAIL slvt"
release = true
needs = ["build/flow/6_final.odb"]

[[fault]]
name = "util_floorplan_short_of_cells"
build = "QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit tests/checks/plant_util_fault.tcl && mv build/checks/faults/util_floorplan.odb build/flow/2_1_floorplan.odb"
command = "make check-util"
says = "points: missed"
release = true
needs = ["build/flow/6_final.odb", "build/flow/2_1_floorplan.odb"]

# The clock check fails on a clean copy while core_clk insertion is over 350 ps, so this entry then fails too.
[[fault]]
name = "clocks_delayed_sink"
build = "QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit tests/checks/plant_clock_fault.tcl && mv build/checks/faults/clocks.odb build/flow/6_final.odb"
command = "make check-clocks"
says = "CHECK FAIL clocks"
release = true
needs = ["build/flow/6_final.odb"]

[[fault]]
name = "scan_bypassed_flop"
build = "QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit tests/checks/plant_scan_fault.tcl && mv build/checks/faults/scan.odb build/flow/6_final.odb"
command = "make check-scan"
says = "CHECK FAIL scan"
release = true
needs = ["build/flow/6_final.odb"]

# A first synchronizer flop of the write pointer, an endpoint of the shift exceptions, off its chain
[[fault]]
name = "scan_exception_endpoint_off_chain"
build = "QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit tests/checks/plant_scan_exception_fault.tcl && mv build/checks/faults/scan_exception.odb build/flow/6_final.odb"
command = "make check-scan"
says = "not proved: u_rx0/g_wr_sync[0].u_sync.stage1"
release = true
needs = ["build/flow/6_final.odb"]
