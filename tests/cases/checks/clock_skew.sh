# Expected: FAIL skew/clk/func/slow
# Eight delay cells in front of u_part3's clock pin must break the flat skew.
mkdir -p $WORK/rxeq_top/layout
ln -s $(realpath $CHECK_TOP_OUT/parasitics) $WORK/rxeq_top/parasitics
python3 - $CHECK_TOP_OUT/layout/final.v $WORK/rxeq_top/layout/final.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = re.search(r'\brxeq_part\s+u_part3\s*\(', text).end()
end = text.index(');', start)
ports = text[start:end]
match = re.search(r'\.clk\(([^)]+)\)', ports)
net = match.group(1).strip() + ' '
ports = ports[:match.start()] + '.clk(late_clk_8)' + ports[match.end():]
text = text[:start] + ports + text[end:]
chain = []
for stage in range(8):
    source = net if stage == 0 else 'late_clk_%d' % stage
    chain.append(' wire late_clk_%d;\n sg13g2_dlygate4sd3_1 late_clk_buf_%d (.A(%s), .X(late_clk_%d));\n'
                 % (stage + 1, stage, source, stage + 1))
tail = text.rindex('endmodule')
open(sys.argv[2], 'w').write(text[:tail] + ''.join(chain) + text[tail:])
PY
MODE=func CORNER=slow PART_OUT=$CHECK_PART_OUT TOP_OUT=$WORK/rxeq_top REPORTS=$WORK \
    sta -no_init -exit scripts/checks/flat_timing.tcl
