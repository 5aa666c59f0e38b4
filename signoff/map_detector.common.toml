# map_detector sign-off settings of every configuration

[[macro]]
name = "fakeram7_256x256"

# Clock-gate bench
# It binds a probe into every gate cell, so it stays apart from the design's own
# bench, which must not reach inside the design and also runs on the netlists.
[[extra_bench]]
top = "map_detector_gating_tb"
files = ["tests/map_detector_gating_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Both reset pins are sampled by a two-flop reset synchroniser in their own domain.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled as data by a two-flop synchroniser: rst_n in the clk domain, presetn in the pclk domain and in the clk domain for the settings crossing"

# settings handshake and error level
[[crossing]]
scheme = "synchroniser"
from = ["u_settings_sync.request", "u_settings_sync.acknowledge", "u_segment_ctrl.framing_error"]
reason = "request and acknowledge toggles of the settings rounds, and the sticky framing error level"

# settings held copy
[[crossing]]
scheme = "qualified"
from = ["u_settings_sync.held_level", "u_settings_sync.held_shift", "u_settings_sync.held_enable", "u_settings_sync.held_clear"]
reason = "held while a round is open, loaded by the core on the request toggle that u_settings_sync.u_request_sync brings over"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops and the chains are stitched in the flow, after synthesis"

# clocks, resets and scan enable
[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn", "scan_en"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# lane, LLR and APB ports keep their budgets in shift
[[timing.port]]
name = "cr_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "fec_*"
modes = ["shift"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# scan chains
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
