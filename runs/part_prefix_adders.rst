Partition: ripple against prefix carry logic
============================================

Yosys maps adders and comparators to ripple carry unless it is given
another carry map, and ABC does not rebuild a 42-bit carry chain. We ran
the partition twice on one RTL snapshot, once with the default map and
once with Yosys's own Sklansky map (``+/choices/sklansky.v``), with the
same floorplan rules and placement settings.

============================ ============ ============
figure                       ripple       Sklansky
============================ ============ ============
cells, ABC buffers removed   41,623       42,518
logic area (um2)             505,732      510,650
placed cell area (um2)       631,177      634,380
utilization                  55.7%        55.6%
func worst slack (ns)        -2.217       -1.006
func total negative (ns)     -113.7       -77.2
hold, ideal clocks (ns)      -0.260       -0.299
============================ ============ ============

The prefix map costs 2% of cells and 1% of area and takes 1.2 ns off the
worst path, so it is now the flow's setting. The worst paths that remain
are in the RTL::

    unit    start                            end                          slack  cells
    u_mfc   u_mfc.m3_first_reg/Q             u_mfc.acc_im[40]_reg/D       -1.006    55
    u_mlse  u_mlse.u_acs.metric[216]_reg/Q   u_mlse.ss_wdata[30]_reg/D    -0.929    47
    u_sb_pack u_seq.job_carrier_reg/Q        u_sb_pack.est_data[27]_reg/D -0.727     5 (16 buffers)
    u_mlse  u_mlse.extra_pipe[2]_reg/Q       u_mlse.branch[464]_reg/D     -0.626    32
    u_mfc   u_mfc.m1_a_q[0]_reg/Q            u_mfc.m2_high[3][21]_reg/D   -0.599    31

Both runs missed the 5% target (-0.43 ns). The report of each later run
lists these paths in ``build/rxeq_part/reports/place_paths_MODE.txt``.
