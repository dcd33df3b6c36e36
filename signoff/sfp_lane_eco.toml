include = "signoff/sfp_lane.limits.toml"
design = "build/eco/sfp_lane.json"

[files]
synth = "build/eco/sfp_lane/results/1_2_yosys.v"
odb = "build/eco/sfp_lane/results/6_final.odb"
gds = "build/eco/sfp_lane/results/6_final.gds"

# The saturating-sum ECO starts from the closed lane. Pins, their order and
# the outline are kept so that the top's floorplan stands. The logic and the
# placement around the accumulator change: the ECO replaces the fan-in cones
# of the sum registers and adds the overflow flag and the spare register.
[frozen]
start = "build/sfp_lane/results/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the ECO replaces the accumulator's sum cones and adds two flops beside them; pins, pin order and outline stay for the top"

[[mode]]
name = "func"
sdc = ["flow/sfp_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sfp_lane/shift.sdc"]

# Lane port budgets, derived from the top floorplan in the integration notes.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# The lane is tested where it stands, so its bench builds the top's banks too.
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.sv"]

# The lane's own bench drives its token port in orders it chooses, so the
# clamped sums that depend on the order are checked exactly there.
[[extra_bench]]
top = "sfp_lane_tb"
files = ["build/eco/tb/sfp_lane_tb.sv"]
plusargs = ["+test=order", "+test=spare"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["tok_data[143]"]
reason = "bit 143 of the token is reserved and always zero (Speyeria-PRJ specification, token format)"
