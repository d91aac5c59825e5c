#!/usr/bin/env python3
# Copy a SPEF file with every capacitance of one net scaled.
import sys

source, target, net, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

index = None
in_net = False
in_caps = False
scaled = 0
with open(source) as spef, open(target, 'w') as copy:
    for line in spef:
        words = line.split()
        if index is None and len(words) == 2 and words[1] == net and words[0].startswith('*'):
            index = words[0]
        elif words[:1] == ['*D_NET']:
            in_net = words[1] in (index, net)
            if in_net:
                line = f'*D_NET {words[1]} {float(words[2]) * factor:g}\n'
        elif in_net and words[:1] == ['*CAP']:
            in_caps = True
        elif in_net and words[:1] in (['*RES'], ['*END']):
            in_caps = False
            in_net = words[:1] == ['*RES']
        elif in_caps and len(words) in (3, 4):
            words[-1] = f'{float(words[-1]) * factor:g}'
            line = ' '.join(words) + '\n'
            scaled += 1
        copy.write(line)
if not scaled:
    sys.exit(f'scale_net: no capacitance of net {net} in {source}')
print(f'scale_net: {scaled} capacitances of net {net} ({index}) times {factor:g} in {target}')
