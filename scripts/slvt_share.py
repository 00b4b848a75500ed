#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py
# Cells by threshold flavour in a database or a unit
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


def read_database(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing database {path}")
    print(f"read database {path}")
    tech = Tech()
    design = Design(tech)
    design.readDb(str(path))
    return tech, design


def read_netlists(options):
    tech = Tech()
    design = Design(tech)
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
    return tech, design


def block_of(design):
    block = design.getBlock()
    if block is None:
        raise CheckError("no design could be read")
    return block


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


def counted_flavours(block):
    flavours, excluded, macros, unknown = classify(block)
    if unknown:
        listing = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items()))
        raise CheckError(f"masters of no known flavour: {listing}")
    if sum(flavours.values()) == 0:
        raise CheckError(f"no standard cells counted in {block.getName()}")
    return flavours, excluded, macros


def print_table(title, flavours):
    counted = sum(flavours.values())
    print()
    print(title)
    print(f"{'Flavour':<8} {'Cells':>8} {'Share':>8}")
    for name in ("LVT", "RVT", "SLVT"):
        print(f"{name:<8} {flavours[name]:>8} {100.0 * flavours[name] / counted:>7.1f}%")
    print(f"{'counted':<8} {counted:>8}")


def print_excluded(excluded, macros):
    print()
    print(f"Not counted: {excluded['tap']} tap cells, {excluded['fill']} fill and decap cells, "
          f"{excluded['macro']} macros"
          + (" (" + ", ".join(f"{name} {count}" for name, count in sorted(macros.items())) + ")" if macros else ""))


def share_of(flavours):
    return 100.0 * flavours["SLVT"] / sum(flavours.values())


def verdict(share, limit, name=None):
    label = f"{name} {share:.1f}%" if name else f"{share:.1f}%"
    passed = share <= limit
    print(f"SLVT SHARE {'PASS' if passed else 'FAIL'}: {label} of cells, limit {limit:.0f}%")
    return passed


def check_block(options):
    # The database lives only as long as its Tech and Design objects
    tech, design = read_database(options.odb) if options.odb else read_netlists(options)
    block = block_of(design)
    flavours, excluded, macros = counted_flavours(block)
    print_table(f"Block {block.getName()}", flavours)
    print_excluded(excluded, macros)
    return 0 if verdict(share_of(flavours), options.max_slvt) else 1


# The unit adds up each level's cells times its copies. A hardened level is
# a macro in the level that places it and is not counted there, so its
# cells come in only through its own copies.
def check_unit(options):
    levels = []
    for path, copies_text in options.level:
        if levels:
            print()
        try:
            copies = int(copies_text)
        except ValueError:
            copies = 0
        if copies < 1:
            raise CheckError(f"copies of {path} must be a whole number of at least 1, not {copies_text}")
        tech, design = read_database(path)
        block = block_of(design)
        name = block.getName()
        flavours, excluded, macros = counted_flavours(block)
        print_table(f"Block {name}, {copies} {'copy' if copies == 1 else 'copies'}", flavours)
        print_excluded(excluded, macros)
        levels.append((name, copies, flavours))

    unit = {name: sum(copies * flavours[name] for _, copies, flavours in levels) for name in FLAVOURS.values()}
    print_table("Unit, " + ", ".join(f"{copies} x {name}" for name, copies, _ in levels), unit)
    print()

    passed = [verdict(share_of(flavours), options.max_slvt, name) for name, _, flavours in levels]
    passed.append(verdict(share_of(unit), options.max_slvt, "unit"))
    return 0 if all(passed) else 1


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells in a database or netlist, or of a unit")
    parser.add_argument("--odb")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--top")
    parser.add_argument("--level", nargs=2, action="append", default=[], metavar=("ODB", "COPIES"),
                        help="a level's database and its copies in the unit, once for each level")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="limit in percent of counted cells")
    options = parser.parse_args()

    try:
        if sum(map(bool, (options.odb, options.netlist, options.level))) != 1:
            raise CheckError("give exactly one of --odb, --netlist or --level")
        if options.netlist and not (options.lef and options.top):
            raise CheckError("a netlist needs the technology and cell LEFs (--lef) and --top")
        if options.level:
            return check_unit(options)
        return check_block(options)
    except CheckError as error:
        print(f"SLVT SHARE FAIL: {error}")
        return 1
    except Exception as error:
        print(f"SLVT SHARE FAIL: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
