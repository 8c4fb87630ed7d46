#!/bin/sh
set -e

cd "$(dirname "$0")"
work=../build/top/formal
mkdir -p "$work"

# Broken copy: the pointer skips the requester after the granted one.
sed "s/choice + INDEX_WIDTH'(1)/choice + INDEX_WIDTH'(2)/" ../rtl/rxeq_rr_arb.sv > "$work/rxeq_rr_arb_broken.sv"
if cmp -s ../rtl/rxeq_rr_arb.sv "$work/rxeq_rr_arb_broken.sv"; then
  echo "run.sh: the broken copy is identical to the arbiter" >&2
  exit 1
fi

# The proof must pass and the broken copy must fail (expect fail in its task).
sby -f --prefix "$work/rr_arb" rxeq_rr_arb.sby proof broken
