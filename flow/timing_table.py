#!/usr/bin/env python3
import argparse
import sys

CHECKS = ('setup', 'hold')


def read_slacks(name):
    """Header words as a dict and {(check, group): (slack, tns, start, end)}."""
    try:
        with open(name) as file:
            lines = file.read().splitlines()
    except OSError as error:
        sys.exit(f'FAIL {name}: {error.strerror}')
    if not lines or not lines[0].startswith('# '):
        sys.exit(f'FAIL {name}: no header line')
    words = lines[0][2:].split()
    if len(words) % 2:
        sys.exit(f'FAIL {name}: unparsed header {lines[0]}')
    header = dict(zip(words[0::2], words[1::2]))
    rows = {}
    for line in lines[1:]:
        fields = line.split()
        try:
            check, group, slack, tns, start, end = fields
            slack = float(slack)
            tns = None if tns == '-' else float(tns)
        except ValueError:
            sys.exit(f'FAIL {name}: unparsed line: {line}')
        if check not in CHECKS or (check, group) in rows or (tns is None) != (group != 'all'):
            sys.exit(f'FAIL {name}: unexpected line: {line}')
        rows[check, group] = (slack, tns, start, end)
    if not rows:
        sys.exit(f'FAIL {name}: no slacks')
    return header, rows


def table(output, names):
    runs = {}
    for name in names:
        header, rows = read_slacks(name)
        for key in ('mode', 'corner', 'parasitics', 'constraints', 'design'):
            if key not in header:
                sys.exit(f'FAIL {name}: no {key} in the header')
        runs[header['mode'], header['corner']] = (header, rows)
    lines = [f'Final timing of mme, worst slacks in ns, written by flow/timing_table.py from {len(names)} sessions',
             'of flow/report_final.tcl (one mode and corner each, the kit\'s installed Liberty, clocks propagated).',
             '']
    for (mode, corner), (header, rows) in runs.items():
        lines.append(f'{mode:6} {corner:8} {header["design"]}, {header["parasitics"]}, {header["constraints"]}')
    lines.append('')
    lines.append(f'{"mode":6} {"corner":8} {"check":6} {"paths":9} {"slack":>9} {"TNS":>9}  startpoint -> endpoint')
    for (mode, corner), (header, rows) in runs.items():
        for (check, group), (slack, tns, start, end) in rows.items():
            total = '-' if tns is None else f'{tns:.4f}'
            lines.append(f'{mode:6} {corner:8} {check:6} {group:9} {slack:9.4f} {total:>9}  {start} -> {end}')
    with open(output, 'w') as file:
        file.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


def compare(reference_name, checked_name, tolerance, tns_tolerance, groups):
    _, reference = read_slacks(reference_name)
    _, checked = read_slacks(checked_name)
    failures = 0
    for key in reference:
        check, group = key
        if groups and group not in groups:
            continue
        if key not in checked:
            print(f'FAIL {check} {group}: missing in {checked_name}')
            failures += 1
            continue
        slack, tns, start, end = reference[key]
        slack_read, tns_read, start_read, end_read = checked[key]
        difference = slack_read - slack
        status = 'PASS' if abs(difference) <= tolerance else 'FAIL'
        if tns is not None and tns_read is not None and abs(tns_read - tns) > tns_tolerance:
            status = 'FAIL'
        failures += status == 'FAIL'
        text = f'{status} {check:5} {group:9} {slack:9.4f} {slack_read:9.4f} {difference:+8.4f}'
        if tns is not None:
            text += f'  TNS {tns:.4f} {tns_read:.4f}'
        if (start, end) != (start_read, end_read):
            text += f'  ends {start} -> {end} read as {start_read} -> {end_read}'
        print(text)
    return failures


def reset(output, names):
    lines = ['Reset release of mme in function mode, worst setup slack in ns from rst_n against its max delay of one',
             'period without clock latency, written by flow/timing_table.py from the read-back of make check-views.',
             '']
    runs = {}
    for name in names:
        header, rows = read_slacks(name)
        for key in ('view', 'mode', 'corner', 'constraints'):
            if key not in header:
                sys.exit(f'FAIL {name}: no {key} in the header')
        if ('setup', 'reset') not in rows:
            sys.exit(f'FAIL {name}: no reset release')
        drive = f'{float(header["slew"]):g} ns' if 'slew' in header else 'hand-off SDC'
        runs.setdefault((header['corner'], drive), {})[header['view']] = (name, rows['setup', 'reset'])
    lines.append(f'{"corner":8} {"inputs":13} {"netlist":>8} {"model":>8} {"model-netlist":>14}  netlist path; model path')
    for (corner, drive), views in runs.items():
        if set(views) != {'netlist', 'model'}:
            sys.exit(f'FAIL reset release at {corner} ({drive}): only the {" and ".join(views)} read back')
        netlist, model = views['netlist'][1], views['model'][1]
        lines.append(f'{corner:8} {drive:13} {netlist[0]:8.4f} {model[0]:8.4f} {model[0] - netlist[0]:+14.4f}  '
                     f'{netlist[2]} -> {netlist[3]}; {model[2]} -> {model[3]}')
    lines.append('')
    for (corner, drive), views in runs.items():
        lines.append(f'{corner:8} {drive:13} {views["netlist"][0]} {views["model"][0]}')
    with open(output, 'w') as file:
        file.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    make_table = commands.add_parser('table')
    make_table.add_argument('output')
    make_table.add_argument('slacks', nargs='+')
    make_compare = commands.add_parser('compare')
    make_compare.add_argument('reference')
    make_compare.add_argument('checked')
    make_compare.add_argument('--tolerance', type=float, required=True)
    make_compare.add_argument('--tns-tolerance', type=float, default=0.005)
    make_compare.add_argument('--groups', nargs='*', default=[])
    make_reset = commands.add_parser('reset')
    make_reset.add_argument('output')
    make_reset.add_argument('slacks', nargs='+')
    arguments = parser.parse_args()
    if arguments.command == 'table':
        table(arguments.output, arguments.slacks)
        return 0
    if arguments.command == 'reset':
        reset(arguments.output, arguments.slacks)
        return 0
    failures = compare(arguments.reference, arguments.checked, arguments.tolerance,
                       arguments.tns_tolerance, arguments.groups)
    print(f'{"FAIL" if failures else "PASS"} {arguments.checked} against {arguments.reference}: '
          f'{failures} differences over {arguments.tolerance * 1000:g} ps')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
