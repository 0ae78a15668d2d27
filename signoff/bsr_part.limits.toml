# Wismar-BSR partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                     # ceiling: twice the planned 26,000 cells

[limits]
ir_drop_pct = 0.4                 # partition share of 3% at 1.25x the power-virus power (0.4 + 2.0 = 2.4% at 1x)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.8     # each macro taken as accessed every cycle
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeregfile_128x64 = 1.2

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"
max = 20200                       # rectangle at 53% utilization, outline at RTL freeze (116.9 x 172.0 um)
