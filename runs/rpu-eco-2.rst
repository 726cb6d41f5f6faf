ECO stage on the routed top, second start: hold passes with one route
=====================================================================

The ECO stage at commit f88c558 on a copy of the routed top of runs/rpu-route-13.rst, in a build
folder of its own, with the three hold passes sharing one route:
``make -C flow/rpu eco BUILD=<copy> NUM_CORES=6 DETAILED_ROUTE_END_ITERATION=8
ECO_ROUTE_AFTER="hold-func setup-func"`` and the flow's passes ``hold-shift hold-capture hold-func
setup-func``. A pass without a route hands its database on, and the next pass's parasitics hold no
wiring for the nets that it unrouted. The route pass limit of 8 was set on the command line to
bound the stage's time.

Repair passes
-------------

Each pass's own reports, at FF, on the parasitics extracted from the wiring that it read:

+--------------+------------------------------+--------------+-----------------+--------------------------+
| pass         | hold before                  | hold after   | cells added,    | legalization             |
|              |                              |              | nets unrouted   |                          |
+==============+==============================+==============+=================+==========================+
| hold-shift   | -71.49 ps, TNS -6.87 ns,     | +10.01 ps    | 625, 1,265      | legal after one round of |
|              | 684 endpoints                |              |                 | freeing (270 cells       |
|              |                              |              |                 | within 5 um); the first  |
|              |                              |              |                 | start needed three       |
+--------------+------------------------------+--------------+-----------------+--------------------------+
| hold-capture | -98.84 ps, TNS -22.91 ns,    | +10.00 ps    | 3,125, 6,493    | legal after three rounds |
|              | 2,261 endpoints              |              |                 | (703, 130 and 290 cells  |
|              |                              |              |                 | within 5, 10 and 20 um); |
|              |                              |              |                 | 17 hold buffers had no   |
|              |                              |              |                 | site at x 77 to 95 um,   |
|              |                              |              |                 | y 574 to 584 um, beside  |
|              |                              |              |                 | result FIFO 0; largest   |
|              |                              |              |                 | move 30.3 um             |
+--------------+------------------------------+--------------+-----------------+--------------------------+
| hold-func    | -93.64 ps, TNS -13.82 ns,    | +10.00 ps    | 833, 2,022      | legal after four rounds  |
|              | 1,707 endpoints              |              |                 | (786, 494, 900 and 3,147 |
|              |                              |              |                 | cells within 5 to 40 um) |
+--------------+------------------------------+--------------+-----------------+--------------------------+

The first pass added 625 cells again, but left 1,265 nets to route against 1,293 in the first start
at the same thread count; the difference was not traced.

Before the functional hold pass, setup in func at FF read -47.45 ps (TNS -0.48 ns), against
+79.1 ps at sign-off before the stage (runs/signoff-7.rst). The 3,750 hold buffers of the shift and
capture passes stand on paths that func times too, and the nets that the passes unrouted carry no
parasitics in that figure, so at SS the loss is larger; it was not measured. The setup pass in func
comes after the route.

Legalization freed locked cells in each pass, among them clock tree buffers of result FIFO 0's
gated clocks in the capture pass, whose nets are then routed again and whose moves change the
tree's arrival; the setup pass and sign-off see that.

Route
-----

The route after the functional hold pass took 9,326 nets without wiring: the three passes' own,
and the nets of every cell that legalization moved. Pin access took about 30 minutes. The first
pass (pass 0) left 46,706 violations after 64 minutes at six threads, with a peak of 41.1 GB by the
router's own count; the whole top's route left 124,834 after its pass 0 (runs/rpu-route-13.rst).
At the time of this record pass 1 had run for 17 minutes.

Not run by the time of this record: the rest of the route, the setup pass in func and its route,
the finishing stages, and any sign-off of an ECO result. The top's own database is unchanged.

What the start tells
--------------------

- One shared route after the hold passes still starts from about 47,000 violations, since the
  hold buffers land in the most crowded places (beside result FIFO 0 and at the west edge) and
  legalization moves up to 3,147 cells around them. At about an hour a pass, the route and the
  setup pass after it do not fit the rest of a working day.
- Hold repair in shift and capture costs func setup, so the order and the modes of the hold passes
  need a look at func setup at SS before any route.
