# clock constraints by driving cell, so that net names given by synthesis do not matter;
# the lpf constrains the two clock pins
expected = {
    ("EHXPLLL", "CLKOP"): [90, 125, 300],
    ("EHXPLLL", "CLKOS"): [125],
    ("ECLKSYNCB", "ECLKO"): [300, 300],
    ("CLKDIVF", "CDIVX"): [150, 150],
}
found = {key: [] for key in expected}
for name, cell in ctx.cells:
    for (cell_type, port), _ in expected.items():
        if cell.type == cell_type and port in cell.ports and cell.ports[port].net is not None:
            net = cell.ports[port].net
            if cell_type == "EHXPLLL":
                mhz = float(cell.attrs["FREQUENCY_PIN_" + port])
            else:
                mhz = 300 if cell_type == "ECLKSYNCB" else 150
            ctx.addClock(net.name, mhz)
            # a placed design read back already has its global buffers, whose output nets
            # carry the clock and need the constraint themselves
            for user in net.users:
                if user.cell.type == "DCCA" and user.cell.ports["CLKO"].net is not None:
                    ctx.addClock(user.cell.ports["CLKO"].net.name, mhz)
            found[(cell_type, port)].append(round(mhz))
for key, frequencies in expected.items():
    if sorted(found[key]) != sorted(frequencies):
        raise RuntimeError(f"clock constraints: {key} drives {found[key]} MHz, expected {frequencies}")
