===============================
P3: sizing by match-error lanes
===============================

The flow was run to detailed placement at two, four and eight lanes on the
same RTL (commit 5af51f3), at 4 threads each, to set ``LANES`` by the rule
of the specification (Holbrook-MCDI Specification, section 11.1).

======  ==================  ======================  ============  ============
LANES   Synthesized cells   Placed standard cells   Die (um)      Placed slack
======  ==================  ======================  ============  ============
2       63,002              71,351                  2508 x 1792   +0.62 ns
4       64,486              72,848                  2524 x 1803   +0.90 ns
8       68,082              76,316                  2561 x 1830   +1.03 ns
======  ==================  ======================  ============  ============

A lane adds about 750 placed cells, so no value from 2 to 8 comes near the
planned 32,500. The registers of the vector assigner's 16 candidate windows
(about 4,200) and their load multiplexers account for most of the excess.
``LANES`` was set to 2 and the planned size corrected to about 71,400 placed
cells in the specification. Nothing was added or removed to reach a size.

At two lanes a missing pixel takes four cycles. The bench's workload then
measured ``FIGURE field_cycles 1336360`` (four lanes: 1267387), within the
1,920,000 cycles of a 525-line field, and the motion run measured 3.999
cycles a pixel.
