ECO stage on the routed top, first start
========================================

The ECO stage (``flow/common/eco.sh``, ``flow/common/eco.tcl``) on a copy of the routed top of
runs/rpu-route-13.rst (its ``5_route.odb``, 451 router violations), in a build folder of its own:
``make -C flow/rpu eco BUILD=<copy> NUM_CORES=6 DETAILED_ROUTE_END_ITERATION=8`` with the flow's
passes ``hold-shift hold-capture hold-func setup-func``. The pass limit of 8 for each route was set
on the command line to bound the stage's time; the flow's own limit stays at 30. The stage did not
finish, and the top's database is unchanged by it.

First pass, hold in shift at FF
-------------------------------

On the parasitics extracted from the routed wiring, the pass's own reports (before and after the
repair, before any route):

+---------------------+---------------------------+-------------------------------+
| figure              | before                    | after the repair              |
+=====================+===========================+===============================+
| hold, shift, FF     | -71.49 ps, TNS -6.87 ns,  | +10.01 ps, TNS 0              |
|                     | 684 endpoints, worst      |                               |
|                     | ``out_data[225]``         |                               |
+---------------------+---------------------------+-------------------------------+
| setup, shift, FF    | +635.03 ps                | +519.62 ps                    |
+---------------------+---------------------------+-------------------------------+
| cells               |                           | 625 added, 1,293 nets to      |
|                     |                           | route; no unchanged net got   |
|                     |                           | new guides                    |
+---------------------+---------------------------+-------------------------------+

The repair took 381 seconds. Functional setup after it was not measured: the worst endpoints of
the pass were ``out_data`` bits and ``scan_out``, and the delay that mends their hold at the
``shift_clk_out`` pin is the delay that ``out_data`` lacks in func (signoff/pending,
test_output_hold_at_pin).

Legalization
------------

In the first start the legalizer found no site for two new hold buffers at the west edge,
``hold44486`` at (7.67, 354.51) um and ``hold44458`` at (5.72, 354.24) um, with every older cell
locked (``DPL-0036``), and the stage stopped. ``eco.tcl`` now reads the legalizer's failure report
and frees the locked cells within a radius of each failed cell, doubling the radius each round.
In the second start the same pass legalized in the fourth round:

+-------+------------------------------------------------------------+-----------------+
| round | no site for                                                | cells freed     |
+=======+============================================================+=================+
| 0     | the two hold buffers above                                 | 270 within 5 um |
+-------+------------------------------------------------------------+-----------------+
| 1     | ``u_front.g_history[3].u_history.write_data_q[9]`` at      | 311 within 10   |
|       | (0.97, 352.08) um, a cell freed in round 0                 | um              |
+-------+------------------------------------------------------------+-----------------+
| 2     | ``u_front.g_result[3].u_result_fifo.g_entry[7].word[22]``  | 483 within 20   |
|       | at (2.32, 352.08) um, a cell freed in round 0              | um              |
+-------+------------------------------------------------------------+-----------------+
| 3     | none                                                       |                 |
+-------+------------------------------------------------------------+-----------------+

The cells without a site lie in the strip between the die's west edge and history SRAM 3, at
y 352 to 355 um.

Route
-----

The route pass found 1,301 nets without wiring, 8 more than the repair pass counted (not traced).
Pin access took about 15 minutes. After 20 minutes of pass 0 the router was at 40% with 2,304
violations and held 40.4 GB resident (39.1 GB by its own count) at six threads, about the peak of
the top's whole detailed route (44.5 GB, runs/rpu-route-13.rst). The stage was stopped there so
that the sign-off of the routed top could run; the timing audits alone need about 11 GB beside it.

What the start tells
--------------------

- Every route pass of the stage loads the whole top into the router and takes about the memory of
  the full detailed route, so the stage runs alone on this machine, and its four routes at about an
  hour or more each do not fit one working day beside the top's sign-off.
- The hold repair in shift mends the test-mode outputs at the ``shift_clk_out`` pin with 625
  cells before routing; whether func setup of ``out_data`` keeps its budget after it was not
  measured.

Not run: the route of the first pass past 40% of pass 0, the passes hold-capture, hold-func and
setup-func, the finishing stages, and any sign-off of an ECO result.
