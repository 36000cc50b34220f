import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan_shift"))
from instances import Netlist  # noqa: E402

# the flop behind an output loses its reset: its RESET_B is tied high, as for a flop that was
# written without one
netlist_path, output, out_path = sys.argv[1:4]
netlist = Netlist(netlist_path)
net = output
while True:
    driver = netlist.driver(net)
    if driver is None:
        sys.exit(f"unreset_flop: no cell drives {net}")
    name, _ = driver
    if "RESET_B" in netlist.instances[name]["pins"]:
        break
    net = netlist.pin(name, "A").strip()
netlist.connect(name, "RESET_B", "1'b1")
netlist.write(out_path)
print(f"unreset_flop: {name} ({netlist.instances[name]['type']}), which drives {output}, has no reset")
