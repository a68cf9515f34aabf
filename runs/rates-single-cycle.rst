Sustained rates by single-cycle share
=====================================

This record is a bench measurement on the RTL of run 16, with no layout. It
finds the share of single-cycle micro-ops up to which the sustained rate holds
3.95 a cycle, under the conditions of "Performance" in the interface document.
``make rates`` on commit 9d75ff9 built its run-time copy of the bench at 128
and 96 entries and ran 68 mixes with seeds 1 to 10.

Cause
-----

The performance table's mixes hold the rate. A two- or three-cycle result that
waits in *Q* holds retire while single-cycle grants claim every slot of every
port, and the window fills behind it until dispatch stops. With latency drawn
independently this grows with the single-cycle share. The smaller window fills
sooner, so the rate falls short there first. At 93% single-cycle micro-ops
with 3.5% each of latency 2 and 3, the worst run gave 3.941 at 96 entries and
3.972 at 128.

Result
------

Lowest of dispatch, issue and retire over the ten runs, with the rest split
evenly between latency 2 and 3, from ``build/rates/rates.txt``::

   entries lat1/lat2/lat3 judgement lowest_min lowest_max dispatch_min dispatch_max runs
   128 950/25/25 hold 3.956 3.973 3.956 3.974 10
   128 960/20/20 measure 3.937 3.957 3.938 3.957 10
   96 920/40/40 hold 3.954 3.969 3.954 3.970 10
   96 930/35/35 measure 3.941 3.963 3.941 3.964 10
   96 990/5/5 measure 3.805 3.832 3.806 3.832 10

.. list-table:: Highest single-cycle share that holds 3.95 in all ten runs
   :header-rows: 1

   * - Latency of the other micro-ops
     - 128 entries
     - 96 entries
   * - 2 and 3, evenly split
     - 95%
     - 92%
   * - 2
     - 95%
     - 93%
   * - 3
     - 94%
     - 91%

The interface document now gives these shares and the rates beyond them. The
``hold`` marks of ``tests/cases/sustained_mixes.txt`` cover the same range, so
``make rates`` in CI fails when a change of the RTL moves it.

Not checked
-----------

The shares were stepped by 1%, so each limit may lie up to a point higher. Ten
seeds bound the spread of the runs only as far as these seeds go. Mixes beyond
the limits are measured and not held to any rate. Every source is ready at
dispatch in these runs, as the performance conditions say, so dependent
traffic is not part of the measurement.
