# Expected: port m_sb_tlast not found
python3 - "$HANDOFF_OUT/rxeq_top.lef" <<'PY'
import pathlib, re, sys
path = pathlib.Path(sys.argv[1])
text = path.read_text()
path.unlink()
path.write_text(re.sub(r"  PIN m_sb_tlast\n.*?  END m_sb_tlast\n", "", text, flags=re.S))
PY
python3 scripts/handoff/manifest.py --out "$HANDOFF_OUT"
${MAKE:-make} handoff-check HANDOFF_OUT="$HANDOFF_OUT"
