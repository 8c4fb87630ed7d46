# Expected: pin VDD: 1 shapes gone, 1 new
python3 - "$HANDOFF_OUT/rxeq_top.lef" <<'PY'
import pathlib, sys
path = pathlib.Path(sys.argv[1])
text = path.read_text()
path.unlink()
path.write_text(text.replace("RECT  3835.36 2172.8 3845.36 2182.8 ;", "RECT  3835.36 2166.8 3845.36 2176.8 ;", 1))
PY
${MAKE:-make} handoff-compare HANDOFF_OUT="$HANDOFF_OUT"
