include = "signoff/msch.limits.toml"
design = "design.json"

# The database may be taken from an earlier stage while working, for example -D stage=3_place.
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/msch/base/1_2_yosys.v"
odb = "build/flow/results/asap7/msch/base/$stage.odb"
gds = "build/flow/results/asap7/msch/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/msch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msch_shift.sdc"]

# Scan shift: the tester drives and strobes every port on tclk, half a period on each side. The specification
# budgets the ports in functional mode only.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Supply feed points: the bumps of a flip-chip array over the block, each net's bumps 50 um apart and the two
# nets half a pitch apart, with 16 um pads on the M9 straps. Printed by 'make power-sources' (flow/bumps.tcl)
# for the current outline, and to be printed again whenever the outline changes.
[power]
sources.VDD = [
  ["M9", 8.560, 20.680], ["M9", 8.560, 26.680], ["M9", 8.560, 32.680], ["M9", 16.560, 20.680], ["M9", 16.560, 26.680], ["M9", 16.560, 32.680],
  ["M9", 56.560, 20.680], ["M9", 56.560, 26.680], ["M9", 56.560, 32.680], ["M9", 64.560, 20.680], ["M9", 64.560, 26.680], ["M9", 64.560, 32.680],
  ["M9", 104.560, 20.680], ["M9", 104.560, 26.680], ["M9", 104.560, 32.680], ["M9", 112.560, 20.680], ["M9", 112.560, 26.680], ["M9", 112.560, 32.680],
  ["M9", 152.560, 20.680], ["M9", 152.560, 26.680], ["M9", 152.560, 32.680], ["M9", 160.560, 20.680], ["M9", 160.560, 26.680], ["M9", 160.560, 32.680],
  ["M9", 208.560, 20.680], ["M9", 208.560, 26.680], ["M9", 208.560, 32.680], ["M9", 216.560, 20.680], ["M9", 216.560, 26.680], ["M9", 216.560, 32.680],
  ["M9", 8.560, 70.680], ["M9", 8.560, 76.680], ["M9", 8.560, 82.680], ["M9", 16.560, 70.680], ["M9", 16.560, 76.680], ["M9", 16.560, 82.680],
  ["M9", 56.560, 70.680], ["M9", 56.560, 76.680], ["M9", 56.560, 82.680], ["M9", 64.560, 70.680], ["M9", 64.560, 76.680], ["M9", 64.560, 82.680],
  ["M9", 104.560, 70.680], ["M9", 104.560, 76.680], ["M9", 104.560, 82.680], ["M9", 112.560, 70.680], ["M9", 112.560, 76.680], ["M9", 112.560, 82.680],
  ["M9", 152.560, 70.680], ["M9", 152.560, 76.680], ["M9", 152.560, 82.680], ["M9", 160.560, 70.680], ["M9", 160.560, 76.680], ["M9", 160.560, 82.680],
  ["M9", 208.560, 70.680], ["M9", 208.560, 76.680], ["M9", 208.560, 82.680], ["M9", 216.560, 70.680], ["M9", 216.560, 76.680], ["M9", 216.560, 82.680],
  ["M9", 8.560, 120.680], ["M9", 8.560, 126.680], ["M9", 8.560, 132.680], ["M9", 16.560, 120.680], ["M9", 16.560, 126.680], ["M9", 16.560, 132.680],
  ["M9", 56.560, 120.680], ["M9", 56.560, 126.680], ["M9", 56.560, 132.680], ["M9", 64.560, 120.680], ["M9", 64.560, 126.680], ["M9", 64.560, 132.680],
  ["M9", 104.560, 120.680], ["M9", 104.560, 126.680], ["M9", 104.560, 132.680], ["M9", 112.560, 120.680], ["M9", 112.560, 126.680], ["M9", 112.560, 132.680],
  ["M9", 152.560, 120.680], ["M9", 152.560, 126.680], ["M9", 152.560, 132.680], ["M9", 160.560, 120.680], ["M9", 160.560, 126.680], ["M9", 160.560, 132.680],
  ["M9", 208.560, 120.680], ["M9", 208.560, 126.680], ["M9", 208.560, 132.680], ["M9", 216.560, 120.680], ["M9", 216.560, 126.680], ["M9", 216.560, 132.680]
]
sources.VSS = [
  ["M9", 28.560, 20.680], ["M9", 28.560, 26.680], ["M9", 28.560, 32.680], ["M9", 36.560, 20.680], ["M9", 36.560, 26.680], ["M9", 36.560, 32.680],
  ["M9", 76.560, 20.680], ["M9", 76.560, 26.680], ["M9", 76.560, 32.680], ["M9", 84.560, 20.680], ["M9", 84.560, 26.680], ["M9", 84.560, 32.680],
  ["M9", 132.560, 20.680], ["M9", 132.560, 26.680], ["M9", 132.560, 32.680], ["M9", 140.560, 20.680], ["M9", 140.560, 26.680], ["M9", 140.560, 32.680],
  ["M9", 180.560, 20.680], ["M9", 180.560, 26.680], ["M9", 180.560, 32.680], ["M9", 188.560, 20.680], ["M9", 188.560, 26.680], ["M9", 188.560, 32.680],
  ["M9", 228.560, 20.680], ["M9", 228.560, 26.680], ["M9", 228.560, 32.680], ["M9", 236.560, 20.680], ["M9", 236.560, 26.680], ["M9", 236.560, 32.680],
  ["M9", 28.560, 70.680], ["M9", 28.560, 76.680], ["M9", 28.560, 82.680], ["M9", 36.560, 70.680], ["M9", 36.560, 76.680], ["M9", 36.560, 82.680],
  ["M9", 76.560, 70.680], ["M9", 76.560, 76.680], ["M9", 76.560, 82.680], ["M9", 84.560, 70.680], ["M9", 84.560, 76.680], ["M9", 84.560, 82.680],
  ["M9", 132.560, 70.680], ["M9", 132.560, 76.680], ["M9", 132.560, 82.680], ["M9", 140.560, 70.680], ["M9", 140.560, 76.680], ["M9", 140.560, 82.680],
  ["M9", 180.560, 70.680], ["M9", 180.560, 76.680], ["M9", 180.560, 82.680], ["M9", 188.560, 70.680], ["M9", 188.560, 76.680], ["M9", 188.560, 82.680],
  ["M9", 228.560, 70.680], ["M9", 228.560, 76.680], ["M9", 228.560, 82.680], ["M9", 236.560, 70.680], ["M9", 236.560, 76.680], ["M9", 236.560, 82.680],
  ["M9", 28.560, 120.680], ["M9", 28.560, 126.680], ["M9", 28.560, 132.680], ["M9", 36.560, 120.680], ["M9", 36.560, 126.680], ["M9", 36.560, 132.680],
  ["M9", 76.560, 120.680], ["M9", 76.560, 126.680], ["M9", 76.560, 132.680], ["M9", 84.560, 120.680], ["M9", 84.560, 126.680], ["M9", 84.560, 132.680],
  ["M9", 132.560, 120.680], ["M9", 132.560, 126.680], ["M9", 132.560, 132.680], ["M9", 140.560, 120.680], ["M9", 140.560, 126.680], ["M9", 140.560, 132.680],
  ["M9", 180.560, 120.680], ["M9", 180.560, 126.680], ["M9", 180.560, 132.680], ["M9", 188.560, 120.680], ["M9", 188.560, 126.680], ["M9", 188.560, 132.680],
  ["M9", 228.560, 120.680], ["M9", 228.560, 126.680], ["M9", 228.560, 132.680], ["M9", 236.560, 120.680], ["M9", 236.560, 126.680], ["M9", 236.560, 132.680]
]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Scan, added in the flow and held off with scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops (SDFH, SE on scan_en) replace the plain flops at floorplan and are stitched by flow/scan_stitch.tcl after global placement into sixteen chains from scan_in[i] to scan_out[i]; the RTL leaves scan_in unread and ties scan_out low"

[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "lockup latches scan_lockup_* (DLLx1, open while the launching cell's clock is low) where a chain passes from one clock tree to another; each feeds only the next scan cell's SI, which scan_en low leaves unused"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one where a chain passes from one clock tree to another"

# Each reset asserts asynchronously and is released by a two-flop synchronizer in each domain it reaches.
[[crossing]]
scheme = "reset"
from = ["mclk_rst_n", "fclk_rst_n", "rclk_rst_n"]
modes = ["func"]
reason = "asynchronous assert, synchronous release in every domain that the reset reaches"

# Names below are the synthesized registers of the first RTL. Still to be listed from the first crossings run:
# the run and drained flags, the fclk reset into mclk, and the qualified data (FIFO words, register copies).
[[crossing]]
scheme = "synchroniser"
from = ["gen_port*.u_cmd_fifo.write_gray*", "gen_port*.u_cmd_fifo.read_gray*", "gen_port*.u_rob.retire_gray*", "u_backend.write_retire_gray*"]
reason = "Gray-coded pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.copy_request*", "u_regs.mclk_ack*", "u_regs.mclk_loaded*", "u_regs.fclk_ack*", "u_regs.fclk_loaded*", "u_write_buffer.release_toggle*"]
reason = "handshake levels and toggles, held until the far side answers"
