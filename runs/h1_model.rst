==================================================
H1: hand-off timing models of release 1.5 mended
==================================================

In run R13 ``make handoff`` failed on one port of release 1.5. The slow
timing model gave ``out_ready`` 40.5 ps less hold slack than flat timing,
against a bound of 20 ps, and the fast model 17.2 ps less. This run found
the cause on R13's database and mended the model sessions. The layout was
not changed. The database is the build of a0816c4, whose final DEF, netlist
and stream carry release 1.5's digests, and the models were written at
commit d39d607.

1 Cause
=======

The flat check times the hand-off netlist with the corner's parasitics and
the port constraints in OpenROAD, whose timer (OpenSTA) is the one that the
sign-off command runs. The same script was run in the layout tool, which
writes the models. The worst hold path from ``out_ready`` at the slow
corner ends at ``u_out_port.m_data[10]`` in both, and the two timers part at
the multiplexer of that bit, as the table below gives.

============================  ===========  ===========  ==================
Stage (falling data)          OpenSTA      Layout tool  Difference
============================  ===========  ===========  ==================
``remap13879`` (nor2_1)       0.4482 ns    0.4482 ns    0
``_58456_`` (a22oi_1), B2-Y   0.1411 ns    0.1080 ns    -33.1 ps
``_58457_`` (inv_1)           0.1055 ns    0.0989 ns    -6.6 ps
Data arrival                  0.6951 ns    0.6554 ns    -39.7 ps
Required time                 1.9463 ns    1.9471 ns    +0.8 ps
Hold slack                    -1.2512 ns   -1.2917 ns   -40.5 ps
============================  ===========  ===========  ==================

The layout tool's flat slack equals the slow model's to 0.1 ps, so the model
was true to its own timer. ``report_dcalc`` on the gate gave the same pi
model (Ceff 0.0046 pF) and table value (0.1479 ns before the 0.95 derate) in
both timers. The layout tool alone then takes 34.9 ps off the delay and
24.2 ps off the slew for inputs that change at once (its line is quoted in
``tools/README.rst``). The gate's ``B2`` takes the multiplexer's select (``net8869``), and its
``A1`` takes the same net through the inverter ``rebuffer8873``. The layout
tool times two inputs of one gate that carry one signal as switching
together and shortens the early delay for it; OpenSTA times each input
alone. The hold of 35 other ports moved with the fix, by up to 7.5 ps
(``line_prev_data[34]``), so the same shortening had made them pessimistic
too.

The cause given in run R13 and in the first form of Specification section
17.6, that the model writer takes one register's required time against
another register's data path, was a reading of the model's tables that
matched to within 10 ps by chance. The three changes made on it (derates per
kind, no derates, OpenROAD's model writer) could not cure it.

2 Fix
=====

The model sessions now time each input of a gate alone, with a setting of
the layout tool that ``tools/model_options.tcl`` holds and
``flow/handoff/timing_model.tcl`` sources after the constraints. ``make
handoff`` then passed on the same database, and ``make handoff-test`` caught
all 17 bad inputs::

    compare ports slow: 1144 slacks of 572 ports, largest difference -10.9 ps at line_cur_data[22] (setup, 3.2677 ns through the model, 3.2786 ns flat), bound 20 ps
    compare ports fast: 1144 slacks of 572 ports, largest difference -4.3 ps at xbus_out_valid (setup, 2.0020 ns through the model, 2.0063 ns flat), bound 20 ps

The table below gives the differences, slack through the model less flat
slack, over the 572 ports. The models of R13 were written again for it from
the same database with the earlier script, and gave R13's figures.

=====================================  ===============  ===============
Figure                                 Before (R13)     After (H1)
=====================================  ===============  ===============
``out_ready`` hold, slow model         -1.2917 ns       -1.2508 ns
``out_ready`` hold, fast model         -0.5954 ns       -0.5784 ns
Hold differences, slow corner          -40.5 to +5.3    -3.3 to +5.3
                                       ps               ps
Hold, slow, over 2 ps pessimistic      104 ports        71 ports
Hold differences, fast corner          -17.2 to +3.0    -0.6 to +3.0
                                       ps               ps
Hold, fast, over 2 ps pessimistic      14 ports         0 ports
Setup differences, slow corner         -10.9 to +0.6    -10.9 to +0.6
                                       ps               ps
Setup differences, fast corner         -4.3 to +0.5     -4.3 to +0.5
                                       ps               ps
=====================================  ===============  ===============

Flat timing gives ``out_ready`` -1.2512 ns of hold slack at the slow corner
and -0.5782 ns at the fast corner. The setup figures did not move.

3 The layout's own timing
=========================

The stages of the layout keep the tool's default, so their hold repair reads
such paths shorter than sign-off does. The layout tool's flat timing of the
final netlist at the fast corner, with the hand-off constraints, was taken
with and without the setting. Of the 13,029 ends with less than 0.3 ns of
hold slack, 313 gain more than 1 ps with each input alone, 37 more than
5 ps, and the most is 23.6 ps (``u_vector_assigner.queue_count[0]``). One
end moves from under to over 0.1 ns. How many of the 244 hold cells the
setting would save was not measured, since release 1.5 keeps its layout.

4 Not run
=========

Sign-off and the flow were not run in H1. The models of R13 had been
written from the same database and constraints, so only the model setting
differs between the two hand-offs.
