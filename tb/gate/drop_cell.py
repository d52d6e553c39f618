#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy a verilog cell library without one module")
parser.add_argument("library")
parser.add_argument("module")
parser.add_argument("output")
args = parser.parse_args()

with open(args.library) as handle:
    text = handle.read()

# the module with the attribute line in front of it, up to its endmodule
pattern = re.compile(r"^(\(\*[^\n]*\*\)\n)?module %s\b.*?^endmodule[^\n]*\n" % re.escape(args.module),
                     re.S | re.M)
found = pattern.findall(text)
if len(found) != 1:
    sys.exit("%s: expected one module %s, found %d" % (args.library, args.module, len(found)))
text = pattern.sub("", text)
if re.search(r"\b%s\b" % re.escape(args.module), text):
    sys.exit("%s: %s is still named after removing its module" % (args.library, args.module))

with open(args.output, "w") as handle:
    handle.write(text)
print("%s: module %s removed, written to %s" % (args.library, args.module, args.output))
