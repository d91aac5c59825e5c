#!/usr/bin/env python3
# Copy an abstract without the antenna figures of its first pin that has a
# gate area. Prints the pin's name.
import re
import sys

lef, target = sys.argv[1:3]
with open(lef) as file:
    text = file.read()
block = re.search(r'^  PIN (\S+)\n(?:(?!^  END ).)*?^\s+ANTENNAGATEAREA .*?^  END \1\n', text, re.M | re.S)
if not block:
    sys.exit(f'drop_antenna: no pin with ANTENNAGATEAREA in {lef}')
kept = re.sub(r'^\s+ANTENNA\w+ .*\n', '', block.group(0), flags=re.M)
with open(target, 'w') as file:
    file.write(text.replace(block.group(0), kept))
print(block.group(1))
