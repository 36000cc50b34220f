import sys

# the chain list with its two middle flops in each other's place; the netlist and the chain's
# length stay as they are
chain_path, out_path = sys.argv[1:3]
lines = [line.strip() for line in open(chain_path) if line.strip()]
middle = len(lines) // 2
lines[middle], lines[middle + 1] = lines[middle + 1], lines[middle]
open(out_path, "w").write("\n".join(lines) + "\n")
print(f"swap_list: {lines[middle + 1]} and {lines[middle]} change places in the list")
