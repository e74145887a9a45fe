#!/usr/bin/env python3
"""Write a copy of a layout netlist with one fault that a gate-level check must find."""
import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^(){}\s]+)\s*\)")
PASSING = re.compile(r"(BUF|HB|INV|CKINV)")


class Netlist:
    def __init__(self, path):
        self.text = path.read_text()
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        for match in INSTANCE.finditer(self.text):
            cell, name = match.group(1), match.group(2).strip().lstrip("\\")
            pins = {pin: net.strip() + (" " if net.startswith("\\") else "") for pin, net in PIN.findall(match.group(3))}
            self.instances[name] = dict(cell=cell, pins=pins, span=match.span())
            for pin, net in pins.items():
                if pin in ("QN", "Q", "Y"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.edits = []
        self.wires = []
        self.extra = []

    def next_in_chain(self, name):
        """The scan flop whose SI the flop's QN reaches, through buffers and inverters."""
        frontier = [self.instances[name]["pins"]["QN"]]
        for _ in range(32):
            reached = []
            for net in frontier:
                for load, pin in self.loads.get(net, []):
                    if pin == "SI":
                        return load
                    if pin == "A" and PASSING.match(self.instances[load]["cell"]):
                        reached.append(self.instances[load]["pins"]["Y"])
            frontier = reached
        return None

    def flop_behind(self, net):
        """The flop that drives a net, through buffers and inverters."""
        for _ in range(16):
            if net not in self.drivers:
                return None
            name, pin = self.drivers[net]
            if pin == "QN":
                return name
            if not PASSING.match(self.instances[name]["cell"]):
                return None
            net = self.instances[name]["pins"]["A"]
        return None

    def reconnect(self, name, pin, net):
        self.edits.append((name, pin, net))

    def write(self, path):
        text = self.text
        for name, pin, net in sorted(self.edits, key=lambda edit: -self.instances[edit[0]]["span"][0]):
            start, end = self.instances[name]["span"]
            statement, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end], count=1)
            if count != 1:
                sys.exit(f"mutate: no pin {pin} on {name}")
            text = text[:start] + statement + text[end:]
        first_wire = text.index("\n wire ")
        declarations = "".join(f"\n wire {wire};" for wire in self.wires)
        text = text[:first_wire] + declarations + text[first_wire:]
        end = text.rindex("endmodule")
        text = text[:end] + "".join(self.extra) + text[end:]
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)


def chain_starts(report):
    starts = {}
    for line in report.read_text().splitlines():
        fields = line.split()
        starts[int(fields[1])] = fields[7].replace("\\[", "[").replace("\\]", "]")
    return starts


def middle_of(netlist, first):
    chain = [first]
    seen = {first}
    while True:
        following = netlist.next_in_chain(chain[-1])
        if following is None or following in seen:
            break
        chain.append(following)
        seen.add(following)
    if len(chain) < 4:
        sys.exit(f"mutate: chain from {first} has {len(chain)} flops")
    return chain[len(chain) // 2], len(chain)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["scan-cut", "scan-swap", "scan-skip", "scan-extra", "scan-invert", "reset-hold"])
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--report", type=pathlib.Path, help="scan chain report, for the scan faults")
    parser.add_argument("--chains", type=int, nargs="+", default=[0, 1])
    parser.add_argument("--port", help="control output, for reset-hold")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)

    # Open the scan input of the flop halfway along a chain
    if args.fault == "scan-cut":
        chain = args.chains[0]
        flop, length = middle_of(netlist, chain_starts(args.report)[chain])
        netlist.reconnect(flop, "SI", "mutant_open")
        netlist.wires.append("mutant_open")
        print(f"chain {chain} ({length} flops): SI of {flop} left open")

    # Cross two chains halfway along
    elif args.fault == "scan-swap":
        starts = chain_starts(args.report)
        flops = [middle_of(netlist, starts[chain])[0] for chain in args.chains[:2]]
        nets = [netlist.instances[flop]["pins"]["SI"] for flop in flops]
        netlist.reconnect(flops[0], "SI", nets[1])
        netlist.reconnect(flops[1], "SI", nets[0])
        print(f"chains {args.chains[0]} and {args.chains[1]}: SI of {flops[0]} and {flops[1]} swapped")

    # Shorten a chain by one: the flop after the middle one takes the middle one's input
    elif args.fault == "scan-skip":
        chain = args.chains[0]
        flop, length = middle_of(netlist, chain_starts(args.report)[chain])
        following = netlist.next_in_chain(flop)
        netlist.reconnect(following, "SI", netlist.instances[flop]["pins"]["SI"])
        print(f"chain {chain} ({length} flops): {flop} left out")

    # Lengthen a chain by one: a new flop in front of the middle one, on its clock
    elif args.fault == "scan-extra":
        chain = args.chains[0]
        flop, length = middle_of(netlist, chain_starts(args.report)[chain])
        pins = netlist.instances[flop]["pins"]
        netlist.reconnect(flop, "SI", "mutant_extra")
        netlist.wires.append("mutant_extra")
        netlist.extra.append(
            f" SDFHx1_ASAP7_75t_R mutant_extra_flop (.CLK({pins['CLK']}), .QN(mutant_extra),"
            f" .D({pins['SI']}), .SE({pins['SE']}), .SI({pins['SI']}));\n")
        print(f"chain {chain} ({length} flops): a flop added in front of {flop}")

    # Invert one link of a chain
    elif args.fault == "scan-invert":
        chain = args.chains[0]
        flop, length = middle_of(netlist, chain_starts(args.report)[chain])
        netlist.reconnect(flop, "SI", "mutant_inverted")
        netlist.wires.append("mutant_inverted")
        netlist.extra.append(
            f" INVx1_ASAP7_75t_R mutant_inverter (.A({netlist.instances[flop]['pins']['SI']}), .Y(mutant_inverted));\n")
        print(f"chain {chain} ({length} flops): the input of {flop} inverted")

    # Let the flop behind a control output hold its value instead of taking the reset
    else:
        flop = netlist.flop_behind(args.port)
        if flop is None:
            sys.exit(f"mutate: no flop found behind {args.port}")
        state = netlist.instances[flop]["pins"]["QN"]
        netlist.reconnect(flop, "D", "mutant_hold")
        netlist.wires.append("mutant_hold")
        netlist.extra.append(f" INVx1_ASAP7_75t_R mutant_hold_inverter (.A({state}), .Y(mutant_hold));\n")
        print(f"{args.port}: {flop} holds its state and ignores the reset")

    netlist.write(args.out)


if __name__ == "__main__":
    main()
