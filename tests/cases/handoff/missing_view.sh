# Expected: rxeq_part_typ.spef not in MANIFEST
rm "$HANDOFF_OUT/rxeq_part_typ.spef"
python3 scripts/handoff/manifest.py --out "$HANDOFF_OUT"
${MAKE:-make} handoff-check HANDOFF_OUT="$HANDOFF_OUT"
