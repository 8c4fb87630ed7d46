# Expected: pin m_sb_tlast: 1 shapes gone, 1 new
python3 - "$HANDOFF_OUT/rxeq_top.lef" <<'PY'
import pathlib, sys
path = pathlib.Path(sys.argv[1])
text = path.read_text()
path.unlink()
path.write_text(text.replace("RECT  4364.88 204.44 4365.6 204.64 ;", "RECT  4364.88 204.86 4365.6 205.06 ;"))
PY
${MAKE:-make} handoff-compare HANDOFF_OUT="$HANDOFF_OUT"
