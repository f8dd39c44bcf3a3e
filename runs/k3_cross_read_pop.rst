.. ==========================================================================
.. k3_cross_read_pop.rst : read queue handshake toward the bank across
.. ==========================================================================

=======================================================
Run k3: the read queue handshake toward the bank across
=======================================================

1 Fault
=======

A completion unit pops its read queue toward the status bank of the
other unit when the read is offered and granted. A copy with the pop
taken from the offer or the grant (``rtl/cpl_unit.v``, line 887)::

    assign read_pop[CROSS_BANK]   = cross_read_valid || cross_read_ready;

drops every read toward the bank across that is not granted in its
first cycle. The grant needs the offer, so the copy pops on the offer
alone. A read is not granted while the bank is in the second cycle of
a merge or while the other unit's read has the turn (*Smolyan-MPS block
specification*, section 5.4). The dropped read's query then takes the
status of the next read of its stream, and the last query of the
stream never gets its status part.

2 Runs
======

The copy passes the locked testbench, its coverage and its mutant run,
which were all of CI's function checks at commit e64d54c. Three own
checks of ``make signoff`` already failed on it on e64d54c: ``make
query-mixed`` times out with 15 queries unanswered and the port
stopped, ``make read-forward``
fails 4 of 16 and ``make completion-issue`` 1 of 11 (both unit benches).
None of them runs in CI.

``make cross-read-wait`` (verification plan, section 24) makes such
reads wait, in both units and toward both banks, and judges the ports.
CI runs it after the sign-off checks from commit 781a2bf on. Both CI
runs below are ``.ci/run`` from fresh clones under an empty home.

============================  ===========  ======================================
Clone                         Time         Result
============================  ===========  ======================================
781a2bf                       18 min 42 s  passed; cross-read-wait 35 of 35
781a2bf with the faulty pop   11 min 17 s  failed at cross-read-wait, 11 passed,
                                           24 failed; the five sign-off checks
                                           passed
============================  ===========  ======================================

On the faulty copy every answer check and every port check of the test
fails, and the parent checks pass::

    FAIL cross_read_wait turns_1.answers: 227 queries, 212 answers, 15 missing, ...
         31 with a status or map that the locator never held in its time; ...
    FAIL cross_read_wait turns_short_1.port: 3018 stream cycles, 714 lost where
         the port must take the descriptor, ...
    FAIL cross_read_wait all.north_waits: north reads toward bank 1 waited 14 cycles
         behind a merge and 0 behind a south read with the turn, ...

The wait checks fail as well, because a dropped read never waits a
second cycle, so the copy reaches few waits behind the other unit's
turn. On the RTL the waits reached are 205 and 290 for north reads
across and 233 and 193 for south reads across, behind a merge and
behind the other unit's turn.

3 Not checked
=============

The own checks that catch the six mutants surviving the locked
testbench still run only in ``make signoff``. ``make signoff`` was not
run again for this change, since no RTL or flow changed, so run r23's
own checks do not include the new test.
