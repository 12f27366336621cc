# Sign-off configuration of the wide-bank derivative, as built by the flow in flow/ with PRODUCT=tl1_slice_wide

# The supplies' feed points under the bump pads are written by the floorplan stage. The other phase
# of the bump checkerboard is judged with -D feed=signoff/power_sources_swapped.toml.
include = ["signoff/tl1_slice_wide.limits.toml", "$feed"]
name = "tl1_slice_wide"
design = "design_wide.json"
patience = 3

[vars]
feed = "signoff/power_sources.toml"

[files]
synth = "build/wide/flow/1_synth.v"
def = "build/wide/flow/6_final.def"
gds = "build/wide/flow/6_final.gds"

# Macros: the kit's views, with the project's own behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Power feed: the VDD and VSS bumps of the 50 um checkerboard, each on its own M9 strap
# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Drivers and loads of the ports that no interface entry names (clocks, resets, scan)
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# Request address bits below the line
[[allow]]
what = "unread_input"
names = ["req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]", "req_addr[6]"]
reason = "a read names a 128-byte line, so VA[6:0] carries nothing; bit 0 is read only as the allocation enable of a SET_ENABLE packet"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "l2_rst_n"]
reason = "outside pins, each sampled by its own two-flop reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_l2_core.core_link_up", "u_l2_link.l2_link_up", "u_l2_core.req_wptr_gray", "u_l2_core.fill_rptr_gray", "u_l2_core.inv_rptr_gray", "u_l2_link.req_rptr_gray", "u_l2_link.fill_wptr_gray", "u_l2_link.inv_wptr_gray"]
reason = "link state through two flops, Gray-coded FIFO pointers through three"

[[crossing]]
scheme = "other"
from = ["u_l2_link.g_beat[*].beat_data", "u_l2_link.fill_data_in", "u_l2_link.inv_line_in", "u_l2_link.l2_fill_credit"]
to = ["scan_out*"]
modes = ["func"]
reason = "in functional mode scan_out only shows the last flop of each L2 chain (fill beat, fill input, invalidation input and fill credit registers, where the stitcher ends them in this layout), which no receiver samples; the shift mode times each chain on its own clock"

[[crossing]]
scheme = "qualified"
from = ["u_l2_core.g_req_slot[*].req_word", "u_l2_link.g_inv_slot[*].inv_word", "u_l2_link.g_beat[*].beat_data"]
reason = "FIFO words written before their Gray write pointer moves and read only at slots that the synchronized pointer shows full"

# Faults special to the slice
[[fault]]
patch = "tests/faults/finding17_skip.patch"
fails = "bench:run/test=l2_reset"
