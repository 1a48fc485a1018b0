==================================
R12: release 1.4.1 signed off
==================================

R12 built and judged release 1.4.1, commit 81715ad, from four clean
checkouts with empty build folders, after ``.ci/run`` had passed on a clean
clone of the same commit (1,059 s). Release 1.4.1 is release 1.4's layout
with the testbench's watchdogs set from the clocks that pace each run
(Specification, section 16). ``make signoff`` gave **SIGNOFF PASS** for
``mcdi`` at the release bars, with 30 checks passed and every project check
passed, and the whole DRC deck found no marker.

1 Runs
======

Each checkout ran its targets one after another, at the flow's 8 threads
and the checks' own thread counts. The machine was restarted while
checkout 2 ran ``make drc-full``, which ended that run without a result, so
a fourth clean checkout of the same commit ran it again. The table below
gives the runs.

==========  ==================================================  ==========  =========
Checkout    Target                                              Result      Time
==========  ==================================================  ==========  =========
1           ``make signoff`` (flow, checks, release bars,       passed      1,321 s
            power report, trial edit)
1           ``make handoff``, ``make handoff-test``             passed      104, 60 s
1           ``make tree-depth``                                 passed      2 s
2           ``make flow``                                       passed      108 s
2           ``make check-layout``                               passed      4 s
2           ``make drc-full``                                   cut off
3           ``make lanes LANES_LIST='2 4 8'``                   passed      60 s
3           ``make lanes-115 LANES_LIST='2 4 8'``               passed      58 s
3           ``make watchdog-test``                              passed      1 s
3           ``make release-lockstep``, its test                 passed      144, 169 s
3           ``make equiv-release``, its test                    passed      55, 312 s
3           ``make register-mutants``                           passed      25 s
4           ``make drc-full`` (flow and whole DRC deck)         passed      2,221 s
==========  ==================================================  ==========  =========

The verdict of the release bars:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  gatesim      24 of 24 items passed, 622 s
   PASS  mutants      2 of 2 items passed, 741 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_field_cycles=1.3375e+06 synth_cells=41397 die_area_um2=3.9257e+06 core_area_um2=3.8951e+06 cell_area_um2=9.5162e+05 wire_length_um=3.591e+06 power_mw=43.345 period_ns=7.692 setup_slack_ns=0.5174 hold_slack_ns=0.075369 timed_endpoints=38737 exceptions=11 excepted_endpoints=330 max_delays_ns=7.692
   SIGNOFF PASS mcdi: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole DRC deck ran on checkout 4's stream, whose digest with the
times zeroed equals the others'. Its verdict and the items of its report
(``report.json``, drc_violations 0) follow.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2140 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   gds/wires  pass  0 shapes of the database are missing from the GDS
   gds/cells  pass  0 cells differ between the GDS and the database
   deck       pass  ran 862 KLayout rules; markers in /var/cache/mcdi-r12d/signoff/drc-full/drc

2 Layout
========

The three checkouts that ran the flow built the same final DEF and netlist
as run R11, byte for byte. The GDS holds the time at which it was written in its BGNLIB record
and its 217 BGNSTR records, so each build writes another file. With those
times set to zero (``scripts/gds_digest.py``) every stream gives the same
digest. The table below gives the sha256 of each file.

=============  ================================================================
File           sha256
=============  ================================================================
final.def      977ba3610796bd25863e1d6289b1d08090ff69e19b5bd70a27eacdcbe2e0e79f
final.v        3d1a58514b2b28cdc41dbcc1078f5675ef5e16ebb239aa076c0083936f7fbed5
final.gds      36e50932838d44c51d330695ea966e4a9f199f8d16221f34072187efe1a86319
               (checkout 1), 878a544e50e85863b4f9df888254484247b6a8a9dd7a2e5891cb8347458789a1
               (checkout 2), fd90fd7b1a1300fdb7a0c9db9e2e0e64e76a5fe2dc38c7d497c9b009d1b97639
               (checkout 4), 8fb4ece548017bf3f1b90f7a3e955f057b2bd48d6ff824a8d0f91960cd8d46ee
               (R11)
final.gds,     da80c210243d51ab021b6e26f375b635f7f89f7fdaa58507d187a2b96e0a626f
times zeroed   (the three checkouts and R11)
=============  ================================================================

``make check-layout`` holds the three files to release 1.4's in ``make
checks``, and it failed on all three with R10's build as input.

3 Before and after
==================

The figures against run R11 are given in the table below. The layout is the
same, so every layout figure repeats. What changed is the function checks at
7.692 ns, which R11 could not finish.

=================================  ===================  ===================
Figure                             R11 (release 1.4)    R12 (release 1.4.1)
=================================  ===================  ===================
Sign-off at the release bars       FAIL, 26 passed      PASS, 30 passed
Bench at 7.692 ns                  15 of 16 items       16 of 16
Coverage at 7.692 ns               not run              99.69% / 98.99%
Mutants at 7.692 ns                not run              28 of 30, 15 of 20
Gatesim at 7.692 ns                22 of 24 items       24 of 24
Setup, func / shift (slow)         +0.517 / +2.198 ns   +0.517 / +2.198 ns
Hold (fast)                        +0.075 ns            +0.075 ns
Tracker loop (make tracker-loop)   +0.668 ns            +0.668 ns
Power on the workload              43.345 mW            43.345 mW
Static IR drop                     0.090%               0.090%
Cell area                          951,622 um2          951,622 um2
Cells without fill and spares      50,935 (of 50,000)   50,935 (of 51,000)
Mean clk arrival, slow             2.422 ns             2.422 ns
Lockstep with release 1.3          5,438,289 samples    5,480,540 samples
Pending items                      6                    0
=================================  ===================  ===================

The lockstep run now compares ``ring_sweep`` to its end (281,075 samples
against 238,824 up to the watchdog in R11). The hand-off views were built from the final database and read back, with
the models within 8.5 ps (slow) and 4.0 ps (fast) of flat timing at every
port, and ``make handoff-test`` caught all 17 bad inputs. The seven
surviving mutants are
those of releases 1.2.1 to 1.4 (run record F5). Coverage and mutants at
7.692 ns equal the figures that R11 took at 8.695 ns.

The trial metal-only edit of REVISION bit 4 on the final database passed
its goals with the power check in its run:

.. code-block:: text

   trial: cells: 182378, none added, removed, moved or resized, each with its count of connections
   PASS  power        4 of 4 items passed, 228 s
   PASS  goals        8 of 8 items passed, 0 s

4 Bench
=======

The whole change to ``tb/mcdi_tb.sv`` against release 1.4 (commit 68aa93c)
is given below. Only the setting of the watchdog and the first line of each
run, which now prints it, differ.

.. code-block:: diff

   diff --git a/tb/mcdi_tb.sv b/tb/mcdi_tb.sv
   index 1d84f73..676cadb 100644
   --- a/tb/mcdi_tb.sv
   +++ b/tb/mcdi_tb.sv
   @@ -217,6 +217,53 @@ module mcdi_tb;
        $finish;
      endtask
    
   +  // A run takes a number of core cycles and a time that the core clock does
   +  // not pace, that of the ring clock and of the bench's own delays. Both are
   +  // the longest measured at LANES 2, 4 and 8 with the run's seed, and the
   +  // watchdog allows 10% over their sum at the run's clock.
   +  localparam real WATCHDOG_MARGIN = 1.10;
   +
   +  // The ring sweep steps each reset by 0.9 core periods across a window of
   +  // the 220 ns register transfer plus 160 ns, with one trial more to
   +  // measure the transfer, in six sweeps. Its trials therefore grow as the
   +  // core period shrinks, and each takes ring-clock time.
   +  localparam real SWEEP_WINDOW_NS = 380.0;
   +  localparam real SWEEP_TRIAL_NS  = 3770.0;
   +  localparam real SWEEP_FIXED_NS  = 295000.0;
   +
   +  function automatic real run_length_ns(string name, real period);
   +    real cycles;
   +    real other_ns;
   +    real trials;
   +    case (name)
   +      "workload":   begin cycles = 1337600; other_ns = 8000.0;   end
   +      "stalls":     begin
   +        // The two seeds of the released runs differ by a fifth
   +        case (seed)
   +          1:       begin cycles = 66200; other_ns = 12000.0; end
   +          2:       begin cycles = 80600; other_ns = 7000.0;  end
   +          default: begin cycles = 80600; other_ns = 12000.0; end
   +        endcase
   +      end
   +      "parity":     begin cycles = 539600;  other_ns = 145000.0; end
   +      // Set by the luma-load fields, the longest that the run is given
   +      "motion":     begin cycles = 331700;  other_ns = 8000.0;   end
   +      "reset_core": begin cycles = 71600;   other_ns = 16000.0;  end
   +      "reset_ring": begin cycles = 41500;   other_ns = 8000.0;   end
   +      "reset_both": begin cycles = 41500;   other_ns = 11000.0;  end
   +      "framing":    begin cycles = 607300;  other_ns = 10000.0;  end
   +      "content":    begin cycles = 282400;  other_ns = 8000.0;   end
   +      "xbus":       begin cycles = 396700;  other_ns = 97000.0;  end
   +      "ring_sweep": begin
   +        trials = 6.0 * ($floor(SWEEP_WINDOW_NS / (0.9 * period)) + 2.0);
   +        cycles = 0;
   +        other_ns = SWEEP_FIXED_NS + trials * SWEEP_TRIAL_NS;
   +      end
   +      default:      begin cycles = 0;       other_ns = 10000.0;  end
   +    endcase
   +    return cycles * period + other_ns;
   +  endfunction
   +
      initial begin
        wait (settings_done);
        #(watchdog_ns);
   @@ -3534,19 +3581,10 @@ module mcdi_tb;
        ring_gap_random = seed * 32'h4C95_7F2D + 3;
        xbus_random = seed * 32'h2545_F491 + 4;
    
   -    case (test_name)
   -      "workload":   watchdog_ns = 1.8e7;
   -      "motion":     watchdog_ns = 4.0e6;
   -      "parity":     watchdog_ns = 6.0e6;
   -      "framing":    watchdog_ns = 8.0e6;
   -      "content":    watchdog_ns = 4.0e6;
   -      "xbus":       watchdog_ns = 6.0e6;
   -      default:      watchdog_ns = 1.5e6;
   -    endcase
   -    watchdog_ns = watchdog_ns * period_ns / 8.695;
   +    watchdog_ns = WATCHDOG_MARGIN * run_length_ns(test_name, period_ns);
        settings_done = 1;
   -    $display("test %s, seed %0d, clk %0.3f ns, ring_clk 20 ns from %0.3f ns", test_name, seed,
   -             period_ns, ring_offset_ns);
   +    $display("test %s, seed %0d, clk %0.3f ns, ring_clk 20 ns from %0.3f ns, watchdog %0.0f ns", test_name, seed,
   +             period_ns, ring_offset_ns, watchdog_ns);
    
        for (int ci = 0; ci < CASES; ci++)
          load_case(case_names[ci]);

The watchdog of every run is derived in section 16.2 of the Specification
from run W1. ``make lanes`` of R12 gave the same lengths and watchdogs at
LANES 2 and 7.692 ns:

.. code-block:: text

   PASS  test=workload        10,295,806 ns of   11,326,501 ns, margin  10.0%
   PASS  test=stalls,seed=1      520,146 ns of      573,331 ns, margin  10.2%
   PASS  test=stalls,seed=2      625,951 ns of      689,673 ns, margin  10.2%
   PASS  test=parity           4,294,598 ns of    4,725,164 ns, margin  10.0%
   PASS  test=motion           1,921,586 ns of    2,815,380 ns, margin  46.5%
   PASS  test=reset_core         566,106 ns of      623,422 ns, margin  10.1%
   PASS  test=reset_ring         325,946 ns of      359,940 ns, margin  10.4%
   PASS  test=reset_both         329,346 ns of      363,240 ns, margin  10.3%
   PASS  test=ring_sweep       1,561,686 ns of    1,717,892 ns, margin  10.0%
   PASS  test=framing          4,681,246 ns of    5,149,487 ns, margin  10.0%
   PASS  test=content          2,179,006 ns of    2,398,243 ns, margin  10.1%
   PASS  test=xbus             3,147,409 ns of    3,463,258 ns, margin  10.0%

All 36 runs passed at each clock, with field cycles 1,337,513, 1,267,195
and 1,236,213 at LANES 2, 4 and 8, equal to R11's. ``make watchdog-test``
ended the design without register acknowledge on the watchdog after
359,940 ns. Sign-off's netlist runs passed from all four starts on the
synthesized and final netlists (24 of 24 items), within the same
watchdogs.

5 Clock tree
============

The tree is release 1.4's, with 16 levels against release 1.3's 12. Run
record T1 gives the diagnosis: about 60 clock gates stay 150 to 690 um from
their registers at 7.692 ns, the trunk reaches them through chains of
buffers, and the builder switches to its mode for deep trees. The fix for
the next layout, each gate placed at its registers before the tree is
built, gave 13 levels and about 0.22 ns less insertion delay at the tree
stage (run T5). ``make tree-depth`` on checkout 1 repeats R11's depths
(its report equals the one of R11's build).

6 Not run
=========

Sign-off's ``frozen``, ``rebuilt``, ``levels`` and ``faults`` checks do not
apply to the block. The DRC deck leaves the SRAMs' insides and density
unchecked, since the block goes to the chip without fill. Power and IR drop
are typical-corner estimates without glitch power. The tree fix was not built. The bench was not run at LANES
3, 5, 6 or 7. ``make lanes-luma-load`` and the unit testbenches ran in CI
on the release commit, not in R12.
