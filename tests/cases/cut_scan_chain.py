import sys

from netlist_edit import Netlist

# the SI of a flop in the middle of core chain 5 is left open
CHAIN = 5
DEPTH = 400

source, target = sys.argv[1:3]
netlist = Netlist(source)
flop = netlist.source(f"scan_out[{CHAIN}]")
for _ in range(DEPTH):
    flop = netlist.source(netlist.instances[flop][1]["SI"])
netlist.rewire(flop, "SI", "")
netlist.write(target)
print(f"cut_scan_chain: SI of {flop} left open, {DEPTH} flops before scan_out[{CHAIN}]")
