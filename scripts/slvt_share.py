#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py
# Cells by threshold flavour in a database
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

try:
    from openroad import Design, Tech
except ImportError:
    sys.exit("slvt_share: FAIL: the openroad module is missing; run this under 'openroad -python -exit'")

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Physical-only masters, counted apart from the logic
TAP_TYPES = {"CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT",
             "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
FILL_TYPES = {"CORE_SPACER"}
FILL_NAMES = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(SL|L|R)$")


class CheckError(Exception):
    pass


def load(options):
    tech = Tech()
    design = Design(tech)
    if options.odb:
        path = Path(options.odb)
        if not path.is_file():
            raise CheckError(f"missing database {path}")
        print(f"read database {path}")
        design.readDb(str(path))
    else:
        for lef in options.lef:
            if not Path(lef).is_file():
                raise CheckError(f"missing LEF {lef}")
            print(f"read LEF {lef}")
            tech.readLef(lef)
        for netlist in options.netlist:
            if not Path(netlist).is_file():
                raise CheckError(f"missing netlist {netlist}")
            print(f"read netlist {netlist}")
            design.readVerilog(netlist)
        print(f"link {options.top}")
        design.link(options.top)
    block = design.getBlock()
    if block is None:
        raise CheckError("no design could be read")
    return tech, design, block


def classify(block):
    flavours = {name: 0 for name in FLAVOURS.values()}
    excluded = {"tap": 0, "fill": 0, "macro": 0}
    macros = {}
    unknown = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        kind = master.getType()
        if master.isBlock():
            excluded["macro"] += 1
            macros[name] = macros.get(name, 0) + 1
        elif kind in TAP_TYPES or name.startswith("TAPCELL"):
            excluded["tap"] += 1
        elif kind in FILL_TYPES or master.isFiller() or FILL_NAMES.match(name):
            excluded["fill"] += 1
        else:
            found = FLAVOUR_SUFFIX.search(name)
            if found:
                flavours[FLAVOURS[found.group(1)]] += 1
            else:
                unknown[name] = unknown.get(name, 0) + 1
    return flavours, excluded, macros, unknown


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells in a database or netlist")
    parser.add_argument("--odb")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--top")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="limit in percent of counted cells")
    options = parser.parse_args()

    try:
        if bool(options.odb) == bool(options.netlist):
            raise CheckError("give either --odb or --netlist")
        if options.netlist and not (options.lef and options.top):
            raise CheckError("a netlist needs the technology and cell LEFs (--lef) and --top")

        # The database lives only as long as its Tech and Design objects
        tech, design, block = load(options)
        flavours, excluded, macros, unknown = classify(block)
        if unknown:
            listing = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items()))
            raise CheckError(f"masters of no known flavour: {listing}")

        counted = sum(flavours.values())
        if counted == 0:
            raise CheckError(f"no standard cells counted in {block.getName()}")

        print()
        print(f"Block {block.getName()}")
        print(f"{'Flavour':<8} {'Cells':>8} {'Share':>8}")
        for name in ("LVT", "RVT", "SLVT"):
            print(f"{name:<8} {flavours[name]:>8} {100.0 * flavours[name] / counted:>7.1f}%")
        print(f"{'counted':<8} {counted:>8}")
        print()
        print(f"Not counted: {excluded['tap']} tap cells, {excluded['fill']} fill and decap cells, "
              f"{excluded['macro']} macros"
              + (" (" + ", ".join(f"{name} {count}" for name, count in sorted(macros.items())) + ")" if macros else ""))

        share = 100.0 * flavours["SLVT"] / counted
        if share > options.max_slvt:
            print(f"SLVT SHARE FAIL: {share:.1f}% of cells, limit {options.max_slvt:.0f}%")
            return 1
        print(f"SLVT SHARE PASS: {share:.1f}% of cells, limit {options.max_slvt:.0f}%")
        return 0
    except CheckError as error:
        print(f"SLVT SHARE FAIL: {error}")
        return 1
    except Exception as error:
        print(f"SLVT SHARE FAIL: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
