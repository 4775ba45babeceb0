include = "signoff/arendal_ogc_125.limits.toml"
design = "design_125.json"
patience = 3

# a run on another build names its folder with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/arendal_ogc.v"
def = "$build/flow/10_final.def"
gds = "$build/flow/10_final.gds"

# the kit's extra rules run too, as at a release
[decks]
extra_rules = true

# the neighbours' clocks, virtual, against which the streams' hold is checked
[[timing.clock]]
name = "clk_core_neighbour"
modes = ["func", "capture"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_fe_neighbour"
modes = ["func", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "8.0" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_PERIOD_NS = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "8.0" }

# eight grid banks and four moment slices
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# equivalence table
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# trig table
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains by place"

# clk_fe to clk_core and back, all inside the ingress
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.core_request", "u_ingress.fe_ack", "u_ingress.read_gray", "u_ingress.write_gray"]
reason = "Gray pointers of the FIFO and the request and acknowledge of the reset handshake, each bit through a two-stage ogc_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_ingress.fe_rst_n"]
reason = "each domain's registered reset reaches the other domain only through a two-stage ogc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.g_entry*"]
reason = "FIFO words, read only once the synchronized write Gray pointer shows them written"

# the design's bench holds the twelve runs that signoff allows, so the frame-end and sequence number runs of
# the same bench stand here
[[extra_bench]]
top = "arendal_ogc_tb"
files = ["tb/ogc_tb_pkg.sv", "tb/arendal_ogc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=last_point", "+test=sequence", "+test=core_reset_pairs +fe_ratio=1", "+test=core_reset_pairs +fe_ratio=2"]

# flag bits that no beat type uses
[[allow]]
what = "unread_input"
names = ["s_pt_tdata[56]", "s_pt_tdata[57]", "s_pt_tdata[58]", "s_pt_tdata[59]"]
reason = "flags bits 11:8 are ignored on every beat type (Arendal-OGC interface, Point stream and Configuration)"

# full load adds each moment slice's idle-cycle access power over the 8.0 ns window (Arendal-OGC
# specification, Power); the figure goes to every 512 x 64 macro, which overstates the grid banks
[power]
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 5.0
