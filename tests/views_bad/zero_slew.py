#!/usr/bin/env python3
# Copy a timing model with every table flat in its transition axes at the
# values of zero transition, as a model characterized at zero slew alone.
# Prints the number of tables.
import re
import sys

TRANSITIONS = ('input_net_transition', 'related_pin_transition', 'constrained_pin_transition')

source, target = sys.argv[1:3]
with open(source) as file:
    text = file.read()
axes = {}
for name, body in re.findall(r'lu_table_template\((\w+)\)\s*\{([^}]*)\}', text):
    axes[name] = [variable in TRANSITIONS for _, variable in sorted(re.findall(r'variable_(\d)\s*:\s*(\w+)\s*;', body))]


def flatten(match):
    template, body = match.group(2), match.group(3)
    flat = axes.get(template, [])
    values = re.search(r'values\((.*?)\);', body, re.S)
    if not any(flat) or not values:
        return match.group(0)
    rows = [[float(value) for value in row.split(',')] for row in re.findall(r'"([^"]+)"', values.group(1))]
    if len(flat) == 1:
        rows = [[rows[0][0]] * len(rows[0])]
    else:
        if flat[0]:
            rows = [rows[0] for _ in rows]
        if flat[1]:
            rows = [[row[0]] * len(row) for row in rows]
    indent = re.match(r'\s*', body.split('values')[0].splitlines()[-1]).group(0)
    lines = ', \\\n'.join(f'{indent}       "' + ', '.join(f'{value:.5f}' for value in row) + '"' for row in rows)
    return match.group(0).replace(values.group(0), 'values(' + lines.lstrip() + ');')


text, count = re.subn(r'(\w+)\((\w+)\)\s*\{([^{}]*)\}', flatten, text)
changed = sum(1 for template in re.findall(r'\w+\((\w+)\)\s*\{[^{}]*values', text) if any(axes.get(template, [])))
if not changed:
    sys.exit(f'zero_slew: no table indexed by transition in {source}')
with open(target, 'w') as file:
    file.write(text)
print(changed)
