# Otisco-CAG: the specification's limits for the block
kind = "block"
kit = "sky130hd"
cells = 72000                      # ceiling: twice the planned 36,000

[limits]
ir_drop_pct = 3                    # static drop on VPWR and on VGND

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # the grid on met4 and met5

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# clocks: setup uncertainty 2.5% of each period, hold 50 ps
[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["ras_clk"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.00]

[[timing.clock]]
name = ["shift_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.25]

# port budgets, as a share of the port's clock period
[[timing.port]]
name = ["s_pix_*"]
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = ["s_rect_*"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["m_rec_*"]
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# throughput: one 1,024-pixel row every 512 pixel clocks, with no stalls
[[goal]]
figure = "bench_row_cycles"
max = 512

# outline fixed at RTL freeze from 48% starting utilization:
# die 2170.74 x 2205.92 um (4,788,479 um2), aspect 1.02
[[goal]]
figure = "die_area_um2"
max = 4790000
