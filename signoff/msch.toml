include = "signoff/msch.limits.toml"
design = "design.json"

# about 112,000 cells and 21 macros, flat: every tool gets four times its usual time
patience = 4

# The database may be taken from an earlier stage or another work folder while working, for example
# -D stage=4_cts -D flow=build/flow2.
[vars]
stage = "6_final"
flow = "build/flow"

[files]
synth = "$flow/results/asap7/msch/base/1_2_yosys.v"
odb = "$flow/results/asap7/msch/base/$stage.odb"
gds = "$flow/results/asap7/msch/base/6_final.gds"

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
  ["M9", 8.560, 19.870], ["M9", 8.560, 25.870], ["M9", 8.560, 31.870], ["M9", 56.560, 19.870], ["M9", 56.560, 25.870], ["M9", 56.560, 31.870],
  ["M9", 64.560, 19.870], ["M9", 64.560, 25.870], ["M9", 64.560, 31.870], ["M9", 104.560, 19.870], ["M9", 104.560, 25.870], ["M9", 104.560, 31.870],
  ["M9", 112.560, 19.870], ["M9", 112.560, 25.870], ["M9", 112.560, 31.870], ["M9", 152.560, 19.870], ["M9", 152.560, 25.870], ["M9", 152.560, 31.870],
  ["M9", 160.560, 19.870], ["M9", 160.560, 25.870], ["M9", 160.560, 31.870], ["M9", 200.560, 19.870], ["M9", 200.560, 25.870], ["M9", 200.560, 31.870],
  ["M9", 208.560, 19.870], ["M9", 208.560, 25.870], ["M9", 208.560, 31.870], ["M9", 8.560, 69.870], ["M9", 8.560, 75.870], ["M9", 8.560, 81.870],
  ["M9", 56.560, 69.870], ["M9", 56.560, 75.870], ["M9", 56.560, 81.870], ["M9", 64.560, 69.870], ["M9", 64.560, 75.870], ["M9", 64.560, 81.870],
  ["M9", 104.560, 69.870], ["M9", 104.560, 75.870], ["M9", 104.560, 81.870], ["M9", 112.560, 69.870], ["M9", 112.560, 75.870], ["M9", 112.560, 81.870],
  ["M9", 152.560, 69.870], ["M9", 152.560, 75.870], ["M9", 152.560, 81.870], ["M9", 160.560, 69.870], ["M9", 160.560, 75.870], ["M9", 160.560, 81.870],
  ["M9", 200.560, 69.870], ["M9", 200.560, 75.870], ["M9", 200.560, 81.870], ["M9", 208.560, 69.870], ["M9", 208.560, 75.870], ["M9", 208.560, 81.870],
  ["M9", 8.560, 119.870], ["M9", 8.560, 125.870], ["M9", 8.560, 131.870], ["M9", 56.560, 119.870], ["M9", 56.560, 125.870], ["M9", 56.560, 131.870],
  ["M9", 64.560, 119.870], ["M9", 64.560, 125.870], ["M9", 64.560, 131.870], ["M9", 104.560, 119.870], ["M9", 104.560, 125.870], ["M9", 104.560, 131.870],
  ["M9", 112.560, 119.870], ["M9", 112.560, 125.870], ["M9", 112.560, 131.870], ["M9", 152.560, 119.870], ["M9", 152.560, 125.870], ["M9", 152.560, 131.870],
  ["M9", 160.560, 119.870], ["M9", 160.560, 125.870], ["M9", 160.560, 131.870], ["M9", 200.560, 119.870], ["M9", 200.560, 125.870], ["M9", 200.560, 131.870],
  ["M9", 208.560, 119.870], ["M9", 208.560, 125.870], ["M9", 208.560, 131.870]
]
sources.VSS = [
  ["M9", 28.560, 19.870], ["M9", 28.560, 25.870], ["M9", 28.560, 31.870], ["M9", 36.560, 19.870], ["M9", 36.560, 25.870], ["M9", 36.560, 31.870],
  ["M9", 76.560, 19.870], ["M9", 76.560, 25.870], ["M9", 76.560, 31.870], ["M9", 84.560, 19.870], ["M9", 84.560, 25.870], ["M9", 84.560, 31.870],
  ["M9", 124.560, 19.870], ["M9", 124.560, 25.870], ["M9", 124.560, 31.870], ["M9", 132.560, 19.870], ["M9", 132.560, 25.870], ["M9", 132.560, 31.870],
  ["M9", 180.560, 19.870], ["M9", 180.560, 25.870], ["M9", 180.560, 31.870], ["M9", 188.560, 19.870], ["M9", 188.560, 25.870], ["M9", 188.560, 31.870],
  ["M9", 228.560, 19.870], ["M9", 228.560, 25.870], ["M9", 228.560, 31.870], ["M9", 236.560, 19.870], ["M9", 236.560, 25.870], ["M9", 236.560, 31.870],
  ["M9", 28.560, 69.870], ["M9", 28.560, 75.870], ["M9", 28.560, 81.870], ["M9", 36.560, 69.870], ["M9", 36.560, 75.870], ["M9", 36.560, 81.870],
  ["M9", 76.560, 69.870], ["M9", 76.560, 75.870], ["M9", 76.560, 81.870], ["M9", 84.560, 69.870], ["M9", 84.560, 75.870], ["M9", 84.560, 81.870],
  ["M9", 124.560, 69.870], ["M9", 124.560, 75.870], ["M9", 124.560, 81.870], ["M9", 132.560, 69.870], ["M9", 132.560, 75.870], ["M9", 132.560, 81.870],
  ["M9", 180.560, 69.870], ["M9", 180.560, 75.870], ["M9", 180.560, 81.870], ["M9", 188.560, 69.870], ["M9", 188.560, 75.870], ["M9", 188.560, 81.870],
  ["M9", 228.560, 69.870], ["M9", 228.560, 75.870], ["M9", 228.560, 81.870], ["M9", 236.560, 69.870], ["M9", 236.560, 75.870], ["M9", 236.560, 81.870],
  ["M9", 28.560, 119.870], ["M9", 28.560, 125.870], ["M9", 28.560, 131.870], ["M9", 36.560, 119.870], ["M9", 36.560, 125.870], ["M9", 36.560, 131.870],
  ["M9", 76.560, 119.870], ["M9", 76.560, 125.870], ["M9", 76.560, 131.870], ["M9", 84.560, 119.870], ["M9", 84.560, 125.870], ["M9", 84.560, 131.870],
  ["M9", 124.560, 119.870], ["M9", 124.560, 125.870], ["M9", 124.560, 131.870], ["M9", 132.560, 119.870], ["M9", 132.560, 125.870], ["M9", 132.560, 131.870],
  ["M9", 180.560, 119.870], ["M9", 180.560, 125.870], ["M9", 180.560, 131.870], ["M9", 188.560, 119.870], ["M9", 188.560, 125.870], ["M9", 188.560, 131.870],
  ["M9", 228.560, 119.870], ["M9", 228.560, 125.870], ["M9", 228.560, 131.870], ["M9", 236.560, 119.870], ["M9", 236.560, 125.870], ["M9", 236.560, 131.870]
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

[[allow]]
what = "unread_input"
names = [
  "dec_cmd_addr[0]", "dec_cmd_addr[1]", "dec_cmd_addr[2]", "dec_cmd_addr[3]", "dec_cmd_addr[4]",
  "dec_cmd_addr[5]", "dec_cmd_addr[34]", "dec_cmd_addr[35]", "dsp_cmd_addr[0]", "dsp_cmd_addr[1]",
  "dsp_cmd_addr[2]", "dsp_cmd_addr[3]", "dsp_cmd_addr[4]", "dsp_cmd_addr[5]", "dsp_cmd_addr[34]",
  "dsp_cmd_addr[35]", "gpu_cmd_addr[0]", "gpu_cmd_addr[1]", "gpu_cmd_addr[2]", "gpu_cmd_addr[3]",
  "gpu_cmd_addr[4]", "gpu_cmd_addr[5]", "gpu_cmd_addr[34]", "gpu_cmd_addr[35]", "cpu_cmd_addr[0]",
  "cpu_cmd_addr[1]", "cpu_cmd_addr[2]", "cpu_cmd_addr[3]", "cpu_cmd_addr[4]", "cpu_cmd_addr[5]",
  "cpu_cmd_addr[34]", "cpu_cmd_addr[35]"
]
reason = "addresses count in 64-byte units within the channel's 16 GB (base = addr[33:6]), so the byte offset and the two top bits are not read"

[[allow]]
what = "unread_input"
names = [
  "dec_cmd_stride[0]", "dec_cmd_stride[1]", "dec_cmd_stride[2]", "dec_cmd_stride[3]", "dec_cmd_stride[4]",
  "dec_cmd_stride[5]", "dsp_cmd_stride[0]", "dsp_cmd_stride[1]", "dsp_cmd_stride[2]", "dsp_cmd_stride[3]",
  "dsp_cmd_stride[4]", "dsp_cmd_stride[5]", "gpu_cmd_stride[0]", "gpu_cmd_stride[1]", "gpu_cmd_stride[2]",
  "gpu_cmd_stride[3]", "gpu_cmd_stride[4]", "gpu_cmd_stride[5]", "cpu_cmd_stride[0]", "cpu_cmd_stride[1]",
  "cpu_cmd_stride[2]", "cpu_cmd_stride[3]", "cpu_cmd_stride[4]", "cpu_cmd_stride[5]"
]
reason = "the line pitch counts in 64-byte units (pitch = stride[23:6])"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words; the byte address's bits 1:0 are ignored"

# Each reset asserts asynchronously and is released by a two-flop synchronizer in each domain it reaches.
[[crossing]]
scheme = "reset"
from = ["mclk_rst_n", "fclk_rst_n", "rclk_rst_n"]
modes = ["func"]
reason = "asynchronous assert, synchronous release in every domain that the reset reaches"

# Names below are the synthesized registers, as the crossings run of cts-01 found them.
[[crossing]]
scheme = "synchroniser"
from = ["gen_port*.u_cmd_fifo.write_gray*", "gen_port*.u_cmd_fifo.read_gray*", "gen_port*.u_rob.retire_gray*", "u_backend.write_retire_gray*"]
reason = "Gray-coded pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.copy_request*", "u_regs.mclk_ack*", "u_regs.mclk_loaded*", "u_regs.fclk_ack*", "u_regs.fclk_loaded*", "u_regs.copy_busy*", "u_write_buffer.release_toggle*"]
reason = "handshake levels and toggles, held until the far side answers; copy_busy is held from a write's acknowledge until both copies have taken it"

[[crossing]]
scheme = "synchroniser"
from = ["u_picker.mclk_run", "u_backend.mclk_drained", "fclk_released", "u_fclk_up_sync.q[1]"]
reason = "run and drained levels, held until the fabric side has seen them; the fclk reset request (fclk_released low), held until its echo from mclk (u_fclk_up_sync.q[1]) has been seen, and that echo"

[[crossing]]
scheme = "reset"
from = ["u_fclk_reset_sync.u_stage2", "u_mclk_reset_sync.u_stage2"]
modes = ["func"]
reason = "each domain's synchronized reset reaches the other domain only through a two-flop synchronizer (fclk up, mclk running); the fclk one only stops the picker early, and fclk_released holds the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_mclk*", "u_regs.snapshot_fclk*"]
reason = "register snapshot, held in rclk while the copy request crosses; each side loads it once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["gen_port*.u_cmd_fifo.storage*"]
reason = "command FIFO words, written before the write pointer that covers them crosses in Gray code; the queue reads only words below the synchronized pointer"
