# Expected: FAIL clock_slew/func/slow
# The top's net into u_part3's clock pin, with its capacitance raised
# 3,000 times, must put clock pins over their slew limit.
mkdir -p $WORK/rxeq_top/parasitics
ln -s $(realpath $CHECK_TOP_OUT/layout) $WORK/rxeq_top/layout
python3 - $CHECK_TOP_OUT/layout/final.v $CHECK_TOP_OUT/parasitics/slow_1p08V_125C.spef $WORK/rxeq_top/parasitics/slow_1p08V_125C.spef <<'PY'
import re, sys
netlist = open(sys.argv[1]).read()
start = re.search(r'\brxeq_part\s+u_part3\s*\(', netlist).end()
ports = netlist[start:netlist.index(');', start)]
net = re.search(r'\.clk\(([^)]+)\)', ports).group(1).strip().lstrip('\\')
plain = lambda name: name.replace('\\', '')

lines = open(sys.argv[2]).read().split('\n')
names = {}
for line in lines:
    fields = line.split()
    if len(fields) == 2 and re.match(r'^\*\d+$', fields[0]):
        names[fields[0]] = plain(fields[1])
inside = False
section = ''
scaled = 0
for number, line in enumerate(lines):
    fields = line.split()
    if line.startswith('*D_NET'):
        inside = names.get(fields[1], plain(fields[1])) == net
        if inside:
            fields[2] = '%g' % (float(fields[2]) * 3000)
            lines[number] = ' '.join(fields)
        continue
    if line.startswith('*END'):
        inside = False
    if not inside:
        continue
    if line.startswith('*'):
        section = fields[0]
        continue
    if section == '*CAP' and len(fields) >= 3:
        fields[-1] = '%g' % (float(fields[-1]) * 3000)
        lines[number] = ' '.join(fields)
        scaled += 1
if scaled == 0:
    sys.exit('no capacitance of %s found' % net)
open(sys.argv[3], 'w').write('\n'.join(lines))
PY
MODE=func CORNER=slow PART_OUT=$CHECK_PART_OUT TOP_OUT=$WORK/rxeq_top REPORTS=$WORK \
    sta -no_init -exit scripts/checks/flat_timing.tcl
