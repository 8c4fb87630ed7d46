# Expected: slow: signal nets gain no capacitance
# Parasitics in which the fill left no trace must fail, as when the fill is loaded in a form that extraction skips.
echo "Metal2 10.000 10.000 11.000 20.000" > $WORK/fill_shapes.txt
python3 flow/fill_report.py --level rxeq_part --runs $WORK --routed build/rxeq_part/reports --shapes $WORK/fill_shapes.txt \
    --corners slow --modes func --spef slow build/rxeq_part/final_slow.spef build/rxeq_part/final_slow.spef
