Top: asynchronous pins in shift mode
====================================

The first top run with its full RTL stopped at the check of the shift
mode's constraints, after global placement::

    check_setup: 9 faults
    u_cfg_xfer.u_axi_view_a.stage1_reg/D, u_cfg_xfer.u_axi_view_c.stage1_reg/D,
    u_cfg_xfer.u_core_view_a.stage1_reg/D, u_cfg_xfer.u_core_view_c.stage1_reg/D,
    u_mbist_top.u_enable_sync.stage1_reg/D, u_part0/rst_n, u_part1/rst_n,
    u_part2/rst_n, u_part3/rst_n

func and mbist were clean. In shift, ``test_mode`` bypasses the reset
synchronizers, so ``rst_n`` and ``aresetn`` reach the synchronizers that
tell each side of the register transfer about the other's reset, and the
partitions' ``rst_n`` pins, with no register in between. ``mbist_en`` is
free in shift and reaches its synchronizer directly. Those paths already
had their ``set_max_delay 8.695 -ignore_clock_latency`` bound, and
report_checks timed them in the path delay group with 4.4 ns and more to
spare, but check_setup counts a data pin whose only arrival comes from an
unclocked input as unconstrained.

The three pins now also have an input delay of zero against their own
clock (``clk`` for ``rst_n`` and ``mbist_en``, ``aclk`` for ``aresetn``).
The bound and the false hold path are unchanged, so the pins stay
asynchronous, and sign-off does not hold them to a port budget because the
bound covers all their paths. The shift check then read
``check_setup: 0 faults`` in every mode.

The partition has no such pins: its ``rst_n`` and ``mbist_en`` come from the
top's synchronizers and carry the partition budget.

The early sign-off (``signoff run --early`` on each level's placed database) then
passed its sdc, constrained and exceptions checks at both levels.
