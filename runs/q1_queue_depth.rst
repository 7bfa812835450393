.. ===========================================================================
.. q1_queue_depth.rst : bank install queues of 16 records
.. ===========================================================================

=====================================
Run q1: bank install queues of 16
=====================================

The dense phase of the workload run (four branches a line, a lookup every
cycle) gave 3,559 records and 3,565 installs per 1,000 cycles, against the
four records a cycle that the requirements state. The bench showed at the
ports that ``l2_fill_ready`` never fell, that the L2 had no line to offer
in 110 of 1,000 cycles and that ``INST_STALL`` rose by 109 per 1,000
cycles: the installer held the rate, slots were freed late and fewer lines
were requested.

A trace of the installer showed that with eight-record bank queues about
1.6 records a bank were old enough to write, because a record waits three
cycles after it is queued, and that each group refused at the ring left the
free banks short of writable records three cycles later. The candidate
fixes were measured at depth eight first. The results are given in the
following table.

=================================================  ======================
Variant                                            Dense lines / 1,000
=================================================  ======================
Eight records, as built                            890
Room check credits the cycle's own writes          921
Groups enter in part, in ring order                919
Sixteen records, admission unchanged               1,000
=================================================  ======================

Sixteen records were taken, with the set and tag compare of the pending
match moved into R1 against the queue snapshot, so that R3 stays a 2:1
merge. The whole design was then synthesized again, the outline regrown
from the new area by the 52% rule, and taken to a routed GDS.

===========================  ===========  ===========
Figure                       Before       After
===========================  ===========  ===========
Records per 1,000 cycles     3,559        4,000
Installs per 1,000 cycles    3,565        3,976
Dense lines per 1,000        890          1,000
u_installer cells            11,821       18,653
Synthesized cells            30,874       39,236
Routed cells                 44,174       56,045
Core area                    32,494 um2   35,669 um2
Setup / hold (flow report)   +51.2/+9.3   +21.6/+12.6
Hold-buffer share            5.9%         8.45%
===========================  ===========  ===========

The line-rate figures of the other phases did not fall (1,000 lines at
mean two and at 5,1,1,1). The mutant check then left two survivors in the
new queue room logic, which need a bank queue driven full; they are listed
with the mutant results.
