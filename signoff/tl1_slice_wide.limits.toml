# Dolly-TL1 texture L1 cache slice, wide-bank derivative: the specification's limits
#
# The same slice as tl1_slice, pin for pin and on the same outline, with each data bank in one
# 256x256 macro in place of two 256x128 macros.

kind = "block"
kit = "asap7"

# Planned size is about 48,000 placed instances. This is a ceiling at twice
# that, because synthesis settings alone move the count by half.
cells = 96000

[limits]
# The specification allows 3% static drop per rail at 1.25 times power-virus
# power. Static drop is linear in current, so at the workload's own power the
# limit is 3% / 1.25 = 2.4%.
ir_drop_pct = 2.4

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "l2_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

# Scan shift at 100 MHz on both clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Requests and configuration, west edge
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# Hit data, east edge
[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# MMU link, north edge, distant
[[timing.port]]
name = "mmu_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# L2 request, fill and invalidate, north edge, on the L2 clock
[[timing.port]]
name = "l2_req_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "l2_fill_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "l2_inv_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "l2_link_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# Every port in scan shift, against the 10 ns shift clocks
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=power_virus"
# A bank keeps the current that tl1_slice gives it in the analysis. There a bank is two 256x128
# macros at 5 mW each, each on top of its own Liberty power (about 2.8 mW of clock and leakage at
# the power virus). One 256x256 macro has the Liberty power of one, so it carries 10 + 2.8 mW, rounded up.
macro_mw.fakeram7_256x256 = 13.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_256x32 = 3.0

# Hits sustain one 128-byte line per cycle at 1.0 GHz
[[goal]]
figure = "bench_hit_gbps"
min = 128.0

# Request-to-hit-data latency without contention
[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

# Outline fixed at RTL freeze: die 184.032 x 257.04 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 47303.6
