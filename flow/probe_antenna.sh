#!/bin/bash
# Probe: the kit's antenna deck with the diode credit taken out, as the
# closing notes of the sign-off tool ('signoff help closing', ihp-sg13g2)
# describe it. The kit's deck passes a gate whose driver only a higher metal
# joins; this copy, made at run time from the installed kit and not kept in
# the repository, counts those gates too. It is a probe that lists gates over
# the ratio of 200, not a pass or fail check: it fails only when the deck
# does not run or its report cannot be read.
# Usage: flow/probe_antenna.sh GDS TOPCELL OUTDIR [THREADS]
set -euo pipefail
# KLayout reads the report path from the GDS's folder: both are made
# absolute.
gds=$(realpath "$1") top=$2 out=$(realpath -m "$3") threads=${4:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# The three edits must all have taken, or the deck is the kit's own.
if [ "$(diff "$deck_dir/antenna.drc" "$out/strict.drc" | grep -c '^>')" -ne 4 ]; then
    echo "probe-antenna: the deck edits did not apply" >&2
    exit 1
fi
rm -f "$out/antenna.lyrdb"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" -rd log="$out/klayout.log" > "$out/run.log" 2>&1
"${PYTHON_EXE:-python3}" - "$out/antenna.lyrdb" "$out/summary.txt" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
if '<report-database>' not in text:
    sys.exit('probe-antenna: no report database in ' + sys.argv[1])
gates = {}
for item in re.findall(r'<item>(.*?)</item>', text, re.S):
    category = re.search(r"<category>'?([^<']*)'?</category>", item).group(1)
    values = re.findall(r'<value>([^<]*)</value>', item)
    shape = values[0].replace('polygon: ', '')
    ratios = {}
    for value in values[1:]:
        m = re.match(r'\[#(\w+)\] float: ([-0-9.e+]+)$', value)
        if not m:
            sys.exit('probe-antenna: unread value ' + value)
        ratios[m.group(1)] = float(m.group(2))
    worst = max(ratios.items(), key=lambda kv: kv[1] if kv[0] != 'has_diode' else -1)
    old = gates.get(shape)
    if old is None or worst[1] > old[1]:
        gates[shape] = (worst[0], worst[1], category)
lines = ['gates over the limit: %d' % len(gates)]
for shape, (name, ratio, category) in sorted(gates.items(), key=lambda kv: (-kv[1][1], kv[0])):
    lines.append('%8.1f  %-10s %-16s %s' % (ratio, name, category, shape))
open(sys.argv[2], 'w').write('\n'.join(lines) + '\n')
print('\n'.join(lines))
PY
