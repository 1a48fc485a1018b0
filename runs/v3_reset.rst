===========================================
V3: reset pins' bound of the derivative
===========================================

The first whole sign-off of the derivative ``mcdi_tall`` at the release
bars (commit 8ed2ebd, ``make signoff``) passed every check, but the reset
pins' bound, which sign-off times as a group of its own, read +0.471 ns
against the +0.601 ns of release 1.4.1 that the derivative must keep
(Holbrook-MCDI Specification, section 18.7). Its path in sign-off's report
at the slow corner read::

    2.2993 ^ u_vector_assigner.u_prev_bank.flight_patch[0][1]$_DFF_P_/CLK (mean arrival)
    3.9000    6.1993 v input external delay
    0.0282    6.2275 v rst_n (in)
    0.1435    6.3710 v rebuffer11542/X (sg13g2_buf_8)
    ...       (four more sg13g2_buf_8)
    0.0019    6.8959 v u_core_reset.capture$_DFF_P_/D (sg13g2_sdfrbpq_1)
              7.3671   data required time (7.692 ns bound less setup)
              0.4713   slack (MET)

The input budget counts from the mean clock arrival, 2.30 ns here against
2.16 ns in the block, and the first stage of the core reset synchronizer
stood at (952, 1584) um, 870 um from the pin at (844, 2344) um, behind 0.70
ns of wire and buffers. In the block it stands about 290 um from its pin.
The placer had put it by the loads of the second stage, whose output drives
the reset tree.

The floorplan now holds the first stages of both synchronizers, and the
copies that repair makes of them, in a region under the reset pins at the
core's north edge (commit 575b7c4). A region that let other cells in failed
detailed placement, because the rows under the north pins fill with port
logic, so the region keeps other cells out; two regions side by side
overlapped, since the pins stand 3.36 um apart, so one region of 40.32 by
7.56 um holds both. The second stages stay free, so the asynchronous clears
keep their reach. Sign-off's timing of the rebuilt layout (``signoff run
--only slack,clocks``) gave the table below.

=======================================  ==============  ==============
Figure                                   8ed2ebd         575b7c4
=======================================  ==============  ==============
Reset pins to their synchronizers        +0.471 ns       +0.996 ns
Asynchronous clears                      +0.932 ns       +1.019 ns
Setup, func, slow                        +0.471 ns       +0.777 ns
Hold, fast                               +0.052 ns       +0.043 ns
Mean clk arrival, flow's extraction      2.035 ns        2.062 ns
=======================================  ==============  ==============

The block's layout does not change (``make check-layout`` against release
1.5's digests). Run R15 gives the whole sign-off of the new layout.
