rpu, second routing attempt (ninth placed top)
==============================================

The ninth placed top (commit e4dc171, runs/rpu-place-7.rst) went on with ``make -C flow/rpu do-cts``,
``do-route`` and ``do-finish`` on ten threads, on the third routed tile's abstract and views, without
repair after the tree (``CTS_REPAIR = none``) or after global routing
(``SKIP_INCREMENTAL_REPAIR = 1``).

- The tree took 3 minutes 41 seconds and inserted 272 delay buffers for latency balance. Its latencies
  are those of runs/rpu-cts-2.rst and runs/rpu-cts-3.rst.
- Pin access on the tile's opened abstract passed without DRT-0073, which stopped the first attempt.
- Global routing found overflow after its first pass and was still in its extra iterations to remove
  it (iteration 27 of 30) three and a half hours after the tree was written. The session ended with
  the run, so the top has no global route result, no detailed route and no GDS. The overflow's place
  and cause were not read.

The top's sign-off run, flat timing across both levels, the top's IR sum and the chain map and scan
flush on a routed top wait for a routed database. Global routing at this utilization needs its
congestion map read before another attempt.
