#!/usr/bin/env python3
import sys

# every port of constraints/ports.txt on a register, so nextpnr keeps each pad
ports = []
with open(sys.argv[1]) as f:
    for line in f:
        fields = line.split("#", 1)[0].split()
        if fields:
            ports.append((fields[0], fields[1], int(fields[2])))

declarations = []
for name, direction, width in ports:
    kind = {"in": "input wire", "out": "output reg", "inout": "inout wire"}[direction]
    bus = "" if width == 1 else "[%d:0] " % (width - 1)
    declarations.append("    %s %s%s" % (kind, bus, name))

inputs = [n for n, d, _ in ports if d in ("in", "inout") and n not in ("ref_clk", "rx_clk")]
body = []
body.append("    reg [31:0] sample;")
body.append("    reg [31:0] rx_sample;")
body.append("    reg drive;")
body.append("")
body.append("    always @(posedge rx_clk)")
body.append("        rx_sample <= {rx_sample[30:0], ^rx_data};")
body.append("")
body.append("    always @(posedge ref_clk) begin")
body.append("        sample <= {sample[30:0], ^{%s}} ^ rx_sample;" % ", ".join(inputs))
body.append("        drive <= sample[0];")
for name, direction, width in ports:
    if direction == "out":
        body.append("        %s <= {%d{sample[%d]}};" % (name, width, len(body) % 32))
body.append("    end")
body.append("")
for name, direction, width in ports:
    if direction == "inout":
        body.append("    assign %s = drive ? {%d{sample[%d]}} : {%d{1'bz}};" % (name, width, len(body) % 32, width))

print("module irbid_top (")
print(",\n".join(declarations))
print(");")
print("\n".join(body))
print("endmodule")
