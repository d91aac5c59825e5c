#!/usr/bin/env python3
# Copy an abstract with the first pin of the west edge in the pin order moved
# to the north edge, at the same distance from the west corner. Prints the
# pin's name.
import re
import sys

lef, pin_order, target = sys.argv[1:4]
with open(pin_order) as file:
    west = [line.split()[0] for line in file if not line.startswith('#') and line.split()[1:2] == ['west']]
if not west:
    sys.exit(f'move_pin: no west pin in {pin_order}')
pin = west[0]
with open(lef) as file:
    text = file.read()
height = float(re.search(r'^\s*SIZE\s+\S+\s+BY\s+(\S+)\s*;', text, re.M).group(1))
block = re.search(rf'^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n', text, re.M | re.S)
rect = re.search(r'RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;', block.group(0))
x1, y1, x2, y2 = (float(value) for value in rect.groups())
depth, span = x2 - x1, y2 - y1
moved = f'RECT  {height - y2:g} {height - depth:g} {height - y2 + span:g} {height:g} ;'
pin_block = block.group(0).replace(rect.group(0), moved)
with open(target, 'w') as file:
    file.write(text.replace(block.group(0), pin_block))
print(pin)
