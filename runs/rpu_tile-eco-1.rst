ECO stage on the routed tile
============================

The ECO stage (``make -C flow/BLOCK eco``, ``flow/common/eco.tcl``) repairs a routed database in
passes, one session and one corner each, routes the result and runs the finishing stages again in
the flow variant ``eco``. It was tried on a copy of the fifth routed tile (``5_route.odb`` of
runs/rpu_tile-route-5.rst) in a worktree of its own, with the hold margin raised from 10 to 25 ps
so that the passes have work to do: ``ECO_PASSES="hold-func setup-func" HOLD_SLACK_MARGIN=25``,
two threads for the passes and four for routing. The tile's own database and views were not
touched. The tile's hold margin of 10 ps is not changed by this run.

Repair passes
-------------

Each pass extracts the present wiring (OpenRCX, the platform's rules), reads the SDC in its mode,
starts an incremental global route, repairs, legalizes with every unchanged cell locked, takes the
wiring off each net whose pins changed or moved, and ends the incremental route so that those nets
get guides::

    ECO PASS hold-func: hold in func at the fast corner
    worst slack min 4.84
    [INFO RSZ-0046] Found 5926 endpoints with hold violations.
    ECO PASS setup-func: setup in func at the slow corner
    worst slack max -39.31
    [INFO RSZ-0051] Resized 50 instances: 4 up, 0 up match, 0 down, 46 VT
    worst slack max 15.77

The hold pass placed 4,343 new cells (the legalizer's count of unlocked cells) and left 8,672 nets
to route. Its log line counted the removed filler cells as well ("-33381 cells added"); the count
now starts after the fillers are removed.

Routing
-------

The router does not keep the wiring of nets that it reads from a database in a new session:

+-------------------------------------------------------+-------------------------------------------+
| route pass                                            | result                                    |
+=======================================================+===========================================+
| every net keeps its guides and unchanged nets their   | 912,412 violations after the first pass,  |
| wiring                                                | stopped                                   |
+-------------------------------------------------------+-------------------------------------------+
| guides cleared on the 40,491 nets that keep wiring    | 349,385 at 30% of the first pass, stopped |
+-------------------------------------------------------+-------------------------------------------+
| every signal wire taken off, all 49,350 nets routed   | 19,032 after the first pass, 0 after the  |
| anew on their guides                                  | 26th, 67 minutes at four threads          |
+-------------------------------------------------------+-------------------------------------------+

The stage therefore routes every net again on its guides, which costs a whole detailed route (the
tile's first route took 26 minutes at eight threads). The finishing stages then took 2 minutes.

Sign-off timing of the result
-----------------------------

``signoff run signoff/rpu_tile.toml --only slack`` on the ECO's final files:

+-------------------------+------------------+------------------------+
| item                    | fifth tile       | after the ECO          |
+=========================+==================+========================+
| hold, func, FF          | +4.8 ps          | +21.5 ps               |
+-------------------------+------------------+------------------------+
| hold, capture, FF       | +4.8 ps          | +6.4 ps                |
+-------------------------+------------------+------------------------+
| setup, func, SS         | +12.7 ps         | -9.8 ps (1 endpoint)   |
+-------------------------+------------------+------------------------+

The hold pass worked to its margin, within 3.5 ps after routing. The setup pass reached +15.8 ps
on parasitics in which the 8,672 unrouted nets had no wire, and the route then lost 25 ps on one
path in ``u_homography``: the setup pass judged its paths without the new wires' load. Only the
functional hold pass ran, so capture hold moved little.

Not run: the ``eco`` target from start to end in its final form (the route pass and the finishing
stages ran by hand after the route pass was changed), shift and capture passes, drc, lvs and the
rest of sign-off on the result, and any ECO on the top, which has no routed database of the present
flow.
