"""Scan chains of a netlist, traced from each scan_out back to its scan_in through the partitions."""

import re

import netlist

BUFFERS = re.compile(r"^(BUF|HB|CKBUF)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOPS = re.compile(r"^SDF[HL]")
PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.start = None
        self.route = []
        self.faults = []

    @property
    def parity(self):
        return self.inversions % 2


class Level:
    """One module with the drivers of its nets and the chains of the partitions it holds."""

    def __init__(self, module, outputs, partitions):
        self.module = module
        self.partitions = partitions
        self.drivers = {}
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(port):
                    self.drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            self.drivers[left] = ("assign", right)
        for instance in module.instances:
            if instance.cell in partitions:
                inner = partitions[instance.cell].module
                for pin, bits in instance.pins.items():
                    if inner.directions.get(pin) == "output":
                        for inner_bit, net in zip(inner.bits(pin), bits):
                            self.drivers[net] = (instance, inner_bit)
            else:
                for pin in outputs.get(instance.cell, ()):
                    for net in instance.pins.get(pin, []):
                        self.drivers[net] = (instance, pin)
        self.chains = {}

    def pin_net(self, instance, pin):
        if instance.cell in self.partitions:
            inner = self.partitions[instance.cell].module
            name = pin.partition("[")[0]
            bits = instance.pins.get(name, [])
            names = inner.bits(name)
            return bits[names.index(pin)] if pin in names and len(bits) == len(names) else None
        bits = instance.pins.get(pin, [])
        return bits[0] if bits else None

    def trace(self, index):
        chain = Chain(index)
        net = f"scan_out[{index}]"
        seen = set()
        while True:
            if net is None or net.startswith("1'b"):
                chain.faults.append(f"reaches a constant or an open pin ({net})")
                break
            if net in seen:
                chain.faults.append(f"loops at net {net}")
                break
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                chain.faults.append(f"net {net} has no driver")
                break
            kind, pin = driver
            if kind == "port":
                match = PORT_BIT.match(pin)
                if not match or match.group(1) != "scan_in":
                    chain.faults.append(f"starts at port {pin}")
                elif int(match.group(2)) != index:
                    chain.faults.append(f"starts at {pin}, not at scan_in[{index}]")
                chain.start = pin
                break
            if kind == "assign":
                net = pin
                continue
            instance = kind
            if instance.cell in self.partitions:
                match = PORT_BIT.match(pin)
                if not match or match.group(1) != "scan_out":
                    chain.faults.append(f"leaves {instance.name} at {pin}")
                    break
                inner = self.partitions[instance.cell].chains.get(int(match.group(2)))
                if inner is None or inner.faults:
                    chain.faults.append(f"passes through {instance.name} {pin}, whose chain is broken")
                    break
                chain.flops += [f"{instance.name}/{flop}" for flop in inner.flops]
                chain.inversions += inner.inversions
                chain.route.append(f"{instance.name}:{inner.index}")
                net = self.pin_net(instance, inner.start)
            elif SCAN_FLOPS.match(instance.cell):
                if pin != "QN":
                    chain.faults.append(f"comes from pin {pin} of {instance.name}")
                    break
                chain.flops.append(instance.name)
                chain.inversions += 1
                net = self.pin_net(instance, "SI")
            elif BUFFERS.match(instance.cell):
                net = self.pin_net(instance, "A")
            elif INVERTERS.match(instance.cell):
                chain.inversions += 1
                net = self.pin_net(instance, "A")
            else:
                chain.faults.append(f"passes through {instance.cell} {instance.name}")
                break
        chain.flops.reverse()
        chain.route.reverse()
        if not chain.faults and not chain.flops:
            chain.faults.append("holds no flops")
        return chain

    def trace_all(self):
        ports = self.module.bits("scan_out") if "scan_out" in self.module.directions else []
        for bit in ports:
            index = int(PORT_BIT.match(bit).group(2))
            self.chains[index] = self.trace(index)
        return self.chains

    def own_scan_flops(self):
        return [instance.name for instance in self.module.instances if SCAN_FLOPS.match(instance.cell)]


def read_stitch(path):
    """Chains as the stitch stage recorded them: index to flop names in shift order."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}: unexpected line {line.strip()}")
            index, _clock, position, flop = fields
            chains.setdefault(int(index), []).append((int(position), flop.replace("\\", "")))
    return {index: [flop for _, flop in sorted(rows)] for index, rows in chains.items()}


def load(netlist_path, outputs, partitions=None):
    modules = netlist.read_modules(netlist_path)
    if len(modules) != 1:
        raise ValueError(f"{netlist_path}: expected one module, found {len(modules)}")
    module = next(iter(modules.values()))
    return Level(module, outputs, partitions or {})
