==================================
D1: DRC with the kit's extra rules
==================================

The release bars leave the kit's extra DRC rules out at this size, so they
had never been run on the block. D1 ran the sign-off command's ``drc`` check
once with them, outside the release bars, on the final GDS of the build of
commit fb874e9, whose layout equals release 1.0's (the flow's stages were all
up to date, and the GDS has SHA-256 ``e682612e1ae7...``). The run started at
15:28 UTC and ended at 16:56 UTC.

::

    signoff run signoff/mcdi.toml --only drc -D decks=full --out build/signoff/drc-full

The run was started from a working copy of the configuration in which the
design description's key had been put under ``[vars]`` by mistake. It was
corrected before commit fb874e9, and the ``files`` and ``decks`` entries that
the check reads were the same in both. The release run R5 ran the same check
again from the committed configuration (``make drc-full``).

1 Result
========

The check ran 862 rules of the kit's deck, against 590 at the release bars
(run R4), and found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5235 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

=================  ========  =======================
Deck part          Rules     Markers
=================  ========  =======================
Front end          41        0
Back end           540       0
Wells              9         0
Extra rules        272       0
=================  ========  =======================

The extra rules ran in six parts on one core each, beside the main rules. The
longest part took 76 minutes, and the whole check 87 minutes, against 22
minutes at the release bars (run R4). Nothing had to be fixed in the layout scripts.

2 Not run
=========

The SRAMs are the kit's black boxes and were not checked inside. The density
rules were not run by the check, because the block is delivered without fill
(integration notes, section 8).
