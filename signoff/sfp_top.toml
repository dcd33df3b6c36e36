include = "signoff/sfp_top.limits.toml"
design = "designs/sfp_top.json"
# The top holds about 160,000 cells with its lanes, so every tool gets three
# times its usual time.
patience = 3

[files]
synth = "build/sfp_top/results/1_2_yosys.v"
odb = "build/sfp_top/results/6_final.odb"
gds = "build/sfp_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sfp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sfp_top/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# The lane's views come from the routed lane with extracted parasitics, one
# corner a session (make abstract-lane).
[[macro]]
name = "sfp_lane"
lef = "build/sfp_lane/sfp_lane.lef"
gds = "build/sfp_lane/results/6_final.gds"
lib = { slow = "build/sfp_lane/sfp_lane_slow.lib", typical = "build/sfp_lane/sfp_lane_typical.lib", fast = "build/sfp_lane/sfp_lane_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asynchronous pins that reach only the two-flop reset synchronizers of both clocks"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "the lanes' scan inputs reach only SI pins of their chains, which scan_en low deselects in functional mode, so the functional SDC leaves them untimed"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cmd_req", "u_apb_regs.status_ack", "u_apb_regs.status_req"]
reason = "toggles of the two-phase command and status handshakes, each into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cmd_fields", "u_apb_regs.cmd_geom"]
reason = "command fields and geometry stay unchanged from the CMD write until the acknowledge returns, and the core copies them only while the synchronized request is pending"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.status_word", "u_apb_regs.state_sent"]
reason = "the status word is held until acknowledged and the APB side captures it only on the synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the top's chains are stitched after global placement"

# Feed points where the chip grid crosses the top's M7 straps, printed by
# make power-sources.
[power]
sources.VDD = [
  ["M7", 5.816, 7.500], ["M7", 5.816, 37.500], ["M7", 5.816, 67.500], ["M7", 5.816, 97.500],
  ["M7", 5.816, 127.500], ["M7", 5.816, 157.500], ["M7", 5.816, 187.500], ["M7", 5.816, 217.500],
  ["M7", 5.816, 247.500], ["M7", 16.616, 7.500], ["M7", 16.616, 37.500], ["M7", 16.616, 67.500],
  ["M7", 16.616, 97.500], ["M7", 16.616, 127.500], ["M7", 16.616, 157.500], ["M7", 16.616, 187.500],
  ["M7", 16.616, 217.500], ["M7", 16.616, 247.500], ["M7", 27.416, 7.500], ["M7", 27.416, 37.500],
  ["M7", 27.416, 67.500], ["M7", 27.416, 97.500], ["M7", 27.416, 127.500], ["M7", 27.416, 157.500],
  ["M7", 27.416, 187.500], ["M7", 27.416, 217.500], ["M7", 27.416, 247.500], ["M7", 38.216, 7.500],
  ["M7", 38.216, 37.500], ["M7", 38.216, 67.500], ["M7", 38.216, 97.500], ["M7", 38.216, 127.500],
  ["M7", 38.216, 157.500], ["M7", 38.216, 187.500], ["M7", 38.216, 217.500], ["M7", 38.216, 247.500],
  ["M7", 49.016, 7.500], ["M7", 49.016, 37.500], ["M7", 49.016, 67.500], ["M7", 49.016, 97.500],
  ["M7", 49.016, 127.500], ["M7", 49.016, 157.500], ["M7", 49.016, 187.500], ["M7", 49.016, 217.500],
  ["M7", 49.016, 247.500], ["M7", 59.816, 7.500], ["M7", 59.816, 37.500], ["M7", 59.816, 67.500],
  ["M7", 59.816, 97.500], ["M7", 59.816, 127.500], ["M7", 59.816, 157.500], ["M7", 59.816, 187.500],
  ["M7", 59.816, 217.500], ["M7", 59.816, 247.500], ["M7", 70.616, 7.500], ["M7", 70.616, 37.500],
  ["M7", 70.616, 67.500], ["M7", 70.616, 97.500], ["M7", 70.616, 127.500], ["M7", 70.616, 157.500],
  ["M7", 70.616, 187.500], ["M7", 70.616, 217.500], ["M7", 70.616, 247.500], ["M7", 81.416, 7.500],
  ["M7", 81.416, 37.500], ["M7", 81.416, 67.500], ["M7", 81.416, 97.500], ["M7", 81.416, 127.500],
  ["M7", 81.416, 157.500], ["M7", 81.416, 187.500], ["M7", 81.416, 217.500], ["M7", 81.416, 247.500],
  ["M7", 92.216, 7.500], ["M7", 92.216, 37.500], ["M7", 92.216, 67.500], ["M7", 92.216, 97.500],
  ["M7", 92.216, 127.500], ["M7", 92.216, 157.500], ["M7", 92.216, 187.500], ["M7", 92.216, 217.500],
  ["M7", 92.216, 247.500], ["M7", 103.016, 7.500], ["M7", 103.016, 37.500], ["M7", 103.016, 67.500],
  ["M7", 103.016, 97.500], ["M7", 103.016, 127.500], ["M7", 103.016, 157.500], ["M7", 103.016, 187.500],
  ["M7", 103.016, 217.500], ["M7", 103.016, 247.500], ["M7", 113.816, 7.500], ["M7", 113.816, 37.500],
  ["M7", 113.816, 67.500], ["M7", 113.816, 97.500], ["M7", 113.816, 127.500], ["M7", 113.816, 157.500],
  ["M7", 113.816, 187.500], ["M7", 113.816, 217.500], ["M7", 113.816, 247.500], ["M7", 124.616, 7.500],
  ["M7", 124.616, 37.500], ["M7", 124.616, 67.500], ["M7", 124.616, 97.500], ["M7", 124.616, 127.500],
  ["M7", 124.616, 157.500], ["M7", 124.616, 187.500], ["M7", 124.616, 217.500], ["M7", 124.616, 247.500],
  ["M7", 135.416, 7.500], ["M7", 135.416, 37.500], ["M7", 135.416, 67.500], ["M7", 135.416, 97.500],
  ["M7", 135.416, 127.500], ["M7", 135.416, 157.500], ["M7", 135.416, 187.500], ["M7", 135.416, 217.500],
  ["M7", 135.416, 247.500], ["M7", 146.216, 7.500], ["M7", 146.216, 37.500], ["M7", 146.216, 67.500],
  ["M7", 146.216, 97.500], ["M7", 146.216, 127.500], ["M7", 146.216, 157.500], ["M7", 146.216, 187.500],
  ["M7", 146.216, 217.500], ["M7", 146.216, 247.500], ["M7", 157.016, 7.500], ["M7", 157.016, 37.500],
  ["M7", 157.016, 67.500], ["M7", 157.016, 97.500], ["M7", 157.016, 127.500], ["M7", 157.016, 157.500],
  ["M7", 157.016, 187.500], ["M7", 157.016, 217.500], ["M7", 157.016, 247.500], ["M7", 167.816, 7.500],
  ["M7", 167.816, 37.500], ["M7", 167.816, 67.500], ["M7", 167.816, 97.500], ["M7", 167.816, 127.500],
  ["M7", 167.816, 157.500], ["M7", 167.816, 187.500], ["M7", 167.816, 217.500], ["M7", 167.816, 247.500],
  ["M7", 178.616, 7.500], ["M7", 178.616, 37.500], ["M7", 178.616, 67.500], ["M7", 178.616, 97.500],
  ["M7", 178.616, 127.500], ["M7", 178.616, 157.500], ["M7", 178.616, 187.500], ["M7", 178.616, 217.500],
  ["M7", 178.616, 247.500], ["M7", 189.416, 7.500], ["M7", 189.416, 37.500], ["M7", 189.416, 67.500],
  ["M7", 189.416, 97.500], ["M7", 189.416, 127.500], ["M7", 189.416, 157.500], ["M7", 189.416, 187.500],
  ["M7", 189.416, 217.500], ["M7", 189.416, 247.500], ["M7", 200.216, 7.500], ["M7", 200.216, 37.500],
  ["M7", 200.216, 67.500], ["M7", 200.216, 97.500], ["M7", 200.216, 127.500], ["M7", 200.216, 157.500],
  ["M7", 200.216, 187.500], ["M7", 200.216, 217.500], ["M7", 200.216, 247.500], ["M7", 211.016, 7.500],
  ["M7", 211.016, 37.500], ["M7", 211.016, 67.500], ["M7", 211.016, 97.500], ["M7", 211.016, 127.500],
  ["M7", 211.016, 157.500], ["M7", 211.016, 187.500], ["M7", 211.016, 217.500], ["M7", 211.016, 247.500],
  ["M7", 221.816, 7.500], ["M7", 221.816, 37.500], ["M7", 221.816, 67.500], ["M7", 221.816, 97.500],
  ["M7", 221.816, 127.500], ["M7", 221.816, 157.500], ["M7", 221.816, 187.500], ["M7", 221.816, 217.500],
  ["M7", 221.816, 247.500], ["M7", 232.616, 7.500], ["M7", 232.616, 37.500], ["M7", 232.616, 67.500],
  ["M7", 232.616, 97.500], ["M7", 232.616, 127.500], ["M7", 232.616, 157.500], ["M7", 232.616, 187.500],
  ["M7", 232.616, 217.500], ["M7", 232.616, 247.500], ["M7", 243.416, 7.500], ["M7", 243.416, 37.500],
  ["M7", 243.416, 67.500], ["M7", 243.416, 97.500], ["M7", 243.416, 127.500], ["M7", 243.416, 157.500],
  ["M7", 243.416, 187.500], ["M7", 243.416, 217.500], ["M7", 243.416, 247.500], ["M7", 254.216, 7.500],
  ["M7", 254.216, 37.500], ["M7", 254.216, 67.500], ["M7", 254.216, 97.500], ["M7", 254.216, 127.500],
  ["M7", 254.216, 157.500], ["M7", 254.216, 187.500], ["M7", 254.216, 217.500], ["M7", 254.216, 247.500],
  ["M7", 265.016, 7.500], ["M7", 265.016, 37.500], ["M7", 265.016, 67.500], ["M7", 265.016, 97.500],
  ["M7", 265.016, 127.500], ["M7", 265.016, 157.500], ["M7", 265.016, 187.500], ["M7", 265.016, 217.500],
  ["M7", 265.016, 247.500], ["M7", 275.816, 7.500], ["M7", 275.816, 37.500], ["M7", 275.816, 67.500],
  ["M7", 275.816, 97.500], ["M7", 275.816, 127.500], ["M7", 275.816, 157.500], ["M7", 275.816, 187.500],
  ["M7", 275.816, 217.500], ["M7", 275.816, 247.500], ["M7", 286.616, 7.500], ["M7", 286.616, 37.500],
  ["M7", 286.616, 67.500], ["M7", 286.616, 97.500], ["M7", 286.616, 127.500], ["M7", 286.616, 157.500],
  ["M7", 286.616, 187.500], ["M7", 286.616, 217.500], ["M7", 286.616, 247.500], ["M7", 297.416, 7.500],
  ["M7", 297.416, 37.500], ["M7", 297.416, 67.500], ["M7", 297.416, 97.500], ["M7", 297.416, 127.500],
  ["M7", 297.416, 157.500], ["M7", 297.416, 187.500], ["M7", 297.416, 217.500], ["M7", 297.416, 247.500],
  ["M7", 308.216, 7.500], ["M7", 308.216, 37.500], ["M7", 308.216, 67.500], ["M7", 308.216, 97.500],
  ["M7", 308.216, 127.500], ["M7", 308.216, 157.500], ["M7", 308.216, 187.500], ["M7", 308.216, 217.500],
  ["M7", 308.216, 247.500], ["M7", 319.016, 7.500], ["M7", 319.016, 37.500], ["M7", 319.016, 67.500],
  ["M7", 319.016, 97.500], ["M7", 319.016, 127.500], ["M7", 319.016, 157.500], ["M7", 319.016, 187.500],
  ["M7", 319.016, 217.500], ["M7", 319.016, 247.500], ["M7", 329.816, 7.500], ["M7", 329.816, 37.500],
  ["M7", 329.816, 67.500], ["M7", 329.816, 97.500], ["M7", 329.816, 127.500], ["M7", 329.816, 157.500],
  ["M7", 329.816, 187.500], ["M7", 329.816, 217.500], ["M7", 329.816, 247.500], ["M7", 340.616, 7.500],
  ["M7", 340.616, 37.500], ["M7", 340.616, 67.500], ["M7", 340.616, 97.500], ["M7", 340.616, 127.500],
  ["M7", 340.616, 157.500], ["M7", 340.616, 187.500], ["M7", 340.616, 217.500], ["M7", 340.616, 247.500],
  ["M7", 351.416, 7.500], ["M7", 351.416, 37.500], ["M7", 351.416, 67.500], ["M7", 351.416, 97.500],
  ["M7", 351.416, 127.500], ["M7", 351.416, 157.500], ["M7", 351.416, 187.500], ["M7", 351.416, 217.500],
  ["M7", 351.416, 247.500], ["M7", 362.216, 7.500], ["M7", 362.216, 37.500], ["M7", 362.216, 67.500],
  ["M7", 362.216, 97.500], ["M7", 362.216, 127.500], ["M7", 362.216, 157.500], ["M7", 362.216, 187.500],
  ["M7", 362.216, 217.500], ["M7", 362.216, 247.500],
]
sources.VSS = [
  ["M7", 5.400, 22.500], ["M7", 5.400, 52.500], ["M7", 5.400, 82.500], ["M7", 5.400, 112.500],
  ["M7", 5.400, 142.500], ["M7", 5.400, 172.500], ["M7", 5.400, 202.500], ["M7", 5.400, 232.500],
  ["M7", 5.400, 262.500], ["M7", 16.200, 22.500], ["M7", 16.200, 52.500], ["M7", 16.200, 82.500],
  ["M7", 16.200, 112.500], ["M7", 16.200, 142.500], ["M7", 16.200, 172.500], ["M7", 16.200, 202.500],
  ["M7", 16.200, 232.500], ["M7", 16.200, 262.500], ["M7", 27.000, 22.500], ["M7", 27.000, 52.500],
  ["M7", 27.000, 82.500], ["M7", 27.000, 112.500], ["M7", 27.000, 142.500], ["M7", 27.000, 172.500],
  ["M7", 27.000, 202.500], ["M7", 27.000, 232.500], ["M7", 27.000, 262.500], ["M7", 37.800, 22.500],
  ["M7", 37.800, 52.500], ["M7", 37.800, 82.500], ["M7", 37.800, 112.500], ["M7", 37.800, 142.500],
  ["M7", 37.800, 172.500], ["M7", 37.800, 202.500], ["M7", 37.800, 232.500], ["M7", 37.800, 262.500],
  ["M7", 48.600, 22.500], ["M7", 48.600, 52.500], ["M7", 48.600, 82.500], ["M7", 48.600, 112.500],
  ["M7", 48.600, 142.500], ["M7", 48.600, 172.500], ["M7", 48.600, 202.500], ["M7", 48.600, 232.500],
  ["M7", 48.600, 262.500], ["M7", 59.400, 22.500], ["M7", 59.400, 52.500], ["M7", 59.400, 82.500],
  ["M7", 59.400, 112.500], ["M7", 59.400, 142.500], ["M7", 59.400, 172.500], ["M7", 59.400, 202.500],
  ["M7", 59.400, 232.500], ["M7", 59.400, 262.500], ["M7", 70.200, 22.500], ["M7", 70.200, 52.500],
  ["M7", 70.200, 82.500], ["M7", 70.200, 112.500], ["M7", 70.200, 142.500], ["M7", 70.200, 172.500],
  ["M7", 70.200, 202.500], ["M7", 70.200, 232.500], ["M7", 70.200, 262.500], ["M7", 81.000, 22.500],
  ["M7", 81.000, 52.500], ["M7", 81.000, 82.500], ["M7", 81.000, 112.500], ["M7", 81.000, 142.500],
  ["M7", 81.000, 172.500], ["M7", 81.000, 202.500], ["M7", 81.000, 232.500], ["M7", 81.000, 262.500],
  ["M7", 91.800, 22.500], ["M7", 91.800, 52.500], ["M7", 91.800, 82.500], ["M7", 91.800, 112.500],
  ["M7", 91.800, 142.500], ["M7", 91.800, 172.500], ["M7", 91.800, 202.500], ["M7", 91.800, 232.500],
  ["M7", 91.800, 262.500], ["M7", 102.600, 22.500], ["M7", 102.600, 52.500], ["M7", 102.600, 82.500],
  ["M7", 102.600, 112.500], ["M7", 102.600, 142.500], ["M7", 102.600, 172.500], ["M7", 102.600, 202.500],
  ["M7", 102.600, 232.500], ["M7", 102.600, 262.500], ["M7", 113.400, 22.500], ["M7", 113.400, 52.500],
  ["M7", 113.400, 82.500], ["M7", 113.400, 112.500], ["M7", 113.400, 142.500], ["M7", 113.400, 172.500],
  ["M7", 113.400, 202.500], ["M7", 113.400, 232.500], ["M7", 113.400, 262.500], ["M7", 124.200, 22.500],
  ["M7", 124.200, 52.500], ["M7", 124.200, 82.500], ["M7", 124.200, 112.500], ["M7", 124.200, 142.500],
  ["M7", 124.200, 172.500], ["M7", 124.200, 202.500], ["M7", 124.200, 232.500], ["M7", 124.200, 262.500],
  ["M7", 135.000, 22.500], ["M7", 135.000, 52.500], ["M7", 135.000, 82.500], ["M7", 135.000, 112.500],
  ["M7", 135.000, 142.500], ["M7", 135.000, 172.500], ["M7", 135.000, 202.500], ["M7", 135.000, 232.500],
  ["M7", 135.000, 262.500], ["M7", 145.800, 22.500], ["M7", 145.800, 52.500], ["M7", 145.800, 82.500],
  ["M7", 145.800, 112.500], ["M7", 145.800, 142.500], ["M7", 145.800, 172.500], ["M7", 145.800, 202.500],
  ["M7", 145.800, 232.500], ["M7", 145.800, 262.500], ["M7", 156.600, 22.500], ["M7", 156.600, 52.500],
  ["M7", 156.600, 82.500], ["M7", 156.600, 112.500], ["M7", 156.600, 142.500], ["M7", 156.600, 172.500],
  ["M7", 156.600, 202.500], ["M7", 156.600, 232.500], ["M7", 156.600, 262.500], ["M7", 167.400, 22.500],
  ["M7", 167.400, 52.500], ["M7", 167.400, 82.500], ["M7", 167.400, 112.500], ["M7", 167.400, 142.500],
  ["M7", 167.400, 172.500], ["M7", 167.400, 202.500], ["M7", 167.400, 232.500], ["M7", 167.400, 262.500],
  ["M7", 178.200, 22.500], ["M7", 178.200, 52.500], ["M7", 178.200, 82.500], ["M7", 178.200, 112.500],
  ["M7", 178.200, 142.500], ["M7", 178.200, 172.500], ["M7", 178.200, 202.500], ["M7", 178.200, 232.500],
  ["M7", 178.200, 262.500], ["M7", 189.000, 22.500], ["M7", 189.000, 52.500], ["M7", 189.000, 82.500],
  ["M7", 189.000, 112.500], ["M7", 189.000, 142.500], ["M7", 189.000, 172.500], ["M7", 189.000, 202.500],
  ["M7", 189.000, 232.500], ["M7", 189.000, 262.500], ["M7", 199.800, 22.500], ["M7", 199.800, 52.500],
  ["M7", 199.800, 82.500], ["M7", 199.800, 112.500], ["M7", 199.800, 142.500], ["M7", 199.800, 172.500],
  ["M7", 199.800, 202.500], ["M7", 199.800, 232.500], ["M7", 199.800, 262.500], ["M7", 210.600, 22.500],
  ["M7", 210.600, 52.500], ["M7", 210.600, 82.500], ["M7", 210.600, 112.500], ["M7", 210.600, 142.500],
  ["M7", 210.600, 172.500], ["M7", 210.600, 202.500], ["M7", 210.600, 232.500], ["M7", 210.600, 262.500],
  ["M7", 221.400, 22.500], ["M7", 221.400, 52.500], ["M7", 221.400, 82.500], ["M7", 221.400, 112.500],
  ["M7", 221.400, 142.500], ["M7", 221.400, 172.500], ["M7", 221.400, 202.500], ["M7", 221.400, 232.500],
  ["M7", 221.400, 262.500], ["M7", 232.200, 22.500], ["M7", 232.200, 52.500], ["M7", 232.200, 82.500],
  ["M7", 232.200, 112.500], ["M7", 232.200, 142.500], ["M7", 232.200, 172.500], ["M7", 232.200, 202.500],
  ["M7", 232.200, 232.500], ["M7", 232.200, 262.500], ["M7", 243.000, 22.500], ["M7", 243.000, 52.500],
  ["M7", 243.000, 82.500], ["M7", 243.000, 112.500], ["M7", 243.000, 142.500], ["M7", 243.000, 172.500],
  ["M7", 243.000, 202.500], ["M7", 243.000, 232.500], ["M7", 243.000, 262.500], ["M7", 253.800, 22.500],
  ["M7", 253.800, 52.500], ["M7", 253.800, 82.500], ["M7", 253.800, 112.500], ["M7", 253.800, 142.500],
  ["M7", 253.800, 172.500], ["M7", 253.800, 202.500], ["M7", 253.800, 232.500], ["M7", 253.800, 262.500],
  ["M7", 264.600, 22.500], ["M7", 264.600, 52.500], ["M7", 264.600, 82.500], ["M7", 264.600, 112.500],
  ["M7", 264.600, 142.500], ["M7", 264.600, 172.500], ["M7", 264.600, 202.500], ["M7", 264.600, 232.500],
  ["M7", 264.600, 262.500], ["M7", 275.400, 22.500], ["M7", 275.400, 52.500], ["M7", 275.400, 82.500],
  ["M7", 275.400, 112.500], ["M7", 275.400, 142.500], ["M7", 275.400, 172.500], ["M7", 275.400, 202.500],
  ["M7", 275.400, 232.500], ["M7", 275.400, 262.500], ["M7", 286.200, 22.500], ["M7", 286.200, 52.500],
  ["M7", 286.200, 82.500], ["M7", 286.200, 112.500], ["M7", 286.200, 142.500], ["M7", 286.200, 172.500],
  ["M7", 286.200, 202.500], ["M7", 286.200, 232.500], ["M7", 286.200, 262.500], ["M7", 297.000, 22.500],
  ["M7", 297.000, 52.500], ["M7", 297.000, 82.500], ["M7", 297.000, 112.500], ["M7", 297.000, 142.500],
  ["M7", 297.000, 172.500], ["M7", 297.000, 202.500], ["M7", 297.000, 232.500], ["M7", 297.000, 262.500],
  ["M7", 307.800, 22.500], ["M7", 307.800, 52.500], ["M7", 307.800, 82.500], ["M7", 307.800, 112.500],
  ["M7", 307.800, 142.500], ["M7", 307.800, 172.500], ["M7", 307.800, 202.500], ["M7", 307.800, 232.500],
  ["M7", 307.800, 262.500], ["M7", 318.600, 22.500], ["M7", 318.600, 52.500], ["M7", 318.600, 82.500],
  ["M7", 318.600, 112.500], ["M7", 318.600, 142.500], ["M7", 318.600, 172.500], ["M7", 318.600, 202.500],
  ["M7", 318.600, 232.500], ["M7", 318.600, 262.500], ["M7", 329.400, 22.500], ["M7", 329.400, 52.500],
  ["M7", 329.400, 82.500], ["M7", 329.400, 112.500], ["M7", 329.400, 142.500], ["M7", 329.400, 172.500],
  ["M7", 329.400, 202.500], ["M7", 329.400, 232.500], ["M7", 329.400, 262.500], ["M7", 340.200, 22.500],
  ["M7", 340.200, 52.500], ["M7", 340.200, 82.500], ["M7", 340.200, 112.500], ["M7", 340.200, 142.500],
  ["M7", 340.200, 172.500], ["M7", 340.200, 202.500], ["M7", 340.200, 232.500], ["M7", 340.200, 262.500],
  ["M7", 351.000, 22.500], ["M7", 351.000, 52.500], ["M7", 351.000, 82.500], ["M7", 351.000, 112.500],
  ["M7", 351.000, 142.500], ["M7", 351.000, 172.500], ["M7", 351.000, 202.500], ["M7", 351.000, 232.500],
  ["M7", 351.000, 262.500], ["M7", 361.800, 22.500], ["M7", 361.800, 52.500], ["M7", 361.800, 82.500],
  ["M7", 361.800, 112.500], ["M7", 361.800, 142.500], ["M7", 361.800, 172.500], ["M7", 361.800, 202.500],
  ["M7", 361.800, 232.500], ["M7", 361.800, 262.500],
]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits 1:0 are ignored (Speyeria-PRJ interface, ports)"
