#!/usr/bin/env python3
# ============================================================================
# cell_count.py
# Cells, area and Vt mix per unit and level
# ============================================================================

import argparse
import glob
import gzip
import json
import os
import re
import sys

# ----------------------------------------------------------------------------
# Liberty areas
# ----------------------------------------------------------------------------

CELL_PATTERN = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
AREA_PATTERN = re.compile(r'^\s*area\s*:\s*([0-9.eE+-]+)')


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = CELL_PATTERN.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = AREA_PATTERN.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def default_liberty():
    if 'FLOW_HOME' not in os.environ:
        sys.exit('cell_count: FLOW_HOME is not set and no --liberty was given')
    lib_dir = os.path.join(os.environ['FLOW_HOME'], 'platforms/asap7/lib/NLDM')
    paths = sorted(glob.glob(os.path.join(lib_dir, 'asap7sc7p5t_*_SS_nldm_*.lib*')))
    paths.append(os.path.join(lib_dir, 'fakeram_256x64.lib'))
    return paths

# ----------------------------------------------------------------------------
# Yosys statistics
# ----------------------------------------------------------------------------


def read_stat(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'^\{', text, re.MULTILINE)
    if not match:
        sys.exit(f'cell_count: no JSON statistics in {path}')
    return json.loads(text[match.start():])


def split_module(name):
    # Yosys-slang names each kept instance TYPE$TOP.PATH
    name = name.lstrip('\\')
    if '$' in name:
        kind, path = name.split('$', 1)
        return kind, path
    return name, name


def cell_class(cell):
    if cell.startswith(('DFF', 'SDF')):
        return 'flop'
    if cell.startswith('ICG'):
        return 'clock_gate'
    if cell.startswith(('BUF', 'HB')):
        return 'buffer'
    if cell.startswith('TIE'):
        return 'tie'
    if '_ASAP7_75t_' not in cell:
        return 'macro'
    return 'logic'


def cell_vt(cell):
    match = re.search(r'_ASAP7_75t_([A-Z]+)$', cell)
    return match.group(1) if match else None


def new_tally():
    return {'instances': 0, 'cells': 0, 'flops': 0, 'clock_gates': 0, 'buffers': 0, 'ties': 0,
            'macros': 0, 'cell_area': 0.0, 'macro_area': 0.0, 'vt': {}, 'blocks': {}}


def add_cells(tally, counts, areas, modules):
    for cell, number in counts.items():
        if cell in modules:
            continue
        if cell not in areas:
            if '_ASAP7_75t_' in cell:
                sys.exit(f'cell_count: no Liberty area for {cell}')
            # A black box (hardened block) is counted as instances only
            tally['blocks'][cell] = tally['blocks'].get(cell, 0) + number
            continue
        kind = cell_class(cell)
        if kind == 'macro':
            tally['macros'] += number
            tally['macro_area'] += number * areas[cell]
            continue
        tally['cells'] += number
        tally['cell_area'] += number * areas[cell]
        vt = cell_vt(cell)
        tally['vt'][vt] = tally['vt'].get(vt, 0) + number
        if kind == 'flop':
            tally['flops'] += number
        elif kind == 'clock_gate':
            tally['clock_gates'] += number
        elif kind == 'buffer':
            tally['buffers'] += number
        elif kind == 'tie':
            tally['ties'] += number


def count_level(stat, areas):
    modules = stat['modules']
    names = {name.lstrip('\\'): name for name in modules}
    paths = {}
    top = None
    for name in names:
        kind, path = split_module(name)
        paths[path] = kind
        if kind == path:
            top = kind
    if top is None:
        sys.exit('cell_count: no top module in the statistics')

    units = {}
    unit_paths = {}
    for name, key in names.items():
        kind, path = split_module(name)
        entry = modules[key]
        if path == top:
            unit = f'{top} (own logic)'
        else:
            parts = path.split('.')
            unit = None
            for depth in range(2, len(parts) + 1):
                prefix = '.'.join(parts[:depth])
                if prefix in paths:
                    unit = paths[prefix]
                    unit_paths.setdefault(unit, set()).add(prefix)
                    break
            if unit is None:
                sys.exit(f'cell_count: {name} has no parent instance')
        tally = units.setdefault(unit, new_tally())
        add_cells(tally, entry['num_cells_by_type'], areas, set(names) | set(paths.values()))

    for unit, tally in units.items():
        tally['instances'] = len(unit_paths.get(unit, {top}))
    return top, units


def total(units):
    level = new_tally()
    for tally in units.values():
        for key in ('cells', 'flops', 'clock_gates', 'buffers', 'ties', 'macros', 'cell_area', 'macro_area'):
            level[key] += tally[key]
        for vt, number in tally['vt'].items():
            level['vt'][vt] = level['vt'].get(vt, 0) + number
        for block, number in tally['blocks'].items():
            level['blocks'][block] = level['blocks'].get(block, 0) + number
    return level


def slvt_share(tally):
    return 100.0 * tally['vt'].get('SL', 0) / tally['cells'] if tally['cells'] else 0.0

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(header[i]).ljust(widths[i]) for i in range(len(header))), rule]
    for row in rows:
        cells = []
        for i, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[i]) if i == 0 else text.rjust(widths[i]))
        lines.append('  '.join(cells))
    lines.append(rule)
    return '\n'.join(lines)


def unit_row(name, tally):
    logic = tally['cells'] - tally['buffers'] - tally['ties']
    return [name, tally['instances'], f"{tally['cells']:,}", f'{logic:,}', f"{tally['flops']:,}",
            tally['clock_gates'], tally['macros'], f"{tally['cell_area']:,.1f}", f'{slvt_share(tally):.1f}']


def flat_tally(stat, areas):
    modules = stat['modules']
    if len(modules) != 1:
        sys.exit('cell_count: flat statistics must hold exactly one module')
    entry = next(iter(modules.values()))
    tally = new_tally()
    add_cells(tally, entry['num_cells_by_type'], areas, set())
    tally['instances'] = 1
    return tally


def lost(before, after, keys):
    labels = {'flops': 'flip-flops', 'clock_gates': 'clock gates', 'macros': 'macros'}
    return [f'{before[key] - after[key]} {labels[key]}' for key in keys if before[key] != after[key]]


def main():
    parser = argparse.ArgumentParser(description='Count cells per unit and level after synthesis.')
    parser.add_argument('levels', nargs='+',
                        help='output folder of each level (stat_units.json, stat_units_flat.json, stat_netlist.json)')
    parser.add_argument('--liberty', nargs='*', help='Liberty files for cell areas (default: the kit at SS)')
    parser.add_argument('--max-slvt', type=float, help='fail when the SLVT share of a level exceeds this percentage')
    parser.add_argument('--output', help='write the report here as well')
    args = parser.parse_args()

    areas = read_areas(args.liberty or default_liberty())
    levels = []
    for folder in args.levels:
        top, units = count_level(read_stat(os.path.join(folder, 'stat_units.json')), areas)
        units_flat = flat_tally(read_stat(os.path.join(folder, 'stat_units_flat.json')), areas)
        netlist = flat_tally(read_stat(os.path.join(folder, 'stat_netlist.json')), areas)
        levels.append((top, units, total(units), units_flat, netlist))

    header = ['Unit', 'Inst.', 'Cells', 'Logic', 'Flops', 'ICG', 'Macros', 'Area um2', 'SLVT %']
    lines = []
    failures = []
    for top, units, level, units_flat, netlist in levels:
        rows = [unit_row(name, units[name]) for name in sorted(units)]
        level['instances'] = 1
        rows.append(unit_row('units together', level))
        rows.append(unit_row('units flattened', units_flat))
        rows.append(unit_row(f'{top} netlist', netlist))
        lines += [f'Level {top}', '', table(rows, header), '']
        lines.append(f"Macro area {netlist['macro_area']:,.1f} um2 in {netlist['macros']} macros")
        vt_text = ', '.join(f'{vt} {number:,}' for vt, number in sorted(netlist['vt'].items()))
        lines += [f'Netlist cells by flavour: {vt_text}', '']

        dead = lost(level, units_flat, ('flops', 'clock_gates', 'macros'))
        if dead:
            failures.append(f"{top}: flattening removed {', '.join(dead)} that drive nothing")
        dropped = lost(units_flat, netlist, ('clock_gates', 'macros'))
        if dropped:
            failures.append(f"{top}: the netlist lacks {', '.join(dropped)}")
        if args.max_slvt is not None and slvt_share(netlist) > args.max_slvt:
            failures.append(f'{top}: {slvt_share(netlist):.1f}% of the cells are SLVT, above {args.max_slvt}%')

    copies = {}
    for top, units, level, units_flat, netlist in levels:
        for block, number in netlist['blocks'].items():
            copies[block] = copies.get(block, 0) + number
    if len(levels) > 1:
        placed_cells = 0
        placed_area = 0.0
        summary = []
        for top, units, level, units_flat, netlist in levels:
            number = copies.get(top, 1)
            placed_cells += number * netlist['cells']
            placed_area += number * netlist['cell_area']
            summary.append([top, number, f"{netlist['cells']:,}", f"{number * netlist['cells']:,}",
                            f"{number * netlist['cell_area']:,.1f}"])
        summary.append(['all levels', '', '', f'{placed_cells:,}', f'{placed_area:,.1f}'])
        lines += ['Placed', '', table(summary, ['Level', 'Copies', 'Cells', 'Placed cells', 'Area um2']), '']

    lines += [f'FAIL {failure}' for failure in failures]
    report = '\n'.join(lines)
    print(report)
    if args.output:
        with open(args.output, 'w') as handle:
            handle.write(report + '\n')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
