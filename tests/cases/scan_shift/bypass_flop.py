import sys

from instances import Netlist, plain

# the chain's middle flop loses its place: the next flop takes the scan data that it took
netlist_path, chain_path, out_path = sys.argv[1:4]
chain = [plain(line) for line in open(chain_path) if line.strip()][1:-1]
netlist = Netlist(netlist_path)
middle = len(chain) // 2
skipped, following = chain[middle], chain[middle + 1]
netlist.connect(following, "SCD", netlist.pin(skipped, "SCD"))
netlist.write(out_path)
print(f"bypass_flop: {following} takes its scan data from ahead of {skipped}, so the chain is one flop short")
