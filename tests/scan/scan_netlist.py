"""Reading of a flat gate-level netlist and tracing of its scan chains."""

import re

CHAINS = 8

# A path from a scan output to the next scan input may pass buffers, delay cells and inverters that the layout adds.
REPEATERS = {"sg13g2_buf_": ("A", "X", 0), "sg13g2_dlygate": ("A", "X", 0), "sg13g2_inv_": ("A", "Y", 1)}
SCAN_FLOP = "sg13g2_sdf"

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, pins, span):
        self.master = master
        self.name = name
        self.pins = pins
        self.span = span


def repeater_kind(master):
    for prefix, kind in REPEATERS.items():
        if master.startswith(prefix):
            return kind
    return None


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.instances = []
        self.loads = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            instance = Instance(master, name.strip(), pins, match.span())
            self.instances.append(instance)
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((instance, pin))
        if not self.instances:
            raise NetlistError(f"{path}: no cell instances found")
        if re.search(r"^\s*assign\s", self.text, re.M):
            raise NetlistError(f"{path}: assign statements are not followed by the trace")

    def scan_flops(self):
        return [instance for instance in self.instances if instance.master.startswith(SCAN_FLOP)]

    def next_stage(self, net):
        """Scan inputs and scan outputs reached from a net through repeaters, with the inversion on the way."""
        reached = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inverted = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            match = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if match:
                reached.append(("port", int(match.group(1)), inverted))
            for instance, pin in self.loads.get(current, []):
                kind = repeater_kind(instance.master)
                if kind and pin == kind[0]:
                    output = instance.pins.get(kind[1])
                    if output:
                        frontier.append((output, inverted ^ kind[2]))
                elif instance.master.startswith(SCAN_FLOP) and pin == "SCD":
                    reached.append(("flop", instance, inverted))
        return reached

    def trace(self, chain):
        """Follow one chain from scan_in to scan_out; returns the flops in shift order and the overall inversion."""
        flops = []
        on_chain = set()
        inverted = 0
        net = f"scan_in[{chain}]"
        if net not in self.loads:
            raise NetlistError(f"chain {chain}: {net} drives nothing")
        while True:
            reached = self.next_stage(net)
            where = f"after {flops[-1].name}" if flops else f"at scan_in[{chain}]"
            if not reached:
                raise NetlistError(f"chain {chain}: broken {where} (flop {len(flops)}), no scan input or scan_out follows")
            if len(reached) > 1:
                names = [item[1].name if item[0] == "flop" else f"scan_out[{item[1]}]" for item in reached]
                raise NetlistError(f"chain {chain}: forks {where} into {', '.join(names[:4])}")
            kind, target, stage_inverted = reached[0]
            inverted ^= stage_inverted
            if kind == "port":
                if target != chain:
                    raise NetlistError(f"chain {chain}: ends at scan_out[{target}]")
                return flops, inverted
            if target.name in on_chain:
                raise NetlistError(f"chain {chain}: loops back to {target.name}")
            on_chain.add(target.name)
            flops.append(target)
            net = target.pins.get("Q")
            if not net:
                raise NetlistError(f"chain {chain}: {target.name} has no Q connection")
