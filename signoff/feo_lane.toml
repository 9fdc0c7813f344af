include = "signoff/feo_lane.limits.toml"
design = "designs/feo_lane.json"

[files]
synth = "build/feo_lane/synth/feo_lane.v"
def = "build/feo_lane/final/feo_lane.def"
gds = "build/feo_lane/final/feo_lane.gds"

# The project's own deck, beside the kit's: M1 to M3 spacing at every edge length, which the kit's deck
# leaves out where a short edge faces a long one (rules/short_edges.drc)
[decks]
own = ["rules/short_edges.drc"]

[[mode]]
name = "func"
sdc = ["constraints/feo_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feo_lane_shift.sdc"]

[timing]
max_slew_ns = 0.2
max_fanout = 32

# lane port budget, 15% of the period inside; the top delivers no input
# earlier than 3% of the period after the mean clock edge
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [3.0, 85.0]
output_pct = [0.0, 85.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0333, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the layout flow"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's test_mode pin is part of its scan interface, as the plan declares it on both levels; the lane has no test logic of its own that reads it"

# The project's own faults: each, planted in a copy, must fail an own test that passes without it.
# The lane bench at one pipe catches a single pipe that takes the second role's coefficient at the wrong
# index, code that the design's two pipes switch off.
[[fault]]
name = "one_pipe_coefficient_index"
patch = "tests/faults/one_pipe_coefficient_index.patch"
command = "make --no-print-directory unit-lane"
says = "one_pipe_fixed: FAIL"
