# Anahuac-GSE graph search engine, flat ASAP7 block: the specification's limits

kind = "block"
kit = "asap7"
cells = 100000                          # ceiling, twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2.5                       # per rail

[routing]
top_layer = "M7"                        # signals on M1 to M7
top_supply_layer = "M9"                 # M8 and M9 carry power

[power.macro_mw]
fakeram_256x64 = 2.0
fakeram_256x128 = 3.0
fakeram7_64x256 = 3.0

[timing]
max_delay_ns = 1.25                     # reset inputs into their synchronizers

# Clocks by mode

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# Port budgets by interface

[[timing.port]]
name = ["mem_req_*", "mem_rsp_*"]       # adjacent router
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
load_ff = 4.0

[[timing.port]]
name = ["qry_*", "res_*"]               # far host queue
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
load_ff = 8.0

[[timing.port]]
name = ["s_axil_*"]                     # AXI4-Lite on clk_cfg
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
load_ff = 4.0

[[timing.port]]
name = ["*"]                            # tester during scan shift
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput

[[goal]]
figure = "bench_mcand_per_s"            # FIGURE mcand_per_s of the workload run
min = 400

# Outline at RTL freeze: 2:1 at 52% starting utilization, 337.392 x 170.910 um

[[goal]]
figure = "die_area_um2"
max = 57664
