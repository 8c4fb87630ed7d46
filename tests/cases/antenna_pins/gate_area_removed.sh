# Expected: cfg_addr\[0\]: ANTENNAGATEAREA Metal4 is none in the LEF, 0.1092 in the layout
python3 - "$SOURCE_LEF" "$CASE_LEF" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("  PIN cfg_addr[0]\n")
end = text.index("  END cfg_addr[0]\n")
pin = re.sub(r"    ANTENNAMODEL OXIDE1 ;\n      ANTENNAGATEAREA \S+ LAYER \S+ ;\n", "", text[start:end])
open(sys.argv[2], "w").write(text[:start] + pin + text[end:])
PY
