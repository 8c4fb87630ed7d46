# Expected: slow func: abstract and flat differ by -2[0-9]{2} ps at s_smp_tvalid setup
python3 - "$HANDOFF_OUT/rxeq_top_slow.lib" <<'PY'
import pathlib, re, sys
path = pathlib.Path(sys.argv[1])
text = path.read_text()
path.unlink()
start = text.index("timing_type : setup_rising;", text.index('pin("s_smp_tvalid")'))
end = text.index("\n      }\n", text.index("fall_constraint", start))
group = re.sub(r'values\("([-0-9.]+)"\)', lambda found: f'values("{float(found.group(1)) + 0.2:.5f}")', text[start:end])
path.write_text(text[:start] + group + text[end:])
PY
python3 scripts/handoff/manifest.py --out "$HANDOFF_OUT"
${MAKE:-make} handoff-check HANDOFF_OUT="$HANDOFF_OUT"
