include = "signoff/sfp_top.limits.toml"
design = "designs/sfp_top.json"
# The top holds about 160,000 cells with its lanes, so every tool gets three
# times its usual time.
patience = 3

[files]
synth = "build/sfp_top/results/1_2_yosys.v"
odb = "build/sfp_top/repair/results/6_final.odb"
gds = "build/sfp_top/repair/results/6_final.gds"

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
reason = "both resets are asynchronous pins that reach only the two-flop reset synchronizers of both clocks, in shift mode as well, where the functional paths are timed"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "the lanes' scan inputs reach only SI pins of their chains, which scan_en low deselects in functional mode, so the functional SDC leaves them untimed"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cmd_req", "u_apb_regs.status_ack", "u_apb_regs.status_req"]
gated_by = ["u_apb_reset_clk_sync.rst"]
reason = "toggles of the two-phase command and status handshakes, each into its own two-flop synchronizer; the APB reset, synchronized to clk, clears the core's ends of both handshakes"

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
  ["M7", 70.616, 187.500], ["M7", 70.616, 217.500], ["M7", 70.616, 247.500], ["M7", 79.376, 7.500],
  ["M7", 79.376, 37.500], ["M7", 79.376, 67.500], ["M7", 79.376, 97.500], ["M7", 79.376, 127.500],
  ["M7", 79.376, 157.500], ["M7", 79.376, 187.500], ["M7", 79.376, 217.500], ["M7", 79.376, 247.500],
  ["M7", 81.416, 7.500], ["M7", 81.416, 37.500], ["M7", 81.416, 67.500], ["M7", 81.416, 97.500],
  ["M7", 81.416, 127.500], ["M7", 81.416, 157.500], ["M7", 81.416, 187.500], ["M7", 81.416, 217.500],
  ["M7", 81.416, 247.500], ["M7", 83.088, 7.500], ["M7", 83.088, 37.500], ["M7", 83.088, 67.500],
  ["M7", 83.088, 97.500], ["M7", 83.088, 127.500], ["M7", 83.088, 157.500], ["M7", 83.088, 187.500],
  ["M7", 83.088, 217.500], ["M7", 83.088, 247.500], ["M7", 84.496, 7.500], ["M7", 84.496, 37.500],
  ["M7", 84.496, 67.500], ["M7", 84.496, 97.500], ["M7", 84.496, 127.500], ["M7", 84.496, 157.500],
  ["M7", 84.496, 187.500], ["M7", 84.496, 217.500], ["M7", 84.496, 247.500], ["M7", 85.904, 7.500],
  ["M7", 85.904, 37.500], ["M7", 85.904, 67.500], ["M7", 85.904, 97.500], ["M7", 85.904, 127.500],
  ["M7", 85.904, 157.500], ["M7", 85.904, 187.500], ["M7", 85.904, 217.500], ["M7", 85.904, 247.500],
  ["M7", 87.312, 7.500], ["M7", 87.312, 37.500], ["M7", 87.312, 67.500], ["M7", 87.312, 97.500],
  ["M7", 87.312, 127.500], ["M7", 87.312, 157.500], ["M7", 87.312, 187.500], ["M7", 87.312, 217.500],
  ["M7", 87.312, 247.500], ["M7", 92.216, 7.500], ["M7", 92.216, 37.500], ["M7", 92.216, 67.500],
  ["M7", 92.216, 97.500], ["M7", 92.216, 127.500], ["M7", 92.216, 157.500], ["M7", 92.216, 187.500],
  ["M7", 92.216, 217.500], ["M7", 92.216, 247.500], ["M7", 103.016, 7.500], ["M7", 103.016, 37.500],
  ["M7", 103.016, 67.500], ["M7", 103.016, 97.500], ["M7", 103.016, 127.500], ["M7", 103.016, 157.500],
  ["M7", 103.016, 187.500], ["M7", 103.016, 217.500], ["M7", 103.016, 247.500], ["M7", 113.816, 7.500],
  ["M7", 113.816, 37.500], ["M7", 113.816, 67.500], ["M7", 113.816, 97.500], ["M7", 113.816, 127.500],
  ["M7", 113.816, 157.500], ["M7", 113.816, 187.500], ["M7", 113.816, 217.500], ["M7", 113.816, 247.500],
  ["M7", 124.616, 7.500], ["M7", 124.616, 37.500], ["M7", 124.616, 67.500], ["M7", 124.616, 97.500],
  ["M7", 124.616, 127.500], ["M7", 124.616, 157.500], ["M7", 124.616, 187.500], ["M7", 124.616, 217.500],
  ["M7", 124.616, 247.500], ["M7", 135.416, 7.500], ["M7", 135.416, 37.500], ["M7", 135.416, 67.500],
  ["M7", 135.416, 97.500], ["M7", 135.416, 127.500], ["M7", 135.416, 157.500], ["M7", 135.416, 187.500],
  ["M7", 135.416, 217.500], ["M7", 135.416, 247.500], ["M7", 146.216, 7.500], ["M7", 146.216, 37.500],
  ["M7", 146.216, 67.500], ["M7", 146.216, 97.500], ["M7", 146.216, 127.500], ["M7", 146.216, 157.500],
  ["M7", 146.216, 187.500], ["M7", 146.216, 217.500], ["M7", 146.216, 247.500], ["M7", 157.016, 7.500],
  ["M7", 157.016, 37.500], ["M7", 157.016, 67.500], ["M7", 157.016, 97.500], ["M7", 157.016, 127.500],
  ["M7", 157.016, 157.500], ["M7", 157.016, 187.500], ["M7", 157.016, 217.500], ["M7", 157.016, 247.500],
  ["M7", 167.816, 7.500], ["M7", 167.816, 37.500], ["M7", 167.816, 67.500], ["M7", 167.816, 97.500],
  ["M7", 167.816, 127.500], ["M7", 167.816, 157.500], ["M7", 167.816, 187.500], ["M7", 167.816, 217.500],
  ["M7", 167.816, 247.500], ["M7", 170.896, 7.500], ["M7", 170.896, 37.500], ["M7", 170.896, 67.500],
  ["M7", 170.896, 97.500], ["M7", 170.896, 127.500], ["M7", 170.896, 157.500], ["M7", 170.896, 187.500],
  ["M7", 170.896, 217.500], ["M7", 170.896, 247.500], ["M7", 172.304, 7.500], ["M7", 172.304, 37.500],
  ["M7", 172.304, 67.500], ["M7", 172.304, 97.500], ["M7", 172.304, 127.500], ["M7", 172.304, 157.500],
  ["M7", 172.304, 187.500], ["M7", 172.304, 217.500], ["M7", 172.304, 247.500], ["M7", 173.712, 7.500],
  ["M7", 173.712, 37.500], ["M7", 173.712, 67.500], ["M7", 173.712, 97.500], ["M7", 173.712, 127.500],
  ["M7", 173.712, 157.500], ["M7", 173.712, 187.500], ["M7", 173.712, 217.500], ["M7", 173.712, 247.500],
  ["M7", 175.120, 7.500], ["M7", 175.120, 37.500], ["M7", 175.120, 67.500], ["M7", 175.120, 97.500],
  ["M7", 175.120, 127.500], ["M7", 175.120, 157.500], ["M7", 175.120, 187.500], ["M7", 175.120, 217.500],
  ["M7", 175.120, 247.500], ["M7", 176.528, 7.500], ["M7", 176.528, 37.500], ["M7", 176.528, 67.500],
  ["M7", 176.528, 97.500], ["M7", 176.528, 127.500], ["M7", 176.528, 157.500], ["M7", 176.528, 187.500],
  ["M7", 176.528, 217.500], ["M7", 176.528, 247.500], ["M7", 178.616, 7.500], ["M7", 178.616, 37.500],
  ["M7", 178.616, 67.500], ["M7", 178.616, 97.500], ["M7", 178.616, 127.500], ["M7", 178.616, 157.500],
  ["M7", 178.616, 187.500], ["M7", 178.616, 217.500], ["M7", 178.616, 247.500], ["M7", 180.304, 7.500],
  ["M7", 180.304, 37.500], ["M7", 180.304, 67.500], ["M7", 180.304, 97.500], ["M7", 180.304, 127.500],
  ["M7", 180.304, 157.500], ["M7", 180.304, 187.500], ["M7", 180.304, 217.500], ["M7", 180.304, 247.500],
  ["M7", 189.416, 7.500], ["M7", 189.416, 37.500], ["M7", 189.416, 67.500], ["M7", 189.416, 97.500],
  ["M7", 189.416, 127.500], ["M7", 189.416, 157.500], ["M7", 189.416, 187.500], ["M7", 189.416, 217.500],
  ["M7", 189.416, 247.500], ["M7", 200.216, 7.500], ["M7", 200.216, 37.500], ["M7", 200.216, 67.500],
  ["M7", 200.216, 97.500], ["M7", 200.216, 127.500], ["M7", 200.216, 157.500], ["M7", 200.216, 187.500],
  ["M7", 200.216, 217.500], ["M7", 200.216, 247.500], ["M7", 211.016, 7.500], ["M7", 211.016, 37.500],
  ["M7", 211.016, 67.500], ["M7", 211.016, 97.500], ["M7", 211.016, 127.500], ["M7", 211.016, 157.500],
  ["M7", 211.016, 187.500], ["M7", 211.016, 217.500], ["M7", 211.016, 247.500], ["M7", 221.816, 7.500],
  ["M7", 221.816, 37.500], ["M7", 221.816, 67.500], ["M7", 221.816, 97.500], ["M7", 221.816, 127.500],
  ["M7", 221.816, 157.500], ["M7", 221.816, 187.500], ["M7", 221.816, 217.500], ["M7", 221.816, 247.500],
  ["M7", 232.616, 7.500], ["M7", 232.616, 37.500], ["M7", 232.616, 67.500], ["M7", 232.616, 97.500],
  ["M7", 232.616, 127.500], ["M7", 232.616, 157.500], ["M7", 232.616, 187.500], ["M7", 232.616, 217.500],
  ["M7", 232.616, 247.500], ["M7", 243.416, 7.500], ["M7", 243.416, 37.500], ["M7", 243.416, 67.500],
  ["M7", 243.416, 97.500], ["M7", 243.416, 127.500], ["M7", 243.416, 157.500], ["M7", 243.416, 187.500],
  ["M7", 243.416, 217.500], ["M7", 243.416, 247.500], ["M7", 254.216, 7.500], ["M7", 254.216, 37.500],
  ["M7", 254.216, 67.500], ["M7", 254.216, 97.500], ["M7", 254.216, 127.500], ["M7", 254.216, 157.500],
  ["M7", 254.216, 187.500], ["M7", 254.216, 217.500], ["M7", 254.216, 247.500], ["M7", 265.016, 7.500],
  ["M7", 265.016, 37.500], ["M7", 265.016, 67.500], ["M7", 265.016, 97.500], ["M7", 265.016, 127.500],
  ["M7", 265.016, 157.500], ["M7", 265.016, 187.500], ["M7", 265.016, 217.500], ["M7", 265.016, 247.500],
  ["M7", 266.704, 7.500], ["M7", 266.704, 37.500], ["M7", 266.704, 67.500], ["M7", 266.704, 97.500],
  ["M7", 266.704, 127.500], ["M7", 266.704, 157.500], ["M7", 266.704, 187.500], ["M7", 266.704, 217.500],
  ["M7", 266.704, 247.500], ["M7", 268.112, 7.500], ["M7", 268.112, 37.500], ["M7", 268.112, 67.500],
  ["M7", 268.112, 97.500], ["M7", 268.112, 127.500], ["M7", 268.112, 157.500], ["M7", 268.112, 187.500],
  ["M7", 268.112, 217.500], ["M7", 268.112, 247.500], ["M7", 269.520, 7.500], ["M7", 269.520, 37.500],
  ["M7", 269.520, 67.500], ["M7", 269.520, 97.500], ["M7", 269.520, 127.500], ["M7", 269.520, 157.500],
  ["M7", 269.520, 187.500], ["M7", 269.520, 217.500], ["M7", 269.520, 247.500], ["M7", 270.928, 7.500],
  ["M7", 270.928, 37.500], ["M7", 270.928, 67.500], ["M7", 270.928, 97.500], ["M7", 270.928, 127.500],
  ["M7", 270.928, 157.500], ["M7", 270.928, 187.500], ["M7", 270.928, 217.500], ["M7", 270.928, 247.500],
  ["M7", 272.336, 7.500], ["M7", 272.336, 37.500], ["M7", 272.336, 67.500], ["M7", 272.336, 97.500],
  ["M7", 272.336, 127.500], ["M7", 272.336, 157.500], ["M7", 272.336, 187.500], ["M7", 272.336, 217.500],
  ["M7", 272.336, 247.500], ["M7", 275.816, 7.500], ["M7", 275.816, 37.500], ["M7", 275.816, 67.500],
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
  ["M7", 351.416, 247.500], ["M7", 357.328, 7.500], ["M7", 357.328, 37.500], ["M7", 357.328, 67.500],
  ["M7", 357.328, 97.500], ["M7", 357.328, 127.500], ["M7", 357.328, 157.500], ["M7", 357.328, 187.500],
  ["M7", 357.328, 217.500], ["M7", 357.328, 247.500], ["M7", 358.736, 7.500], ["M7", 358.736, 37.500],
  ["M7", 358.736, 67.500], ["M7", 358.736, 97.500], ["M7", 358.736, 127.500], ["M7", 358.736, 157.500],
  ["M7", 358.736, 187.500], ["M7", 358.736, 217.500], ["M7", 358.736, 247.500], ["M7", 360.144, 7.500],
  ["M7", 360.144, 37.500], ["M7", 360.144, 67.500], ["M7", 360.144, 97.500], ["M7", 360.144, 127.500],
  ["M7", 360.144, 157.500], ["M7", 360.144, 187.500], ["M7", 360.144, 217.500], ["M7", 360.144, 247.500],
  ["M7", 362.216, 7.500], ["M7", 362.216, 37.500], ["M7", 362.216, 67.500], ["M7", 362.216, 97.500],
  ["M7", 362.216, 127.500], ["M7", 362.216, 157.500], ["M7", 362.216, 187.500], ["M7", 362.216, 217.500],
  ["M7", 362.216, 247.500], ["M7", 363.920, 7.500], ["M7", 363.920, 37.500], ["M7", 363.920, 67.500],
  ["M7", 363.920, 97.500], ["M7", 363.920, 127.500], ["M7", 363.920, 157.500], ["M7", 363.920, 187.500],
  ["M7", 363.920, 217.500], ["M7", 363.920, 247.500], ["M7", 365.328, 7.500], ["M7", 365.328, 37.500],
  ["M7", 365.328, 67.500], ["M7", 365.328, 97.500], ["M7", 365.328, 127.500], ["M7", 365.328, 157.500],
  ["M7", 365.328, 187.500], ["M7", 365.328, 217.500], ["M7", 365.328, 247.500],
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
  ["M7", 70.200, 202.500], ["M7", 70.200, 232.500], ["M7", 70.200, 262.500], ["M7", 78.672, 22.500],
  ["M7", 78.672, 52.500], ["M7", 78.672, 82.500], ["M7", 78.672, 112.500], ["M7", 78.672, 142.500],
  ["M7", 78.672, 172.500], ["M7", 78.672, 202.500], ["M7", 78.672, 232.500], ["M7", 78.672, 262.500],
  ["M7", 81.000, 22.500], ["M7", 81.000, 52.500], ["M7", 81.000, 82.500], ["M7", 81.000, 112.500],
  ["M7", 81.000, 142.500], ["M7", 81.000, 172.500], ["M7", 81.000, 202.500], ["M7", 81.000, 232.500],
  ["M7", 81.000, 262.500], ["M7", 82.384, 22.500], ["M7", 82.384, 52.500], ["M7", 82.384, 82.500],
  ["M7", 82.384, 112.500], ["M7", 82.384, 142.500], ["M7", 82.384, 172.500], ["M7", 82.384, 202.500],
  ["M7", 82.384, 232.500], ["M7", 82.384, 262.500], ["M7", 83.792, 22.500], ["M7", 83.792, 52.500],
  ["M7", 83.792, 82.500], ["M7", 83.792, 112.500], ["M7", 83.792, 142.500], ["M7", 83.792, 172.500],
  ["M7", 83.792, 202.500], ["M7", 83.792, 232.500], ["M7", 83.792, 262.500], ["M7", 85.200, 22.500],
  ["M7", 85.200, 52.500], ["M7", 85.200, 82.500], ["M7", 85.200, 112.500], ["M7", 85.200, 142.500],
  ["M7", 85.200, 172.500], ["M7", 85.200, 202.500], ["M7", 85.200, 232.500], ["M7", 85.200, 262.500],
  ["M7", 86.608, 22.500], ["M7", 86.608, 52.500], ["M7", 86.608, 82.500], ["M7", 86.608, 112.500],
  ["M7", 86.608, 142.500], ["M7", 86.608, 172.500], ["M7", 86.608, 202.500], ["M7", 86.608, 232.500],
  ["M7", 86.608, 262.500], ["M7", 91.800, 22.500], ["M7", 91.800, 52.500], ["M7", 91.800, 82.500],
  ["M7", 91.800, 112.500], ["M7", 91.800, 142.500], ["M7", 91.800, 172.500], ["M7", 91.800, 202.500],
  ["M7", 91.800, 232.500], ["M7", 91.800, 262.500], ["M7", 102.600, 22.500], ["M7", 102.600, 52.500],
  ["M7", 102.600, 82.500], ["M7", 102.600, 112.500], ["M7", 102.600, 142.500], ["M7", 102.600, 172.500],
  ["M7", 102.600, 202.500], ["M7", 102.600, 232.500], ["M7", 102.600, 262.500], ["M7", 113.400, 22.500],
  ["M7", 113.400, 52.500], ["M7", 113.400, 82.500], ["M7", 113.400, 112.500], ["M7", 113.400, 142.500],
  ["M7", 113.400, 172.500], ["M7", 113.400, 202.500], ["M7", 113.400, 232.500], ["M7", 113.400, 262.500],
  ["M7", 124.200, 22.500], ["M7", 124.200, 52.500], ["M7", 124.200, 82.500], ["M7", 124.200, 112.500],
  ["M7", 124.200, 142.500], ["M7", 124.200, 172.500], ["M7", 124.200, 202.500], ["M7", 124.200, 232.500],
  ["M7", 124.200, 262.500], ["M7", 135.000, 22.500], ["M7", 135.000, 52.500], ["M7", 135.000, 82.500],
  ["M7", 135.000, 112.500], ["M7", 135.000, 142.500], ["M7", 135.000, 172.500], ["M7", 135.000, 202.500],
  ["M7", 135.000, 232.500], ["M7", 135.000, 262.500], ["M7", 145.800, 22.500], ["M7", 145.800, 52.500],
  ["M7", 145.800, 82.500], ["M7", 145.800, 112.500], ["M7", 145.800, 142.500], ["M7", 145.800, 172.500],
  ["M7", 145.800, 202.500], ["M7", 145.800, 232.500], ["M7", 145.800, 262.500], ["M7", 156.600, 22.500],
  ["M7", 156.600, 52.500], ["M7", 156.600, 82.500], ["M7", 156.600, 112.500], ["M7", 156.600, 142.500],
  ["M7", 156.600, 172.500], ["M7", 156.600, 202.500], ["M7", 156.600, 232.500], ["M7", 156.600, 262.500],
  ["M7", 167.400, 22.500], ["M7", 167.400, 52.500], ["M7", 167.400, 82.500], ["M7", 167.400, 112.500],
  ["M7", 167.400, 142.500], ["M7", 167.400, 172.500], ["M7", 167.400, 202.500], ["M7", 167.400, 232.500],
  ["M7", 167.400, 262.500], ["M7", 170.192, 22.500], ["M7", 170.192, 52.500], ["M7", 170.192, 82.500],
  ["M7", 170.192, 112.500], ["M7", 170.192, 142.500], ["M7", 170.192, 172.500], ["M7", 170.192, 202.500],
  ["M7", 170.192, 232.500], ["M7", 170.192, 262.500], ["M7", 171.600, 22.500], ["M7", 171.600, 52.500],
  ["M7", 171.600, 82.500], ["M7", 171.600, 112.500], ["M7", 171.600, 142.500], ["M7", 171.600, 172.500],
  ["M7", 171.600, 202.500], ["M7", 171.600, 232.500], ["M7", 171.600, 262.500], ["M7", 173.008, 22.500],
  ["M7", 173.008, 52.500], ["M7", 173.008, 82.500], ["M7", 173.008, 112.500], ["M7", 173.008, 142.500],
  ["M7", 173.008, 172.500], ["M7", 173.008, 202.500], ["M7", 173.008, 232.500], ["M7", 173.008, 262.500],
  ["M7", 174.416, 22.500], ["M7", 174.416, 52.500], ["M7", 174.416, 82.500], ["M7", 174.416, 112.500],
  ["M7", 174.416, 142.500], ["M7", 174.416, 172.500], ["M7", 174.416, 202.500], ["M7", 174.416, 232.500],
  ["M7", 174.416, 262.500], ["M7", 175.824, 22.500], ["M7", 175.824, 52.500], ["M7", 175.824, 82.500],
  ["M7", 175.824, 112.500], ["M7", 175.824, 142.500], ["M7", 175.824, 172.500], ["M7", 175.824, 202.500],
  ["M7", 175.824, 232.500], ["M7", 175.824, 262.500], ["M7", 178.200, 22.500], ["M7", 178.200, 52.500],
  ["M7", 178.200, 82.500], ["M7", 178.200, 112.500], ["M7", 178.200, 142.500], ["M7", 178.200, 172.500],
  ["M7", 178.200, 202.500], ["M7", 178.200, 232.500], ["M7", 178.200, 262.500], ["M7", 179.600, 22.500],
  ["M7", 179.600, 52.500], ["M7", 179.600, 82.500], ["M7", 179.600, 112.500], ["M7", 179.600, 142.500],
  ["M7", 179.600, 172.500], ["M7", 179.600, 202.500], ["M7", 179.600, 232.500], ["M7", 179.600, 262.500],
  ["M7", 189.000, 22.500], ["M7", 189.000, 52.500], ["M7", 189.000, 82.500], ["M7", 189.000, 112.500],
  ["M7", 189.000, 142.500], ["M7", 189.000, 172.500], ["M7", 189.000, 202.500], ["M7", 189.000, 232.500],
  ["M7", 189.000, 262.500], ["M7", 199.800, 22.500], ["M7", 199.800, 52.500], ["M7", 199.800, 82.500],
  ["M7", 199.800, 112.500], ["M7", 199.800, 142.500], ["M7", 199.800, 172.500], ["M7", 199.800, 202.500],
  ["M7", 199.800, 232.500], ["M7", 199.800, 262.500], ["M7", 210.600, 22.500], ["M7", 210.600, 52.500],
  ["M7", 210.600, 82.500], ["M7", 210.600, 112.500], ["M7", 210.600, 142.500], ["M7", 210.600, 172.500],
  ["M7", 210.600, 202.500], ["M7", 210.600, 232.500], ["M7", 210.600, 262.500], ["M7", 221.400, 22.500],
  ["M7", 221.400, 52.500], ["M7", 221.400, 82.500], ["M7", 221.400, 112.500], ["M7", 221.400, 142.500],
  ["M7", 221.400, 172.500], ["M7", 221.400, 202.500], ["M7", 221.400, 232.500], ["M7", 221.400, 262.500],
  ["M7", 232.200, 22.500], ["M7", 232.200, 52.500], ["M7", 232.200, 82.500], ["M7", 232.200, 112.500],
  ["M7", 232.200, 142.500], ["M7", 232.200, 172.500], ["M7", 232.200, 202.500], ["M7", 232.200, 232.500],
  ["M7", 232.200, 262.500], ["M7", 243.000, 22.500], ["M7", 243.000, 52.500], ["M7", 243.000, 82.500],
  ["M7", 243.000, 112.500], ["M7", 243.000, 142.500], ["M7", 243.000, 172.500], ["M7", 243.000, 202.500],
  ["M7", 243.000, 232.500], ["M7", 243.000, 262.500], ["M7", 253.800, 22.500], ["M7", 253.800, 52.500],
  ["M7", 253.800, 82.500], ["M7", 253.800, 112.500], ["M7", 253.800, 142.500], ["M7", 253.800, 172.500],
  ["M7", 253.800, 202.500], ["M7", 253.800, 232.500], ["M7", 253.800, 262.500], ["M7", 264.600, 22.500],
  ["M7", 264.600, 52.500], ["M7", 264.600, 82.500], ["M7", 264.600, 112.500], ["M7", 264.600, 142.500],
  ["M7", 264.600, 172.500], ["M7", 264.600, 202.500], ["M7", 264.600, 232.500], ["M7", 264.600, 262.500],
  ["M7", 266.000, 22.500], ["M7", 266.000, 52.500], ["M7", 266.000, 82.500], ["M7", 266.000, 112.500],
  ["M7", 266.000, 142.500], ["M7", 266.000, 172.500], ["M7", 266.000, 202.500], ["M7", 266.000, 232.500],
  ["M7", 266.000, 262.500], ["M7", 267.408, 22.500], ["M7", 267.408, 52.500], ["M7", 267.408, 82.500],
  ["M7", 267.408, 112.500], ["M7", 267.408, 142.500], ["M7", 267.408, 172.500], ["M7", 267.408, 202.500],
  ["M7", 267.408, 232.500], ["M7", 267.408, 262.500], ["M7", 268.816, 22.500], ["M7", 268.816, 52.500],
  ["M7", 268.816, 82.500], ["M7", 268.816, 112.500], ["M7", 268.816, 142.500], ["M7", 268.816, 172.500],
  ["M7", 268.816, 202.500], ["M7", 268.816, 232.500], ["M7", 268.816, 262.500], ["M7", 270.224, 22.500],
  ["M7", 270.224, 52.500], ["M7", 270.224, 82.500], ["M7", 270.224, 112.500], ["M7", 270.224, 142.500],
  ["M7", 270.224, 172.500], ["M7", 270.224, 202.500], ["M7", 270.224, 232.500], ["M7", 270.224, 262.500],
  ["M7", 271.632, 22.500], ["M7", 271.632, 52.500], ["M7", 271.632, 82.500], ["M7", 271.632, 112.500],
  ["M7", 271.632, 142.500], ["M7", 271.632, 172.500], ["M7", 271.632, 202.500], ["M7", 271.632, 232.500],
  ["M7", 271.632, 262.500], ["M7", 275.400, 22.500], ["M7", 275.400, 52.500], ["M7", 275.400, 82.500],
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
  ["M7", 351.000, 262.500], ["M7", 356.624, 22.500], ["M7", 356.624, 52.500], ["M7", 356.624, 82.500],
  ["M7", 356.624, 112.500], ["M7", 356.624, 142.500], ["M7", 356.624, 172.500], ["M7", 356.624, 202.500],
  ["M7", 356.624, 232.500], ["M7", 356.624, 262.500], ["M7", 358.032, 22.500], ["M7", 358.032, 52.500],
  ["M7", 358.032, 82.500], ["M7", 358.032, 112.500], ["M7", 358.032, 142.500], ["M7", 358.032, 172.500],
  ["M7", 358.032, 202.500], ["M7", 358.032, 232.500], ["M7", 358.032, 262.500], ["M7", 359.440, 22.500],
  ["M7", 359.440, 52.500], ["M7", 359.440, 82.500], ["M7", 359.440, 112.500], ["M7", 359.440, 142.500],
  ["M7", 359.440, 172.500], ["M7", 359.440, 202.500], ["M7", 359.440, 232.500], ["M7", 359.440, 262.500],
  ["M7", 361.800, 22.500], ["M7", 361.800, 52.500], ["M7", 361.800, 82.500], ["M7", 361.800, 112.500],
  ["M7", 361.800, 142.500], ["M7", 361.800, 172.500], ["M7", 361.800, 202.500], ["M7", 361.800, 232.500],
  ["M7", 361.800, 262.500], ["M7", 363.216, 22.500], ["M7", 363.216, 52.500], ["M7", 363.216, 82.500],
  ["M7", 363.216, 112.500], ["M7", 363.216, 142.500], ["M7", 363.216, 172.500], ["M7", 363.216, 202.500],
  ["M7", 363.216, 232.500], ["M7", 363.216, 262.500], ["M7", 364.624, 22.500], ["M7", 364.624, 52.500],
  ["M7", 364.624, 82.500], ["M7", 364.624, 112.500], ["M7", 364.624, 142.500], ["M7", 364.624, 172.500],
  ["M7", 364.624, 202.500], ["M7", 364.624, 232.500], ["M7", 364.624, 262.500],
]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits 1:0 are ignored (Speyeria-PRJ interface, ports)"
