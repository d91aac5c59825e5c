#!/usr/bin/env python3
# Copy a timing model with the pg_pin group of one supply written as a plain
# input pin again, as write_timing_model gives it. Prints the supply's name.
import re
import sys

source, target, supply = sys.argv[1:4]
with open(source) as file:
    text = file.read()
group = re.search(rf'^(\s*)pg_pin\s*\(\s*"?{re.escape(supply)}"?\s*\)\s*\{{[^}}]*\}}', text, re.M)
if not group:
    sys.exit(f'supply_pin: no pg_pin {supply} in {source}')
indent = group.group(1)
pin = f'{indent}pin("{supply}") {{\n{indent}  direction : input;\n{indent}  capacitance : 0.0000;\n{indent}}}'
with open(target, 'w') as file:
    file.write(text.replace(group.group(0), pin))
print(supply)
