# MACKAY-EMU-W sign-off limits, from the specification
#
# The wide-swath derivative holds 4,096 bins per beam and PRI in eight
# 2048 x 64 single-port SRAMs. Its clocks, modes, port budgets, latency,
# throughput and every other limit are those of the 100 MHz block; only the
# memories and the outline differ.

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                     # ceiling: twice the planned 32,000; the wider bin fields add well under 1%

[limits]
ir_drop_pct = 2.0                 # static drop per rail

[routing]
top_layer = "Metal5"              # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"    # TopMetal2 belongs to the chip

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[timing]
max_delay_ns = 10.0               # longest bound on a crossing or asynchronous input

# Clocks by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Port budgets by interface

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["tg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["rc_*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Bench goals

[[goal]]
figure = "bench_samples_per_kcycle"    # receiver samples written per 1,000 cycles at full load
min = 1000

[[goal]]
figure = "bench_bins_per_kcycle"       # merged bins per 1,000 cycles within a line
min = 1000

[[goal]]
figure = "bench_max_strobe_to_bin_cycles"   # range compression arms its window 12 cycles after the strobe
max = 12

[[goal]]
figure = "bench_min_strobe_to_bin_cycles"
min = 12

# Outline

[[goal]]
figure = "die_area_um2"                # 52% utilization: 651,870 um2 of cells and taps (release 2.0) and
max = 9060000                          # 3,933,069 um2 of SRAM give 8.82 mm2 of core, 8.97 mm2 of die; 1% allowed

# Utilization

[[goal]]
figure = "utilisation_pct"             # 52%, as for the grade
max = 52.12
