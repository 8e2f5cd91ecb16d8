"""Copies a netlist with its first two-input NAND made a NOR, and a DEF with its first placed cell moved one site."""
import re
import sys

netlist_in, netlist_out, def_in, def_out = sys.argv[1:5]

with open(netlist_in) as source:
    text = source.read()
text, count = re.subn(r'\bsg13g2_nand2_1\b', 'sg13g2_nor2_1', text, count=1)
if count != 1:
    sys.exit('release_fault: no sg13g2_nand2_1 in ' + netlist_in)
with open(netlist_out, 'w') as target:
    target.write(text)

moved = False
with open(def_in) as source, open(def_out, 'w') as target:
    for line in source:
        if not moved:
            match = re.search(r'\+ PLACED \( (\d+) (\d+) \)', line)
            if match:
                x = int(match.group(1)) + 480
                line = line[:match.start(1)] + str(x) + line[match.end(1):]
                moved = True
        target.write(line)
if not moved:
    sys.exit('release_fault: no placed cell in ' + def_in)
