===========================
Run 6: first global route
===========================

The first route of the tree database stopped in global routing::

   [ERROR GRT-0116] Global routing finished with congestion

with a maximum vertical overflow of 1 on Metal4, 2 in total after 30 extra
iterations, in two gcells at (1224 to 1238, 1022 to 1030) um. That is the
vertical channel between the parity macros at parity 0's top edge, which carries
the parity read data, the encoder input and the encoder stage nets. Overall
usage was 26.7%, with Metal2 at 44% and Metal3 at 43%.

The routing resources on Metal4 had been reduced by 15% for the whole block.
``flow/fsa/global_route.tcl`` now reduces Metal4 by 10% and allows 50 congestion
iterations. The next global route ended with 0 overflow at 25.8% usage (Metal2
46.2%, Metal3 41.6%, Metal4 16.9%, Metal5 14.8%). Antenna repair at global route
went from 258 to 0 violations in four rounds, and detailed routing converged
from 11,447 to 0 violations in 832 s. An antenna check after detailed routing
found 23 more, which two rounds of repair removed.
