import sys

from instances import Netlist, plain

# every second flop of the chain gets four more buffers on its clock, which the design tolerates
# with zero clock skew in a simulator but which a zero-delay model resolves in the wrong order
netlist_path, chain_path, out_path = sys.argv[1:4]
stages = 4
chain = [plain(line) for line in open(chain_path) if line.strip()][1:-1]
netlist = Netlist(netlist_path)
wires = []
buffers = []
for index, flop in enumerate(chain[1::2]):
    net = netlist.pin(flop, "CLK")
    for stage in range(stages):
        wire = f"deep_clock_{index}_{stage}"
        buffers.append(f"sg13g2_buf_1 deep_clock_buffer_{index}_{stage} (.A({net}), .X({wire}));")
        wires.append(wire)
        net = wire
    netlist.connect(flop, "CLK", net)
netlist.add(wires, buffers)
netlist.write(out_path)
print(f"deep_clock: {len(chain[1::2])} flops clocked through {stages} more buffers")
