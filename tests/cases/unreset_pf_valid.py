import sys

from netlist_edit import Netlist

# the flop behind pf_valid takes its own output, so that a reset can no longer clear it
source, target = sys.argv[1:3]
netlist = Netlist(source)
flop = netlist.source("pf_valid")
netlist.rewire(flop, "D", netlist.instances[flop][1]["QN"])
netlist.write(target)
print(f"unreset_pf_valid: D of {flop} tied to its own QN")
