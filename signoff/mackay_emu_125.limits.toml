# MACKAY-EMU sign-off limits of the 125 MHz speed grade, from the specification
#
# The grade is the block of release 1.3 with the compute clock at 8 ns. The
# neighbours' delays outside the block do not shrink with the period, so the
# port budgets, the fabric clock, scan shift and every other limit are those
# of the 100 MHz block.

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                     # ceiling: twice the planned 32,000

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
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[timing]
max_delay_ns = 8.0                # longest bound on a crossing or asynchronous input: one compute period

# Clocks by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0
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
figure = "die_area_um2"                # outline of release 1.0 (4,586.64 x 1,163.61 um), sized at 52%; the grade keeps it
max = 5337100

# Utilization

[[goal]]
figure = "utilisation_pct"             # 52%: the outline sized at 52% holds the planned cells at 52.12% in whole rows and sites
max = 52.12
