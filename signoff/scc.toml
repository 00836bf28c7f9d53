include = "signoff/scc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/scc/synth/scc.v"
def = "build/scc/final/scc.def"
gds = "build/scc/final/scc.gds"

# the M9 feed points of the integration notes, as the power grid stage writes them (scripts/power_sources.py)
[power]
sources.VDD = [
  ["M9", 10.560, 31.360], ["M9", 10.560, 74.560], ["M9", 10.560, 117.760], ["M9", 10.560, 160.960],
  ["M9", 10.560, 204.160], ["M9", 10.560, 247.360], ["M9", 53.760, 31.360], ["M9", 53.760, 74.560],
  ["M9", 53.760, 117.760], ["M9", 53.760, 160.960], ["M9", 53.760, 204.160], ["M9", 53.760, 247.360],
  ["M9", 96.960, 31.360], ["M9", 96.960, 74.560], ["M9", 96.960, 117.760], ["M9", 96.960, 160.960],
  ["M9", 96.960, 204.160], ["M9", 96.960, 247.360], ["M9", 140.160, 31.360], ["M9", 140.160, 74.560],
  ["M9", 140.160, 117.760], ["M9", 140.160, 160.960], ["M9", 140.160, 204.160], ["M9", 140.160, 247.360],
  ["M9", 183.360, 31.360], ["M9", 183.360, 74.560], ["M9", 183.360, 117.760], ["M9", 183.360, 160.960],
  ["M9", 183.360, 204.160], ["M9", 183.360, 247.360], ["M9", 226.560, 31.360], ["M9", 226.560, 74.560],
  ["M9", 226.560, 117.760], ["M9", 226.560, 160.960], ["M9", 226.560, 204.160], ["M9", 269.760, 31.360],
  ["M9", 269.760, 74.560], ["M9", 269.760, 117.760], ["M9", 269.760, 160.960], ["M9", 269.760, 204.160],
  ["M9", 312.960, 31.360], ["M9", 312.960, 74.560], ["M9", 312.960, 117.760], ["M9", 312.960, 160.960],
  ["M9", 312.960, 204.160], ["M9", 356.160, 31.360], ["M9", 356.160, 74.560], ["M9", 356.160, 117.760],
  ["M9", 356.160, 160.960], ["M9", 356.160, 204.160], ["M9", 399.360, 31.360], ["M9", 399.360, 74.560],
  ["M9", 399.360, 117.760], ["M9", 399.360, 160.960], ["M9", 399.360, 204.160],
]
sources.VSS = [
  ["M9", 5.160, 25.960], ["M9", 5.160, 69.160], ["M9", 5.160, 112.360], ["M9", 5.160, 155.560],
  ["M9", 5.160, 198.760], ["M9", 5.160, 241.960], ["M9", 48.360, 25.960], ["M9", 48.360, 69.160],
  ["M9", 48.360, 112.360], ["M9", 48.360, 155.560], ["M9", 48.360, 198.760], ["M9", 48.360, 241.960],
  ["M9", 91.560, 25.960], ["M9", 91.560, 69.160], ["M9", 91.560, 112.360], ["M9", 91.560, 155.560],
  ["M9", 91.560, 198.760], ["M9", 91.560, 241.960], ["M9", 134.760, 25.960], ["M9", 134.760, 69.160],
  ["M9", 134.760, 112.360], ["M9", 134.760, 155.560], ["M9", 134.760, 198.760], ["M9", 134.760, 241.960],
  ["M9", 177.960, 25.960], ["M9", 177.960, 69.160], ["M9", 177.960, 112.360], ["M9", 177.960, 155.560],
  ["M9", 177.960, 198.760], ["M9", 177.960, 241.960], ["M9", 221.160, 25.960], ["M9", 221.160, 69.160],
  ["M9", 221.160, 112.360], ["M9", 221.160, 155.560], ["M9", 221.160, 198.760], ["M9", 264.360, 25.960],
  ["M9", 264.360, 69.160], ["M9", 264.360, 112.360], ["M9", 264.360, 155.560], ["M9", 264.360, 198.760],
  ["M9", 307.560, 25.960], ["M9", 307.560, 69.160], ["M9", 307.560, 112.360], ["M9", 307.560, 155.560],
  ["M9", 307.560, 198.760], ["M9", 350.760, 25.960], ["M9", 350.760, 69.160], ["M9", 350.760, 112.360],
  ["M9", 350.760, 155.560], ["M9", 350.760, 198.760], ["M9", 393.960, 25.960], ["M9", 393.960, 69.160],
  ["M9", 393.960, 112.360], ["M9", 393.960, 155.560], ["M9", 393.960, 198.760],
]

[[mode]]
name = "func"
sdc = ["constraints/scc_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/scc_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scc_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["in_pos[29]", "in_pos[30]", "in_pos[31]"]
reason = "bits 31:29 of in_pos are zero by the interface and carry nothing"

# crossings between clk and ring_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.bank_ack", "u_regs.bank_req", "u_regs.snap_ack", "u_regs.snap_req"]
reason = "four-phase handshakes of the threshold bank and the counter snapshot, each bit through scc_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_clock_reset.ring_sync_1", "u_clock_reset.ring_sync_2"]
reason = "ring reset pin, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.core_sync_1", "u_clock_reset.core_sync_2"]
reason = "core reset pin, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.rst"]
reason = "core reset indication into the ring domain through scc_sync with reset value 1"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snap_hold"]
to = ["u_regs.snap_blocks", "u_regs.snap_frames", "u_regs.snap_unlabeled"]
reason = "counter snapshot held stable from request to acknowledge and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bank_hold"]
to = ["u_regs.bank_core"]
reason = "threshold bank held stable from request to acknowledge and taken on the synchronized request"

# memories: the kit ships no usable model for these, and its others OR writes together
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched after the floorplan"

# scan capture: both domains on scan_clk with scan_en low, so the paths between the core and ring
# domains are timed, hold included, on one clock through two trees; limits as for the shift clock
[[timing.clock]]
name = ["scan_clk"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
