Lagged-carrier sweep
====================

This file is written by scripts/lag_sweep.py (make bench-lag-sweep) and is not edited by hand.

The sweep ran on the RTL of commit 11bfd25.

Each lag is one run of test=paced with its lagged-carrier phase alone. Carriers 2 and 3 of case
workload are fed, one of them the stated number of sample periods behind the other. At the bench
rate one beat is accepted every 20 cycles, and at the converter's rate every 798 cycles. A run
passes when every burst of both carriers arrives with the model's soft bits, none is dropped, every
first half ends before its own window closes and every burst ends within 3,000 cycles of its window
close. The latency is the worst over the run's bursts. It is negative when every burst ended before
its window closed.

Every lag ran at the bench rate. At the converter's rate the lags of carrier 3 ran in steps of 3
periods, with both ends of each range, and carrier 2 ran at 195.

At the bench rate 68 lags fail: 173 to 217 (carrier 3), 315 to 336 (carrier 3), 195 (carrier 2).

At the converter's rate every lag that ran passes.

The carrier column names the lagging carrier, the lag is in sample periods and the latencies are in
cycles at 115 MHz.

=======  ===  ==========  =====  ==============  ==============  =======  =======
carrier  lag  bench rate  drops  verdict         converter rate  drops    verdict
=======  ===  ==========  =====  ==============  ==============  =======  =======
3        170  2,806       0      pass            1,295           0        pass
3        171  2,886       0      pass            not run         not run  not run
3        172  2,968       0      pass            not run         not run  not run
3        173  3,052       0      fail (latency)  1,294           0        pass
3        174  3,129       0      fail (latency)  not run         not run  not run
3        175  3,210       0      fail (latency)  not run         not run  not run
3        176  3,289       0      fail (latency)  1,294           0        pass
3        177  3,369       0      fail (latency)  not run         not run  not run
3        178  3,446       0      fail (latency)  not run         not run  not run
3        179  3,526       0      fail (latency)  1,301           0        pass
3        180  3,606       0      fail (latency)  not run         not run  not run
3        181  3,688       0      fail (latency)  not run         not run  not run
3        182  3,770       0      fail (latency)  1,295           0        pass
3        183  3,851       0      fail (latency)  not run         not run  not run
3        184  3,932       0      fail (latency)  not run         not run  not run
3        185  4,011       0      fail (latency)  1,295           0        pass
3        186  4,091       0      fail (latency)  not run         not run  not run
3        187  4,169       0      fail (latency)  not run         not run  not run
3        188  4,246       0      fail (latency)  1,294           0        pass
3        189  4,327       0      fail (latency)  not run         not run  not run
3        190  4,406       0      fail (latency)  not run         not run  not run
3        191  4,486       0      fail (latency)  1,294           0        pass
3        192  4,566       0      fail (latency)  not run         not run  not run
3        193  4,649       0      fail (latency)  not run         not run  not run
3        194  4,726       0      fail (latency)  1,296           0        pass
3        195  4,806       0      fail (latency)  not run         not run  not run
3        196  4,890       0      fail (latency)  not run         not run  not run
3        197  4,970       0      fail (latency)  1,294           0        pass
3        198  5,047       0      fail (latency)  not run         not run  not run
3        199  5,126       0      fail (latency)  not run         not run  not run
3        200  5,206       0      fail (latency)  1,295           0        pass
3        201  5,286       0      fail (latency)  not run         not run  not run
3        202  5,366       0      fail (latency)  not run         not run  not run
3        203  5,446       0      fail (latency)  1,296           0        pass
3        204  5,526       0      fail (latency)  not run         not run  not run
3        205  5,606       0      fail (latency)  not run         not run  not run
3        206  5,686       0      fail (latency)  1,296           0        pass
3        207  5,766       0      fail (latency)  not run         not run  not run
3        208  5,847       0      fail (latency)  not run         not run  not run
3        209  5,927       0      fail (latency)  1,300           0        pass
3        210  6,007       0      fail (latency)  not run         not run  not run
3        211  6,087       0      fail (latency)  not run         not run  not run
3        212  6,167       0      fail (latency)  1,296           0        pass
3        213  6,251       0      fail (latency)  not run         not run  not run
3        214  6,326       0      fail (latency)  not run         not run  not run
3        215  6,406       0      fail (latency)  1,294           0        pass
3        216  6,487       0      fail (latency)  not run         not run  not run
3        217  6,567       0      fail (latency)  not run         not run  not run
3        218  152         0      pass            -1              0        pass
3        219  152         0      pass            not run         not run  not run
3        220  152         0      pass            not run         not run  not run
3        221  152         0      pass            -1              0        pass
3        222  152         0      pass            not run         not run  not run
3        223  152         0      pass            not run         not run  not run
3        224  152         0      pass            -1              0        pass
3        225  152         0      pass            not run         not run  not run
3        226  152         0      pass            not run         not run  not run
3        227  152         0      pass            -1              0        pass
3        228  152         0      pass            not run         not run  not run
3        229  152         0      pass            not run         not run  not run
3        230  154         0      pass            -1              0        pass
3        231  152         0      pass            not run         not run  not run
3        232  152         0      pass            not run         not run  not run
3        233  152         0      pass            -1              0        pass
3        234  152         0      pass            not run         not run  not run
3        235  152         0      pass            not run         not run  not run
3        236  152         0      pass            -1              0        pass
3        237  152         0      pass            not run         not run  not run
3        238  154         0      pass            not run         not run  not run
3        239  154         0      pass            -1              0        pass
3        240  154         0      pass            not run         not run  not run
3        241  154         0      pass            not run         not run  not run
3        242  154         0      pass            -1              0        pass
3        315  4,726       0      fail (latency)  -1              0        pass
3        316  4,646       0      fail (latency)  not run         not run  not run
3        317  4,566       0      fail (latency)  not run         not run  not run
3        318  4,486       0      fail (latency)  -1              0        pass
3        319  4,407       0      fail (latency)  not run         not run  not run
3        320  4,327       0      fail (latency)  not run         not run  not run
3        321  4,247       0      fail (latency)  -1              0        pass
3        322  4,166       0      fail (latency)  not run         not run  not run
3        323  4,086       0      fail (latency)  not run         not run  not run
3        324  4,006       0      fail (latency)  -1              0        pass
3        325  3,926       0      fail (latency)  not run         not run  not run
3        326  3,846       0      fail (latency)  not run         not run  not run
3        327  3,766       0      fail (latency)  -1              0        pass
3        328  3,687       0      fail (latency)  not run         not run  not run
3        329  3,607       0      fail (latency)  not run         not run  not run
3        330  3,531       0      fail (latency)  -1              0        pass
3        331  3,446       0      fail (latency)  not run         not run  not run
3        332  3,366       0      fail (latency)  not run         not run  not run
3        333  3,286       0      fail (latency)  -1              0        pass
3        334  3,206       0      fail (latency)  not run         not run  not run
3        335  3,126       0      fail (latency)  not run         not run  not run
3        336  3,050       0      fail (latency)  -1              0        pass
2        195  4,726       0      fail (latency)  1,302           0        pass
=======  ===  ==========  =====  ==============  ==============  =======  =======
