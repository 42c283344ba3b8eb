kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 synthesized instances

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # power straps on M8 and M9

[power.macro_mw]                # 2 mW per SRAM macro, taken as accessed every cycle
fakeram_256x128 = 2.0
fakeram_256x64 = 2.0
fakeram7_64x256 = 2.0

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176               # 850 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.035]

# PORTS

[[timing.port]]
name = ["ingress*_valid", "ingress*_data*", "ingress*_be*", "ingress*_hdr*"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "ingress*_ready"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "slice*_req_*"
modes = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["slice*_ack_*", "slice*_credit"]
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_write_beats_per_cycle"
min = 3.5

[[goal]]
figure = "bench_release_rate"
min = 0.5

[[goal]]
figure = "bench_max_ack_to_request_cycles"
max = 7

# OUTLINE
# Fixed at RTL freeze: 14,021 um2 of scan-netlist standard cells and 9,983 um2 of SRAM macros
# at 47% starting utilization, 1.5 wide to 1 high, give a core of about 277.3 x 184.1 um and a
# die of about 279.5 x 186.3 um (52,072 um2).

[[goal]]
figure = "die_area_um2"
max = 52100
