kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.8

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.041667
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.041667
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# Outline at 53% starting utilization: synthesized cells and the 16 macros (about 8,550 um2) over
# a core of about 16,130 um2, with the core margin, within 2%.
[[goal]]
figure = "die_area_um2"
min = 16100
max = 16750
