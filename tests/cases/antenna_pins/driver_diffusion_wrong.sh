# Expected: sb_data\[0\]: ANTENNADIFFAREA Metal4 is 0.0709 in the LEF, 0.7086 in the layout
python3 - "$SOURCE_LEF" "$CASE_LEF" <<'PY'
import sys
text = open(sys.argv[1]).read()
start = text.index("  PIN sb_data[0]\n")
end = text.index("  END sb_data[0]\n")
pin = text[start:end].replace("ANTENNADIFFAREA 0.7086 LAYER Metal4", "ANTENNADIFFAREA 0.0709 LAYER Metal4")
open(sys.argv[2], "w").write(text[:start] + pin + text[end:])
PY
