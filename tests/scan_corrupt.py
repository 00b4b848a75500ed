#!/usr/bin/env python3
# ============================================================================
# scan_corrupt.py
# Known scan chain faults in a copy of a netlist
# ============================================================================

import re
import sys
from pathlib import Path

MODES = ("swap", "break", "short", "skip", "move")
BLOCK = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.blocks = {}
        self.driver = {}
        for match in BLOCK.finditer(text):
            master, name, body = match.groups()
            pins = dict(PIN.findall(body))
            self.blocks[name] = (match.start(3), match.end(3), master, pins)
            for pin in ("QN", "Y"):
                if pin in pins:
                    self.driver[pins[pin].strip()] = (name, pin)

    def port_driver(self, index):
        """Instance whose output is scan_out[index]."""
        name, _ = self.driver[f"scan_out[{index}]"]
        return name

    def chain(self, index):
        """Scan flip-flops from scan_in to scan_out of one chain, by tracing SI back from the port."""
        order = []
        net = self.blocks[self.port_driver(index)][3].get("A", "").strip()
        while net in self.driver:
            name, pin = self.driver[net]
            master = self.blocks[name][2]
            if pin != "QN" or not master.startswith("SDF") or name in order:
                break
            order.append(name)
            net = self.blocks[name][3]["SI"].strip()
        return list(reversed(order))

    def qn(self, name):
        return self.blocks[name][3]["QN"]

    def reconnect(self, edits):
        """Apply (instance, pin, new net) edits, last block first so offsets hold."""
        text = self.text
        for name, pin, net in sorted(edits, key=lambda edit: self.blocks[edit[0]][0], reverse=True):
            start, end, _, pins = self.blocks[name]
            body = text[start:end].replace(f".{pin}({pins[pin]})", f".{pin}({net})", 1)
            text = text[:start] + body + text[end:]
        return text


def corrupt(text, mode):
    netlist = Netlist(text)
    indices = sorted(int(key[9:-1]) for key in netlist.driver if key.startswith("scan_out["))
    chains = {index: netlist.chain(index) for index in indices}
    usable = [index for index in indices if len(chains[index]) >= 3]
    if len(usable) < 2:
        raise ValueError("the netlist needs two chains of at least three flip-flops")
    first, second = usable[0], usable[1]
    one, two = chains[first], chains[second]
    middle = len(one) // 2

    if mode == "swap":
        text = text.replace(f"(scan_out[{first}])", "(SCAN_OUT_SWAP)")
        text = text.replace(f"(scan_out[{second}])", f"(scan_out[{first}])")
        return text.replace("(SCAN_OUT_SWAP)", f"(scan_out[{second}])")
    if mode == "break":
        return netlist.reconnect([(one[middle], "SI", netlist.qn(one[middle]))])
    if mode == "short":
        return netlist.reconnect([(one[middle], "SI", netlist.qn(two[len(two) // 2]))])
    if mode == "skip":
        return netlist.reconnect([(one[middle + 1], "SI", netlist.qn(one[middle - 1]))])
    if mode == "move":
        return netlist.reconnect([
            (netlist.port_driver(first), "A", netlist.qn(one[-2])),
            (one[-1], "SI", netlist.qn(two[-1])),
            (netlist.port_driver(second), "A", netlist.qn(one[-1])),
        ])
    raise ValueError(f"unknown mode {mode}, expected one of {', '.join(MODES)}")


def faulty_chains(text):
    """The two chains that corrupt() changes, with their lengths."""
    netlist = Netlist(text)
    indices = sorted(int(key[9:-1]) for key in netlist.driver if key.startswith("scan_out["))
    lengths = [(index, len(netlist.chain(index))) for index in indices]
    usable = [(index, length) for index, length in lengths if length >= 3]
    return usable[0], usable[1]


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MODES:
        sys.exit(f"usage: scan_corrupt.py {{{','.join(MODES)}}} GOOD_NETLIST BAD_NETLIST")
    mode, good, bad = sys.argv[1:]
    Path(bad).write_text(corrupt(Path(good).read_text(), mode))


if __name__ == "__main__":
    main()
