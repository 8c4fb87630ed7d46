Lagged-carrier sweep
====================

This file is written by scripts/lag_sweep.py (make bench-lag-sweep) and is not edited by hand.

The sweep ran on the RTL of commit 06b2333, the latest that changed rtl/.

Each lag is one run of test=paced +lag_only, the workload run's lagged-carrier phase with the lag
chosen by plusargs. Carriers 2 and 3 of case workload are fed, one of them the stated number of
sample periods behind the other. At the bench rate one beat is accepted every 20 cycles, and at the
converter's rate every 798 cycles. A run passes when every burst of both carriers arrives with the
model's soft bits, none is dropped, every first half ends before its own window closes and every
burst ends within 3,000 cycles of its window close. The latency is the worst over the run's bursts.
It is negative when every burst ended before its window closed.

At the bench rate every lag that ran passes.

At the converter's rate every lag that ran passes.

The carrier column names the lagging carrier, the lag is in sample periods and the latencies are in
cycles at 115 MHz.

=======  ===  ==========  =====  =======  ==============  =====  =======
carrier  lag  bench rate  drops  verdict  converter rate  drops  verdict
=======  ===  ==========  =====  =======  ==============  =====  =======
3        170  1,295       0      pass     1,295           0      pass
3        171  1,295       0      pass     1,294           0      pass
3        172  1,296       0      pass     1,294           0      pass
3        173  1,362       0      pass     1,294           0      pass
3        174  1,314       0      pass     1,294           0      pass
3        175  1,330       0      pass     1,294           0      pass
3        176  1,346       0      pass     1,294           0      pass
3        177  1,362       0      pass     1,294           0      pass
3        178  1,314       0      pass     1,294           0      pass
3        179  1,330       0      pass     1,301           0      pass
3        180  1,346       0      pass     1,297           0      pass
3        181  1,362       0      pass     1,294           0      pass
3        182  1,314       0      pass     1,295           0      pass
3        183  1,330       0      pass     1,302           0      pass
3        184  1,346       0      pass     1,294           0      pass
3        185  1,362       0      pass     1,295           0      pass
3        186  1,315       0      pass     1,295           0      pass
3        187  1,332       0      pass     1,295           0      pass
3        188  1,346       0      pass     1,294           0      pass
3        189  1,362       0      pass     1,295           0      pass
3        190  1,316       0      pass     1,294           0      pass
3        191  1,336       0      pass     1,294           0      pass
3        192  1,346       0      pass     1,296           0      pass
3        193  1,362       0      pass     1,294           0      pass
3        194  1,314       0      pass     1,296           0      pass
3        195  1,331       0      pass     1,294           0      pass
3        196  1,346       0      pass     1,295           0      pass
3        197  1,362       0      pass     1,294           0      pass
3        198  1,314       0      pass     1,298           0      pass
3        199  1,330       0      pass     1,294           0      pass
3        200  1,346       0      pass     1,295           0      pass
3        201  1,362       0      pass     1,294           0      pass
3        202  1,314       0      pass     1,294           0      pass
3        203  1,330       0      pass     1,296           0      pass
3        204  1,348       0      pass     1,294           0      pass
3        205  1,362       0      pass     1,294           0      pass
3        206  1,314       0      pass     1,296           0      pass
3        207  1,333       0      pass     1,294           0      pass
3        208  1,346       0      pass     1,295           0      pass
3        209  1,370       0      pass     1,300           0      pass
3        210  1,326       0      pass     1,294           0      pass
3        211  1,330       0      pass     1,294           0      pass
3        212  1,346       0      pass     1,296           0      pass
3        213  1,362       0      pass     1,294           0      pass
3        214  1,314       0      pass     1,294           0      pass
3        215  1,331       0      pass     1,294           0      pass
3        216  1,346       0      pass     1,294           0      pass
3        217  1,363       0      pass     1,295           0      pass
3        218  152         0      pass     -1              0      pass
3        219  152         0      pass     -1              0      pass
3        220  152         0      pass     -1              0      pass
3        221  152         0      pass     -1              0      pass
3        222  152         0      pass     -1              0      pass
3        223  152         0      pass     -1              0      pass
3        224  152         0      pass     -1              0      pass
3        225  152         0      pass     -1              0      pass
3        226  152         0      pass     -1              0      pass
3        227  152         0      pass     -1              0      pass
3        228  152         0      pass     -1              0      pass
3        229  152         0      pass     -1              0      pass
3        230  154         0      pass     -1              0      pass
3        231  152         0      pass     -1              0      pass
3        232  152         0      pass     -1              0      pass
3        233  152         0      pass     -1              0      pass
3        234  152         0      pass     -1              0      pass
3        235  152         0      pass     -1              0      pass
3        236  152         0      pass     -1              0      pass
3        237  152         0      pass     -1              0      pass
3        238  154         0      pass     -1              0      pass
3        239  154         0      pass     -1              0      pass
3        240  154         0      pass     -1              0      pass
3        241  154         0      pass     -1              0      pass
3        242  154         0      pass     -1              0      pass
3        315  1,314       0      pass     -1              0      pass
3        316  1,367       0      pass     -1              0      pass
3        317  1,346       0      pass     -1              0      pass
3        318  1,330       0      pass     -1              0      pass
3        319  1,314       0      pass     -1              0      pass
3        320  1,362       0      pass     -1              0      pass
3        321  1,347       0      pass     -1              0      pass
3        322  1,332       0      pass     -1              0      pass
3        323  1,314       0      pass     -1              0      pass
3        324  1,362       0      pass     -1              0      pass
3        325  1,346       0      pass     -1              0      pass
3        326  1,331       0      pass     -1              0      pass
3        327  1,314       0      pass     -1              0      pass
3        328  1,362       0      pass     -1              0      pass
3        329  1,346       0      pass     -1              0      pass
3        330  1,330       0      pass     -1              0      pass
3        331  1,314       0      pass     -1              0      pass
3        332  1,362       0      pass     -1              0      pass
3        333  1,346       0      pass     -1              0      pass
3        334  1,331       0      pass     -1              0      pass
3        335  1,315       0      pass     -1              0      pass
3        336  1,362       0      pass     -1              0      pass
2        195  1,314       0      pass     1,302           0      pass
=======  ===  ==========  =====  =======  ==============  =====  =======
