.. ===========================================================================
.. b1_bench_1_7.rst : the corrected testbench on release 1.7's RTL
.. ===========================================================================

====================================================
Run b1: the corrected testbench on release 1.7's RTL
====================================================

1 What changed
==============

Run b1 was made on 2026-12-24 in the working tree of commit ``588f99a``
with the testbench taken again from its locked copy (``rsync -rl
--exclude pending``; ``signoff lock``: LOCK PASS, 0 of 11 locked files
missing or changed). The copy differs from the earlier one in one
condition: the held-request check, which requires a request waiting for
``l2_req_ready`` to keep its values, is left out in every cycle of a core
reset from cycle *a*\ +1 on, where the interface definition, section 9.1,
withdraws the request::

   -    if (!outputs_reset && request_held)
   +    // A request waiting at the edge at which a core reset acts is withdrawn in the next cycle
   +    if (!core_reset_now && !outputs_reset && request_held)

With the earlier copy, random seed 5 met a request waiting with
``l2_req_ready`` low at the edge that sampled ``rst_n`` low. In cycle
*a*\ +1 the held-request check required ``l2_req_valid`` high while the
core reset check of the same cycle required it low, and the run failed
with one error, ``request changed before l2_req_ready``, at cycle 2395
(record of runs s38 to s40, section 5). The row ``bench-seeds-5`` left
the pending list, and ``make bench-seeds`` no longer reports a listed
seed open: every seed must pass.

2 Results
=========

The commands and their results are given in the following table. The
RTL, constraints and flow are those of release 1.7 (build inputs
``4fcf0c1``).

=====================================================  ======================================================
Command                                                Result
=====================================================  ======================================================
``make ci-signoff`` (sign-off lock, design, bench,     SIGNOFF PARTIAL (the other checks not run): lock 3 of
coverage and mutants, ``-j 4``)                        3, design 14 of 14, bench 13 of 13 items (10 of 10
                                                       runs), coverage lines 99.6% (566 of 568), branches
                                                       99.5% (187 of 188), mutants 30 of 30 and 20 of 20;
                                                       about 7 min
``make bench-seeds``                                   20 of 20 seeds pass; seed 5: 5,807 cycles, 0 errors,
                                                       judged again 0, unknown 4, open 0
``make bench-seeds-selftest``                          2 of 2: the model that never narrows a set fails 11
                                                       seeds, the inverted probe 9 (10 with the earlier
                                                       copy, seed 5 among them)
=====================================================  ======================================================

The returns line of each seed is given in the following table.

====  ==============  =======  ====  ====
Seed  Judged again    Unknown  Open  Lost
====  ==============  =======  ====  ====
1     9               0        0     0
2     3               0        0     0
3     2               25       0     0
4     0               39       0     0
5     0               4        0     0
6     6               0        0     0
7     2               72       0     0
8     3               50       0     0
9     0               0        0     0
10    9               0        0     0
11    3               0        0     0
12    7               19       0     0
13    7               0        0     0
14    0               37       0     0
15    0               18       0     0
16    7               7        0     0
17    0               0        0     0
18    7               0        0     0
19    6               10       0     0
20    2               17       0     0
====  ==============  =======  ====  ====

CI (``.ci/run`` with an empty HOME, packages included) passed 18 of 18
steps in 453 s in a clean clone of ``fbb3e6a``; its sign-off step took
404 s and the random seeds with their selftest 34 s.

3 The bench still fails release 1.6's RTL
=========================================

The copied testbench was run in a separate checkout of ``d73e5a4``
(release 1.6's RTL, which drives the three handshake outputs ungated in
cycle *a*\ +1) in the simulator. It failed as follows.

==========================  ==========================================================
Run                         Result
==========================  ==========================================================
``test=resets``             7 errors, the first at cycle 352: ``miss_ready,
                            l2_req_valid or l2_fill_ready high at an edge at which
                            the engine is in reset``
``test=return_off``         1 error, at cycle 8278, the same message
``test=random +seed=1``     3 errors, at cycles 979, 1347 and 2151, the same message
==========================  ==========================================================

4 Not run
=========

The layouts were not built and no whole sign-off run was made: the RTL,
constraints and flow are unchanged, and the routed DEFs of run s39 stand.
The sign-off's gate-level simulations of the synthesized and routed
netlists (runs s39 and s40) ran the earlier copy of the testbench and
were not run with this one. The new copy drives the same stimulus and
leaves out one check in some cycles, so by its text it cannot fail where
the earlier copy passed; that is reasoning, not a run.
