import re

INSTANCE = re.compile(r"^ (\w+) (\\\S+|\S+) +\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def plain(name):
    return name.replace("\\", "").strip()


# instances of a netlist as OpenROAD writes it, for small edits by name
class Netlist:

    def __init__(self, path):
        self.text = open(path).read()
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            cell_type, name, pins = match.groups()
            self.instances[plain(name)] = {"type": cell_type, "name": name, "pins": dict(PIN.findall(pins)),
                                           "span": match.span(), "changed": False}
        self.wires = []
        self.added = []

    def pin(self, name, pin):
        return self.instances[name]["pins"][pin]

    def connect(self, name, pin, net):
        instance = self.instances[name]
        if pin not in instance["pins"]:
            raise KeyError(f"{name}.{pin}")
        instance["pins"][pin] = net
        instance["changed"] = True

    def add(self, wires, instances):
        self.wires += wires
        self.added += instances

    def driver(self, net):
        for name, instance in self.instances.items():
            for pin, connected in instance["pins"].items():
                if connected.strip() == net and pin in ("Q", "X", "Y"):
                    return name, pin
        return None

    def write(self, path):
        pieces = []
        position = 0
        changed = sorted((instance for instance in self.instances.values() if instance["changed"]),
                         key=lambda instance: instance["span"][0])
        for instance in changed:
            start, end = instance["span"]
            pins = ",\n    ".join(f".{pin}({net})" for pin, net in instance["pins"].items())
            pieces += [self.text[position:start], f" {instance['type']} {instance['name']} ({pins});"]
            position = end
        pieces.append(self.text[position:])
        text = "".join(pieces)
        header = re.search(r"^ wire ", text, re.M).start()
        text = text[:header] + "".join(f" wire {wire};\n" for wire in self.wires) + text[header:]
        end = text.rindex("endmodule")
        text = text[:end] + "".join(f" {line}\n" for line in self.added) + text[end:]
        open(path, "w").write(text)
