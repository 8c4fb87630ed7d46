Line and branch coverage of the RTL
===================================

We ran ``signoff run signoff/rxeq_top.toml --only lock,design,bench,coverage``
on the bench with its 12 runs and the 16-lane workload run. All runs pass,
and both bars are met by the tests alone.

========== =============== ======= ============= =====
measure    covered         all     own bench     bar
========== =============== ======= ============= =====
lines      1,953 of 1,970  99.1%   99.1%         90%
branches   834 of 848      98.3%   98.0%         90%
========== =============== ======= ============= =====

The own-bench column leaves out the 16-lane run, which is what counts at a
release. The tool does not count 15 points in constant functions or in code
that parameters switch off. Before the run ``paced`` was added the figures
were 98.9% of lines and 98.1% of branches. The new run reaches the
filter's abort of an early second half in ``rxeq_seq``.

Exclusions
----------

None. The bars are met without a ``[[coverage.exclude]]`` entry, and no
coverage pragma is used.

What is not reached
-------------------

Arms that no input of the block can reach:

- the default arms of the state machines in ``rxeq_corr`` (line 161),
  ``rxeq_mbist`` (line 122) and ``rxeq_regs`` (line 133), since every state
  code in use has its own arm,
- the default arm of the configuration write in ``rxeq_part`` (line 121),
  because the top sends only register numbers 1 to 3,
- the default arm of the product write in ``rxeq_lsfit`` (line 384), because
  a product result is written only with a count of 1 or 2,
- the ``else`` of ``if (write)`` in ``rxeq_lsfit`` (line 376), because the
  bank's clock gate opens only on a write outside ``test_mode``.

Arms that need an input the bench never applies:

- ``rxeq_reset_sync`` line 22 with ``test_mode`` high. The scan shift
  simulation of the netlist covers it.
- ``rxeq_mbist`` line 239, a miscompare in the second check stage. The kit's
  SRAM models hold no fault, and the netlist BIST run with a forced fault
  covers it.

Scheduling cases in ``rxeq_seq`` that no run produces yet:

- two early second halves with equal burst starts (line 141),
- a finished half waiting for a busy packer (line 270),
- a half found overrun when it starts (line 313). The stall run drops its
  bursts at a new midamble event instead.
- a first half that ends after its burst was marked to drop (line 329),
- a parked burst of a disabled carrier (line 335),
- a second midamble event while a parked burst waits (line 343).

These are legal cases with specified outcomes, so they are candidates for
future stimulus rather than for exclusion.
