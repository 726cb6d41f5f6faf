ECO stage on the routed tile, with incremental routing
=====================================================

The ECO stage of commit b5a0b35 (``flow/common/eco.sh``, ``flow/common/eco.tcl``) ran on a copy of
the fifth routed tile (``5_route.odb`` of runs/rpu_tile-route-5.rst) in a worktree of its own, as in
runs/rpu_tile-eco-1.rst: ``make -C flow/rpu_tile eco ECO_PASSES="hold-func setup-func"
HOLD_SLACK_MARGIN=25 NUM_CORES=4``. The hold margin is raised from 10 to 25 ps only to give the
passes work; the tile's own database, views and margin are unchanged. An earlier start at one and
two threads beside the top's detailed route was stopped (the two-thread one by the kernel's
out-of-memory killer, which its score sent to it and not to the top's route).

What changed since runs/rpu_tile-eco-1.rst
------------------------------------------

- Probes of this session: reading the routed tile, extracting and listing every wire's shapes before
  and after showed that extraction re-encodes 5,181 of the 45,006 routed nets and changes the shapes
  of two (a short M2 patch each). The parasitics are now extracted in a session that writes no
  database, and each repair pass reads them.
- A new session's detailed route on the unchanged routed tile kept its wiring (0 violations in the
  first 20% of pass 0) and stopped at ``DRT-1231`` (a pin without access point) on a flop's scan
  enable that nothing had touched. The route pass now keeps the wiring of unchanged nets and routes
  the nets without wiring; a route that stops at ``DRT-1231`` runs again with the named pin's net
  unrouted as well (``eco.sh``, up to four tries).
- Each repair pass is followed by a route, so the next pass extracts the wiring of the cells that
  the last one added.

Passes
------

+-------------------------+------------------------------------------------------------------+
| step                    | result                                                           |
+=========================+==================================================================+
| hold-func, FF           | hold +4.84 ps to +25.00 ps on extracted parasitics, setup at FF  |
|                         | +233.7 to +192.9 ps; 4,343 cells added (the repair's own count   |
|                         | of area +8.5%), 8,672 nets unrouted, no net got new guides       |
+-------------------------+------------------------------------------------------------------+
| route, try 1            | ``DRT-1231`` at ``u_reciprocal.mantissa_seed[20]`` ``SE``        |
+-------------------------+------------------------------------------------------------------+
| route, try 2            | ``DRT-1231`` at ``u_parallax.g_coordinate[1].u_multiply.``       |
|                         | ``product_carry[10]`` ``SE``, at 40% of pass 0                   |
+-------------------------+------------------------------------------------------------------+
| route, try 3            | 8,701 nets routed: 7,276 violations after pass 0, then 1,753,    |
|                         | 1,453, 630, 294, 196, 90, 34, 27, 25, 4, 2, 2 and 0 after pass   |
|                         | 13; 31 minutes at four threads, peak 11.7 GB                     |
+-------------------------+------------------------------------------------------------------+
| setup-func, SS          | setup -45.0 ps (TNS -0.567 ns) on the routed hold cells'         |
|                         | parasitics, +20.2 ps after repair; 2 cells added, 228 nets to    |
|                         | route                                                            |
+-------------------------+------------------------------------------------------------------+

The first form of the stage routed every net again (19,032 violations after pass 0, 0 after the
26th, 67 minutes at four threads) and its setup pass judged paths whose new wires it could not see,
so that setup fell to -9.8 ps after the route (runs/rpu_tile-eco-1.rst). Here the setup pass saw the
hold cells' wiring: -45.0 ps before it, which the first form would have left for the sign-off to find.

After the setup pass the 228 changed nets routed to 0 violations in 14 minutes (332, 44, 23, 1, 1
and 0 after passes 0 to 5, no ``DRT-1231``), and the finishing stages wrote the final files. The
whole stage took 1 h 15 min at four threads.

Sign-off timing of the result
-----------------------------

``signoff run signoff/rpu_tile.toml --only slack`` on the stage's final files (SIGNOFF PARTIAL, slack
PASS on every item):

+-------------------------+------------------+----------------------------+--------------------+
| item                    | fifth tile       | first form (rpu_tile-eco-1)| this run           |
+=========================+==================+============================+====================+
| setup, func, SS         | +12.7 ps         | -9.8 ps (1 endpoint)       | +20.2 ps           |
+-------------------------+------------------+----------------------------+--------------------+
| hold, func, FF          | +4.8 ps          | +21.5 ps                   | +21.1 ps           |
+-------------------------+------------------+----------------------------+--------------------+
| hold, capture, FF       | +4.8 ps          | +6.4 ps                    | +8.3 ps            |
+-------------------------+------------------+----------------------------+--------------------+

The setup pass's own figure (+20.2 ps on the routed hold cells' parasitics) is what sign-off gives
after the route. Only the functional hold pass ran, so capture hold moved little. Not run on the
result: drc, lvs and the rest of sign-off; the tile's own database is not replaced by it.
