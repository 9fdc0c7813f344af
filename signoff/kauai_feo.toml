include = ["signoff/kauai_feo.limits.toml", "signoff/kauai_feo.sources.toml"]
design = "designs/kauai_feo.json"
# the router's rule check of one tile ran past its 30-minute time-out on the
# cluster's die with the machine loaded
patience = 3

[files]
synth = "build/kauai_feo/synth/kauai_feo.v"
def = "build/kauai_feo/final/kauai_feo.def"
gds = "build/kauai_feo/final/kauai_feo.gds"

# The project's own deck, beside the kit's: M1 to M3 spacing at every edge length, which the kit's deck
# leaves out where a short edge faces a long one (rules/short_edges.drc)
[decks]
own = ["rules/short_edges.drc"]

[[mode]]
name = "func"
sdc = ["constraints/kauai_feo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kauai_feo_shift.sdc"]

[timing]
max_slew_ns = 0.2
max_fanout = 32

# The scan ports stay timed in functional mode at 30% of their clock's period, as the
# functional SDC gives them; the limits name no budget for them in that mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "feo_lane"
lef = "build/feo_lane/views/feo_lane.lef"
gds = "build/feo_lane/final/feo_lane.gds"
lib = { slow = "build/feo_lane/views/feo_lane_SS.lib", typical = "build/feo_lane/views/feo_lane_TT.lib", fast = "build/feo_lane/views/feo_lane_FF.lib" }

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["rtl/sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, "feo_lane/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the layout flow, with lockup latches at the lanes, whose scan inputs the RTL leaves tied"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: the slave treats SEQ and NONSEQ alike, so only htrans[1] (a transfer or not) is read"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "DLLx1 lockup latches where a scan chain enters a lane from the top, passes from one lane to the other or leaves a lane, against the skew between the trees"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the ports, each released through the feo_reset_sync of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge", "u_regs.core_ready"]
reason = "the AHB bridge's four-phase handshake and the core's readiness, each through a two-flop feo_sync of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_address", "u_bridge.held_write", "u_bridge.held_wdata", "u_bridge.held_rdata", "u_bridge.held_error"]
reason = "held from the request until the acknowledge, and read only behind the synchronized request (core side) or acknowledge (fabric side)"

# the 48 um spine of release 1.1 (376.758 x 295.920 um); the limits' 129,600 um2 still applies
[[goal]]
figure = "die_area_um2"
max = 111500

# The project's own faults: each, planted in a copy, must fail an own test that passes without it.
# The own deck on the whole die catches a top wire's end 14 nm from a lane's via pad, the gap of
# release 1.4's layout, which the kit's deck leaves out.
[[fault]]
name = "short_edge_gap"
build = "python3 tests/faults/short_edge_gap.py build/kauai_feo/final/kauai_feo.gds"
command = "make --no-print-directory drc-short-edges-kauai_feo"
says = "FAIL drc short edges kauai_feo: M3.S.1: 1 markers"
needs = ["build/kauai_feo/final/kauai_feo.gds"]
