#!/usr/bin/env python3
"""Power of a sign-off run by unit and class, and how often registers are clocked
without taking a new value, from the run's power table and workload activity."""

import argparse
import collections
import csv
import json
import re
import sys

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
CLOCK_TREE_NAME = re.compile(r'^clk(buf|load|inv)_')
CLOCK_CELL = re.compile(r'__(clkbuf|clkinv|clkdlybuf|sdlclkp|dlclkp)')
REGISTER_CELL = re.compile(r'__(s?dfr|s?dfx|s?dfs|s?dfb|sedf|edf)')
MACRO_CELL = re.compile(r'sky130_sram_')

# Units in the order of the specification's table; the first pattern that matches wins
UNITS = [
    ('banks (macros)', r'^u_tile\.u_bank\d\.u_macro$'),
    ('flag macro', r'^u_flags\.u_memory\.u_macro$'),
    ('bank port and read registers', r'^u_tile\.u_bank\d\.'),
    ('tile', r'^u_tile\.'),
    ('flag store', r'^u_flags\.'),
    ('mover', r'^u_mover\.'),
    ('syndrome', r'^u_syndrome\.'),
    ('lane 0 Berlekamp-Massey', r'^lane\[0\]\.u_lane\.u_bm\.'),
    ('lane 0 Chien-Forney', r'^lane\[0\]\.u_lane\.u_cf\.'),
    ('lane 0 buffers and control', r'^lane\[0\]\.'),
    ('lane 1 Berlekamp-Massey', r'^lane\[1\]\.u_lane\.u_bm\.'),
    ('lane 1 Chien-Forney', r'^lane\[1\]\.u_lane\.u_cf\.'),
    ('lane 1 buffers and control', r'^lane\[1\]\.'),
    ('frame control', r'^u_frame_ctrl\.'),
    ('APB registers', r'^u_regs\.'),
    ('reset synchronizers', r'^u_\w+_rst_\w+\.'),
]


def unit_of(instance, cell):
    for name, pattern in UNITS:
        if re.match(pattern, instance):
            return name
    if CLOCK_TREE_NAME.match(instance) or ('.' not in instance and CLOCK_CELL.search(cell)):
        return 'clock tree'
    return 'port, repair and hold buffers'


def class_of(instance, cell):
    if MACRO_CELL.search(cell):
        return 'macro'
    if CLOCK_TREE_NAME.match(instance) or CLOCK_CELL.search(cell):
        return 'clock'
    if REGISTER_CELL.search(cell):
        return 'sequential'
    return 'combinational'


def percent(part, whole):
    return f'{100 * part / whole:5.1f}%' if whole else '    - '


def read_activity(path):
    toggles = {}
    with open(path) as stream:
        for line in stream:
            match = ACTIVITY_LINE.match(line.rstrip('\n'))
            if match:
                name = match.group(1).replace('\\', '')
                toggles[name] = float(match.group(2))
    return toggles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--run', required=True, help='a sign-off run folder (power/, activity/, report.json)')
    parser.add_argument('--macro-mw', type=float, default=4.0, help="the limits' allowance for each macro")
    parser.add_argument('--tsv', help='write the register table here')
    args = parser.parse_args()

    with open(f'{args.run}/report.json') as stream:
        figures = json.load(stream)['figures']
    toggles = read_activity(f'{args.run}/activity/activity.tcl')
    clock_ports = [toggles.get(port) for port in ('core_clk', 'apb_clk')]
    if None in clock_ports:
        sys.exit('power_breakdown: no activity for the clock ports')

    macro_rows = []
    by_unit = collections.defaultdict(lambda: collections.Counter())
    by_class = collections.Counter()
    registers = collections.defaultdict(lambda: collections.Counter())
    register_rows = []
    macros = 0
    with open(f'{args.run}/power/instances.tsv') as stream:
        for row in csv.DictReader(stream, delimiter='\t'):
            instance, cell = row['instance'], row['cell']
            unit = unit_of(instance, cell)
            kind = class_of(instance, cell)
            for column in ('internal', 'switching', 'leakage', 'total'):
                by_unit[unit][column] += float(row[f'{column}_w']) * 1e3
            by_class[kind] += float(row['total_w']) * 1e3
            if kind == 'macro':
                macro_rows.append((instance, float(row['internal_w']) * 1e3,
                                   toggles.get(f'{instance}.clk0'), toggles.get(f'{instance}.clk1')))
                macros += 1
                by_unit[unit]['total'] += args.macro_mw
                by_unit[unit]['allowance'] += args.macro_mw
                by_class[kind] += args.macro_mw
            if kind != 'sequential':
                continue
            clock = toggles.get(f'{instance}.CLK')
            output = toggles.get(f'{instance}.Q', toggles.get(f'{instance}.Q_N'))
            if clock is None or output is None:
                sys.exit(f'power_breakdown: no activity for {instance}')
            clocked = clock / 2
            kept = max(clocked - output, 0.0)
            entry = registers[unit]
            entry['count'] += 1
            entry['clocked'] += clocked
            entry['kept'] += kept
            entry['power'] += float(row['total_w']) * 1e3
            # A register on a clock port's full rate has no gate; an enable in the RTL
            # shows in the name that synthesis gives it ($_DFFE_ and the like).
            free = any(abs(clock - port) < 0.01 * port for port in clock_ports)
            enable = re.search(r'\$_S?DFFS?R?C?E_', instance) is not None
            if free:
                entry['free'] += 1
            if free and enable:
                entry['enabled'] += 1
                entry['enabled_kept'] += kept
                entry['enabled_clocked'] += clocked
                entry['enabled_power'] += float(row['total_w']) * 1e3
            register_rows.append((instance, unit, clocked, kept, free, enable))

    total = sum(entry['total'] for entry in by_unit.values())
    reported = figures['power_mw']
    if abs(total - reported) > 0.01:
        sys.exit(f'power_breakdown: the table adds up to {total:.3f} mW, the run reports {reported:.3f}')

    print(f'Run: {args.run}')
    print(f'Power {reported:.2f} mW: internal {figures["internal_power_mw"]:.2f}, switching '
          f'{figures["switching_power_mw"]:.2f}, leakage {figures["leakage_power_mw"]:.3f}, and '
          f'{macros} x {args.macro_mw:.1f} mW allowed for the macros')
    print(f'Sign-off classes: clock {figures["clock_power_mw"]:.2f}, sequential {figures["sequential_power_mw"]:.2f}, '
          f'combinational {figures["combinational_power_mw"]:.2f}, macro {figures["macro_power_mw"]:.2f} mW')
    print('By cell kind: ' + ', '.join(f'{kind} {value:.2f}' for kind, value in sorted(by_class.items())) + ' mW')
    print()
    print(f'{"unit":34s} {"internal":>9s} {"switching":>9s} {"leakage":>8s} {"allowed":>8s} {"total mW":>9s} {"share":>6s}')
    order = [name for name, _ in UNITS] + ['clock tree', 'port, repair and hold buffers']
    for unit in order:
        values = by_unit.get(unit)
        if not values:
            continue
        print(f'{unit:34s} {values["internal"]:9.3f} {values["switching"]:9.3f} {values["leakage"]:8.4f} '
              f'{values["allowance"]:8.1f} {values["total"]:9.3f} {100 * values["total"] / total:5.1f}%')
    print(f'{"total":34s} {"":9s} {"":9s} {"":8s} {"":8s} {total:9.3f}')
    print()
    # The kit's Liberty charges each clock pin a fixed energy for every transition, so the
    # macro's internal power splits between clk0 and clk1 by their transition rates.
    print('Macro clock pins: transitions against the clock port, and their charge (Liberty internal power)')
    print(f'{"macro":28s} {"clk0":>6s} {"clk1":>6s} {"clk0 mW":>8s} {"clk1 mW":>8s} {"pJ each":>8s}')
    pin_sums = collections.Counter()
    for instance, internal, clk0, clk1 in sorted(macro_rows):
        if clk0 is None or clk1 is None:
            sys.exit(f'power_breakdown: no activity for the clock pins of {instance}')
        transitions = clk0 + clk1
        energy = internal * 1e-3 / transitions * 1e12 if transitions else 0.0
        clk0_mw = internal * clk0 / transitions if transitions else 0.0
        clk1_mw = internal * clk1 / transitions if transitions else 0.0
        pin_sums.update({'clk0': clk0_mw, 'clk1': clk1_mw})
        print(f'{instance:28s} {percent(clk0, clock_ports[0])} {percent(clk1, clock_ports[0])} '
              f'{clk0_mw:8.3f} {clk1_mw:8.3f} {energy:8.2f}')
    print(f'{"all":28s} {"":6s} {"":6s} {pin_sums["clk0"]:8.3f} {pin_sums["clk1"]:8.3f}')
    print()
    print('Registers: clocked cycles in which the value is kept (workload run)')
    print(f'{"unit":34s} {"flops":>6s} {"ungated":>7s} {"kept":>6s} {"enabled":>7s} {"kept":>6s} {"flop mW":>8s} {"enabled mW":>10s}')
    sums = collections.Counter()
    for unit in order:
        entry = registers.get(unit)
        if not entry:
            continue
        sums.update(entry)
        print(f'{unit:34s} {entry["count"]:6d} {entry["free"]:7d} {percent(entry["kept"], entry["clocked"])} '
              f'{entry["enabled"]:7d} {percent(entry["enabled_kept"], entry["enabled_clocked"])} '
              f'{entry["power"]:8.3f} {entry["enabled_power"]:10.3f}')
    print(f'{"all":34s} {sums["count"]:6d} {sums["free"]:7d} {percent(sums["kept"], sums["clocked"])} '
          f'{sums["enabled"]:7d} {percent(sums["enabled_kept"], sums["enabled_clocked"])} '
          f'{sums["power"]:8.3f} {sums["enabled_power"]:10.3f}')
    print('ungated: clocked at the clock port\'s full rate; enabled: ungated, with an enable in the RTL')
    buckets = collections.Counter()
    for _, _, clocked, kept, _, _ in register_rows:
        share = kept / clocked if clocked else 1.0
        buckets['>= 99%' if share >= 0.99 else '>= 90%' if share >= 0.9 else '>= 50%' if share >= 0.5 else '< 50%'] += 1
    print('Registers by the share of their clocked cycles that keep the value: ' +
          ', '.join(f'{label} {buckets[label]}' for label in ('>= 99%', '>= 90%', '>= 50%', '< 50%')))

    if args.tsv:
        with open(args.tsv, 'w') as stream:
            stream.write('instance\tunit\tclocked_per_s\tkept_per_s\tungated\tenable\n')
            for instance, unit, clocked, kept, free, enable in register_rows:
                stream.write(f'{instance}\t{unit}\t{clocked:.0f}\t{kept:.0f}\t{int(free)}\t{int(enable)}\n')


if __name__ == '__main__':
    main()
