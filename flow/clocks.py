# clock constraints on internal nets; the lpf constrains the two clock pins
for net, mhz in [
    ("core_clk", 90),
    ("sdram_clk", 125),
    ("sdram_capture_clk", 125),
    ("tx_eclk", 300),
    ("tx_clk", 150),
    ("rx_eclk", 300),
    ("rx_clk_div", 150),
]:
    if net not in ctx.nets:
        raise RuntimeError(f"clock net {net} not found in the netlist")
    ctx.addClock(net, mhz)
