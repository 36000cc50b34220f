import sys

from instances import Netlist, plain

# a lock-up latch between the chain's middle flop and the next, with the chain list to match; the
# latch opens while the clock is low, so the chain keeps its length
netlist_path, chain_path, out_netlist, out_chain = sys.argv[1:5]
lines = [line.strip() for line in open(chain_path) if line.strip()]
chain = [plain(line) for line in lines[1:-1]]
netlist = Netlist(netlist_path)
middle = len(chain) // 2
following = chain[middle + 1]
latch = "scan_lockup_latch"
netlist.add(["scan_lockup_q"], [
    f"sg13g2_dllrq_1 {latch} (.D({netlist.pin(following, 'SCD')}), .GATE_N({netlist.pin(following, 'CLK')}), "
    f".RESET_B(1'b1), .Q(scan_lockup_q));"
])
netlist.connect(following, "SCD", "scan_lockup_q")
netlist.write(out_netlist)
lines.insert(middle + 2, latch)
open(out_chain, "w").write("\n".join(lines) + "\n")
print(f"lockup_latch: {latch} between {chain[middle]} and {following}")
