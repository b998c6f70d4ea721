# msc_slice: the specification's limits

kind = "block"
kit = "asap7"

# ceiling, twice the estimate of about 50,000 placed cells
cells = 100000

# SS 0.63 V 100 C for setup and hold, FF for hold
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3.0

# signals on M1 to M7, power grid on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis is 2 mW for a 64x64 and 3 mW for a 128x64 macro.
# The check takes each macro's power from its Liberty under the workload and can
# only add to it, so no power.macro_mw is set here.

# crossings and asynchronous inputs, one core period
[timing]
max_delay_ns = 1.0

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets by edge, functional mode
[[timing.port]]
name = ["mesh_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["chan_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan shift at 100 MHz, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput, from the workload run: a correctly predicted hit stream at a 128-cycle channel round trip
[[goal]]
figure = "bench_requests_per_cycle"
min = 1.0

[[goal]]
figure = "bench_hit_lines_per_cycle"
min = 1.0

# fixed latencies in cycles, the largest seen without contention
[[goal]]
figure = "bench_accept_to_issue_cycles"
max = 7

[[goal]]
figure = "bench_read_to_reissue_cycles"
max = 5

[[goal]]
figure = "bench_read_to_hit_line_cycles"
max = 7

[[goal]]
figure = "bench_fill_to_line_cycles"
max = 6

# outline fixed at RTL freeze: 107.676 x 269.190 um, 1 : 2.5 at 50% starting utilization
[[goal]]
figure = "die_area_um2"
min = 28985.0
max = 28985.6

[[goal]]
figure = "die_height_per_width"
value = "die_height_um / die_width_um"
min = 2.499
max = 2.501
