=========================================
W1: lengths of the bench runs by clock
=========================================

W1 measured how long each bench run takes at four core clocks, to set the
watchdogs of release 1.4.1 (Specification, section 16.2). Release 1.4's
testbench stopped ``ring_sweep`` at its watchdog at 7.692 ns, because the
watchdog was a fixed time scaled by the core period, while the run's reset
sweep is paced by the ring clock.

1 Measurement
=============

A copy of release 1.4's testbench (commit a564b20) with every watchdog ten
times longer, kept in the build folder and not committed, ran every bench
run at LANES 2, 4 and 8 through ``scripts/lanes.py`` at 7.0, 7.692, 8.695
and 10.0 ns, and ``ring_sweep`` alone at 6.5 ns as well. Every run passed.
The length of a run is the simulated time of its closing line. LANES 2
gives the longest run in every case, and ``ring_sweep`` does not depend on
LANES.

For every run but the ring sweep the length is N core cycles at the bench
clock plus a time R that the core clock does not pace. The line through
7.692 and 8.695 ns meets the 7.0 and 10.0 ns lengths within 0.12%, as the
table below gives for some of the runs (LANES 2, lengths in ns).

==============  ==========  =======  ==========  ==========  ==========  ==========  =========
Run             N           R        7.0 ns      7.692 ns    8.695 ns    10.0 ns     Error
==============  ==========  =======  ==========  ==========  ==========  ==========  =========
workload        1,337,507   7,699    9,370,226   10,295,806  11,637,326  13,382,886  0.00%
parity          539,534     144,501  3,922,596   4,294,598   4,835,751   5,539,488   0.03%
stalls, seed 1  66,181      11,079   474,246     520,146     586,526     673,726     0.12%
stalls, seed 2  80,538      6,449    570,571     625,951     706,731     810,911     0.11%
xbus            396,601     96,755   2,873,314   3,147,409   3,545,199   4,066,345   0.09%
==============  ==========  =======  ==========  ==========  ==========  ==========  =========

The ring sweep does not follow that line. Taking it through 7.692 and
8.695 ns gives N = -138,185 cycles and misses 7.0 and 10.0 ns by 2.5% and
3.5%. Its trials follow from the sweep's own steps, 6 (floor(380 / 0.9 T)
+ 2), and its length is a fixed time plus a time per trial. A least-squares
fit over the five clocks gives 294,355 ns and 3,765.7 ns per trial, within
0.30% of every length, as the table below gives.

=========  ======  ===========  ===========  =======
Clock      Trials  Length, ns   Model, ns    Error
=========  ======  ===========  ===========  =======
6.5 ns     396     1,780,506    1,785,560    +0.28%
7.0 ns     372     1,700,306    1,695,184    -0.30%
7.692 ns   336     1,561,686    1,559,620    -0.13%
8.695 ns   300     1,423,086    1,424,056    +0.07%
10.0 ns    264     1,287,326    1,288,492    +0.09%
=========  ======  ===========  ===========  =======

A model with a core-cycle term as well fits no better and gives a negative
cycle count, so the trials are taken as paced by the ring clock alone.

2 Watchdogs
===========

The testbench of release 1.4.1 (commits 108612a and e17faf0) sets each
watchdog to 1.10 times N T + R, with N rounded up to 100 cycles and R to
1,000 ns, and the ring sweep's to 1.10 times 295,000 ns plus 3,770 ns per
trial. ``make lanes`` and ``make lanes-115`` with it passed all 36 runs at
each clock, with field cycles 1,337,513, 1,267,195 and 1,236,213 at LANES
2, 4 and 8, and every margin at LANES 2 between 10.0% and 10.4% but the
motion run's (below). The table of
section 16.2 of the Specification holds the figures. Lines of the report at
7.692 ns:

.. code-block:: text

   PASS  test=workload      10,295,806 ns of   11,326,501 ns, margin  10.0%    29 s
   PASS  test=ring_sweep     1,561,686 ns of    1,717,892 ns, margin  10.0%     2 s
   PASS  test=reset_ring       325,946 ns of      359,940 ns, margin  10.4%     1 s
   lanes: PASS, 36 runs at LANES 2 4 8 with the bench clock at 7.692 ns, 57 s

The first setting gave both stalls runs seed 2's coefficients, which left
seed 1 a margin of 33.6%. Each seed now has its own (e17faf0).

CI on commit 0908215 stopped at ``make lanes-luma-load``. The motion run on
the luma-load fields of ``tests/cases/luma_load`` takes 4.02 cycles a pixel
at LANES 2 and ended at the watchdog that the released fields had set:

.. code-block:: text

   FAIL  test=motion   4 s, BENCH FAIL: watchdog after 2114793 ns in step 'even then odd vertical motion'

Those fields were measured at the four clocks in the same way (2,328,826,
2,558,286, 2,890,886 and 3,323,726 ns at LANES 2, N = 331,605 cycles, R =
7,580 ns, within 0.003%), and the motion run's watchdog now comes from them,
which leaves the released fields a margin of 46.5%. The lanes case of
``tests/cases/lanes`` still fails the motion run on its own bound (``3.363
cycles per pixel at four lanes, two expected``), not on the watchdog.

``make watchdog-test`` ran ``reset_ring`` at 7.692 ns on a copy of the
design whose ring node never receives the register file's acknowledge, with
``+max_errors=1000000`` so that the bench's own checks do not end it:

.. code-block:: text

   watchdog-test: PASS, the design without acknowledge ends on the watchdog after 359940 ns

With the patch replaced by an empty one the same run passes, and the test
fails:

.. code-block:: text

   watchdog-test: FAIL, no watchdog at 359940 ns: BENCH PASS

With ``+max_errors`` at its default of 1 the same copy of the design ends on
the bench's own checks instead (``no response to a read of 02 after
reset`` in ``ring_sweep``, ``no stream transfer for 100,000 cycles`` with
errors not counted), so the watchdog is the last of the checks that end a
hung run.

3 Not run
=========

LANES 3, 5, 6 and 7, seeds other than those of the released runs, and the
netlist runs were not measured in W1. The netlist runs are part of the
release run R12.
