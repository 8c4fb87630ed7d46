# Expected: constraints/rxeq_top/func_slow\.sdc line [0-9]+ sources a file: source /opt/signoff/sdc\.tcl
python3 - "$HANDOFF_OUT/constraints/rxeq_top/func_slow.sdc" <<'PY'
import pathlib, sys
path = pathlib.Path(sys.argv[1])
text = path.read_text()
path.unlink()
start = text.index("# REGISTER ARRIVALS")
path.write_text(text[:start] + "source /opt/signoff/sdc.tcl\n" + text[start:])
PY
python3 scripts/handoff/manifest.py --out "$HANDOFF_OUT"
${MAKE:-make} handoff-check-sdc HANDOFF_OUT="$HANDOFF_OUT"
