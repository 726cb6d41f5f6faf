Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Findings R1 to R11 came from
that review. Cases C1 to C6 are faults found later in the scan, pose, scheduling and
fill order rules, worked through in the same way. Each of those faults was fixed in the
plan, and the specification (:doc:`plan`, :doc:`interface`) holds the fixed rule. Bench
runs are named by their ``test`` argument.

Rows D1 to D5 come from the review of the changes after the RTL freeze: the fill's port
stage and early ready, the pose registers behind clock gates, the core clock's register
taps and the chains stitched by clock group. D1 is a fault and is open. The others are
risks or gaps in the checks.

+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| id  | severity | failing case                      | fix                               | test or run                 |
+=====+==========+===================================+===================================+=============================+
| R1  | serious  | Lane FIFOs of 24 entries against  | FIFO depth above the credit loop  | ``workload`` (8,000, at     |
|     |          | a credit loop of 25 to 26 cycles  | with a margin, 28 entries, derived| least 7,976 needed),        |
|     |          | cap issue at 7,385 to 7,680       | in the specification, one credit  | ``backpressure`` (every     |
|     |          | pixels per 1,000 cycles, even     | per pop                           | FIFO full)                  |
|     |          | under a pure translation          |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| R2  | serious  | At scale 0.99 two splats of one   | every read compared with every    | ``scale`` (hits at          |
|     |          | lane hit one entry two cycles     | write in flight, newest data      | distances 1, 2 and 3)       |
|     |          | apart, the second compares with a | forwarded                         |                             |
|     |          | stale depth, and a pixel leaves   |                                   |                             |
|     |          | twice                             |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| R3  | serious  | A 190 x 640 um outline leaves the | utilization measured over the     | floorplan check in CI,      |
|     |          | top's cells at 10 to 14%, not     | core less macros and partitions,  | outline goal at RTL freeze  |
|     |          | 54%                               | outline derived from it and from  |                             |
|     |          |                                   | the top's synthesis               |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| R4  | serious  | With one bump per rail per        | IR split of 2.4% changed to 0.4%  | ``signoff`` IR at both      |
|     |          | 5,000 um2 the top drops about     | tile and 2.0% top, M8 and M9      | levels, ``func`` and shift  |
|     |          | 2.3% against a 1.4% share         | sized per bump                    |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| R5  | minor    | A 79 um tile pitch is 18.29 M8    | tile height and channel whole     | floorplan check in CI,      |
|     |          | strap pitches and 69 um is not a  | numbers of rows and of 4.32 um,   | ``flow/rpu/macros.tcl``     |
|     |          | whole number of rows              | now 73.44 um (272 rows), channel  | stops on any other tile     |
|     |          |                                   | 8.64 um, pitch 82.08 um           | height                      |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| R6  | serious  | Counting holes by reading         | current and pending maps in flops,| ``scale`` at full rate with |
|     |          | untouched entries costs 23 reads a| holes counted from the map, sweep | the throughput figure       |
|     |          | region at scale 0.99, and issue   | of pending pixels only            |                             |
|     |          | falls to 6,780 pixels per 1,000   |                                   |                             |
|     |          | cycles                            |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| R7  | serious  | A near pole moving 10 px lands    | the output tile where a dropped   | ``depth_edge``, against the |
|     |          | outside its region and is         | splat lands is counted, signed    | model's re-raster entries   |
|     |          | dropped, and the wall fills its   | offsets in the tile result        |                             |
|     |          | pixels with no hole and no flag   |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| R8  | serious  | Banks are never cleared, so after | entry validity kept in the bank   | ``resets`` (``rst_n`` alone |
|     |          | reset or from an all-ones start   | maps, cleared by reset and the    | in mid-eye), every run from |
|     |          | stale pixels leave and a stale    | end-of-eye sweep                  | all ones and random starts, |
|     |          | nearer depth beats a new splat    |                                   | four-state reset simulation |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| R9  | serious  | ``axi_rst_n`` alone resets the    | active sets on ``clk``, cleared   | ``resets`` (``axi_rst_n``   |
|     |          | active pose sets under a full     | only by ``rst_n``                 | alone in mid-eye)           |
|     |          | column                            |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| R10 | serious  | No port carries the divided shift | ``shift_clk0`` forwarded on       | ``shift`` (10 ns periods on |
|     |          | clock, and a 4 ns budget against  | ``shift_clk_out``, every chain    | ``shift_clk_out``), shift   |
|     |          | ``test_clk`` exceeds its 2.5 ns   | starts and ends on it, scan ports | and capture timing at SS    |
|     |          | period                            | timed against it                  | and FF, scan flush          |
|     |          |                                   |                                   | simulation                  |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| R11 | serious  | ``rst_n`` falling 100 ps before an| resets synchronized for assertion | ``resets`` (each reset in   |
|     |          | edge with a fill beat in transfer | and release, handshake outputs    | each cycle of a transfer,   |
|     |          | drops a beat the master counts as | gated by the synchronized reset   | access in the first cycle   |
|     |          | sent                              |                                   | after)                      |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| C1  | serious  | One ``scan_en`` pin cannot meet   | ``scan_en`` registered once per   | shift and capture timing at |
|     |          | setup and hold at four phases a   | phase, each copy launched by the  | SS and FF, scan flush       |
|     |          | quarter period apart              | phase it serves                   | simulation, ``shift``       |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| C2  | serious  | A pause in the fill empties the   | swap only at the start of a pass  | ``eye_swap``, ``axi``,      |
|     |          | column, a swap applies there, and | of its eye, writes to a pending   | ``resets``                  |
|     |          | the rest of the eye uses another  | set refused with SLVERR,          |                             |
|     |          | pose                              | ``axi_rst_n`` cancels requests    |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| C3  | serious  | Re-raster entries leave at region | end-of-eye entry after the eye's  | ``eye_end``                 |
|     |          | boundaries and overtake resolved  | last output beat, re-rendered     |                             |
|     |          | pixels, which then overwrite the  | tiles written only after it       |                             |
|     |          | re-rendered tile                  |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| C4  | serious  | A 1 degree roll sends a few       | drops counted per neighbouring    | ``depth_edge``, against the |
|     |          | splats of every region across its | tile and compared with            | model's re-raster entries   |
|     |          | edge, and queuing every tile hit  | ``THRESH``                        |                             |
|     |          | by a drop queues a quarter of all |                                   |                             |
|     |          | tiles                             |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| C5  | serious  | The phase generator was cleared   | phase generator cleared by        | ``shift`` with ``rst_n``    |
|     |          | by ``rst_n``, so holding reset    | ``test_mode`` low only            | low, scan flush simulation  |
|     |          | during a scan load stopped every  |                                   |                             |
|     |          | shift clock                       |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| C6  | serious  | With the 16-wide edge region at   | the fill master sends the full    | ``workload``, a pass of 14  |
|     |          | the end of each row, the boundary | regions first, then the edge      | full regions, 8 of the edge |
|     |          | after it waits about 64 cycles    | column, the edge row and the      | column, 8 of the edge row   |
|     |          | for a sweep, 8,700 cycles for     | corner, so an eye pays one sweep  | and the corner costs 182    |
|     |          | both eyes, which overruns the     |                                   | cycles beyond one a beat    |
|     |          | 1.17 M cycle budget               |                                   | (378 in row order). A whole |
|     |          |                                   |                                   | eye is not simulated        |
|     |          |                                   |                                   | (``signoff/pending``)       |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| D1  | serious  | Each of the 144 chains takes an   | Not made, because it changes both | ``scripts/chain_map.tcl``   |
|     |          | equal share of the top's 35,869   | levels. With SCAN_CHAINS = 150 a  | on the sixteenth placed top |
|     |          | scan flops (249 or 250), stitched | chain holds at most 240 + 8 x 30  | and on the global placement |
|     |          | by stripe or by clock group, then | + 1 = 481 flops. The plan should  | of commit 98d7481 gives 498 |
|     |          | eight tile segments of 31 or 32   | derive the count from the flops   | to 507 flops and 31 errors. |
|     |          | flops and its tail flop. The 31   | of both levels, tile segments     | CI does not cover it, since |
|     |          | chains that take 32 flops in      | included.                         | ``check_targets.tcl``       |
|     |          | every tile hold 505 to 507 flops, |                                   | counts only the top's flops |
|     |          | against 500. The plan's 485       |                                   | of a chain and passed the   |
|     |          | predates the eight kept pose      |                                   | sixteenth at 251. Adding    |
|     |          | stages (2,016 flops).             |                                   | each tile's segment there   |
|     |          |                                   |                                   | would.                      |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| D2  | minor    | The chain map, the README's scan  | The map and the flush are rerun   | ``tests/scan/run.sh``, with |
|     |          | row and the tester protocol in    | on the next routed netlists, and  | and without ``--break``,    |
|     |          | the integration notes (483 to 493 | the integration notes and README  | and                         |
|     |          | flops, 493 shift cycles) come     | take the shift cycles from the    | ``scripts/chain_map.tcl``   |
|     |          | from the seventh routed top, and  | new map.                          | on the next routed          |
|     |          | the last flush was on a placed    |                                   | netlists. Not yet run.      |
|     |          | top. None of them has seen the    |                                   |                             |
|     |          | pose gates in the top's shift     |                                   |                             |
|     |          | clock path, the register taps or  |                                   |                             |
|     |          | the chains stitched by clock      |                                   |                             |
|     |          | group, and no routed netlist has  |                                   |                             |
|     |          | been flushed.                     |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| D3  | minor    | The bench's fill master dropped   | None needed. The reset clears the | ``resets``, whose master    |
|     |          | ``fill_valid`` in the cycle in    | ring and the header queue, and    | now holds a beat through    |
|     |          | which ``rst_n`` fell, so no beat  | the beat's SRAM write lands       | every core reset. 174       |
|     |          | was offered while the port was    | before the reset ends, ahead of   | cycles offered with the     |
|     |          | low in a core reset. A master     | every later write to that word.   | port low, 58 beats taken    |
|     |          | that holds valid until the        |                                   | before the synchronized     |
|     |          | transfer does that in every reset |                                   | reset and discarded, PASS.  |
|     |          | in mid-traffic, and for two       |                                   | With the old master, in a   |
|     |          | cycles the fill's own ready       |                                   | scratch copy, the run fails |
|     |          | register is still high and takes  |                                   | on its new check.           |
|     |          | the beat behind the gated port.   |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| D4  | minor    | Each group of up to 128 ungated   | None yet. Clock power and drop    | Sign-off ir on the routed   |
|     |          | core registers now hangs from a   | are measured on the next routed   | top of the present RTL      |
|     |          | BUFx4f tap with a tree of its own | top.                              | (runs/signoff-7.rst): 4.00% |
|     |          | (130 taps on the sixteenth placed |                                   | VDD at a core tree tap      |
|     |          | top), and these buffers switch in |                                   | buffer at the west edge     |
|     |          | every cycle. The worst static     |                                   | against 2.1%; open          |
|     |          | drop of the seventh routed top    |                                   | (``rpu:ir`` in              |
|     |          | (3.54% VDD, 4.30% VSS against     |                                   | ``signoff/pending``).       |
|     |          | 2.1%) sat at the register tree's  |                                   |                             |
|     |          | buffers in the west strip, where  |                                   |                             |
|     |          | 1,880 ungated registers now get   |                                   |                             |
|     |          | taps.                             |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| D5  | minor    | The interface gives the rise of   | The interface (Ports in reset)    | ``resets`` gives 5 in each  |
|     |          | ``fill_ready`` after a core reset | gives the edge at the port:       | of its 29 resets in mid-run |
|     |          | only against the internal reset   | ``fill_ready`` high from the      | as a figure, but does not   |
|     |          | copies, and as a lower bound, so  | fourth rising ``clk`` edge after  | check it.                   |
|     |          | a bench written from it cannot    | ``rst_n`` rises, the first beat   |                             |
|     |          | check the edge.                   | taken at the fifth.               |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+

Rows P1 to P6 come from the review of the top's routing over the tiles on M6 (the tile's abstract
with M6 obstructed shape by shape, :doc:`plan`, Routing). P2 and P5 are open.

+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| id  | severity | failing case                      | fix                               | test or run                 |
+=====+==========+===================================+===================================+=============================+
| P1  | serious  | The abstract opened M6 from any   | Only the abstract of 6_final.odb  | views from 4_cts with       |
|     |          | stage. From the tile's tree       | opens M6, an earlier one keeps M6 | VIEW_LEF_OPEN_LAYERS = M6   |
|     |          | database it obstructs only the    | whole.                            | write one M6 rectangle (run |
|     |          | strap pairs (17 rectangles,       |                                   | by hand).                   |
|     |          | 15.6%), so a top built on it      |                                   |                             |
|     |          | would route over the tile's 7,334 |                                   |                             |
|     |          | um of M6 wiring, and only lvs     |                                   |                             |
|     |          | would see it.                     |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| P2  | gap      | Coupling between the levels is in | Each M6 rectangle is one track    | scripts/tile_coupling.sh    |
|     |          | neither extraction. 637 um of the | wider on either side. Coupling to | (make tile-coupling), with  |
|     |          | tile's M6 signal wire had a free  | the tile's M5 remains.            | a top wire at every opening |
|     |          | track beside it, about 7 fF for a |                                   | of the abstract and twice   |
|     |          | top wire there on a net with 15.4 |                                   | the coupling at SS, gives   |
|     |          | fF, against the tile's +12.7 ps   |                                   | setup +12.6 ps (+12.7       |
|     |          | setup and +4.8 ps hold margins.   |                                   | without) and hold +4.8 ps   |
|     |          |                                   |                                   | at FF. One path loses 41 ps |
|     |          |                                   |                                   | (scan_out[127]). Coupling   |
|     |          |                                   |                                   | to the tile's M5 and        |
|     |          |                                   |                                   | crosstalk are not analysed  |
|     |          |                                   |                                   | (run record                 |
|     |          |                                   |                                   | rpu_tile-coupling-1.rst,    |
|     |          |                                   |                                   | signoff/pending).           |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| P3  | risk     | With M6 open the top could drop   | The tile's M5 shapes in the       | The views step reports the  |
|     |          | VIA56 into the open M5 strips     | strips are obstructed, clipped to | count (50 pieces). Not      |
|     |          | along the tile's north and south  | the strips, except those touching | checked by                  |
|     |          | edges, where 29 M5 shapes of      | a pin (the pin's own wire).       | scripts/check_abstract.py.  |
|     |          | internal nets lie outside the     |                                   |                             |
|     |          | abstract, 13 of them one spacing  |                                   |                             |
|     |          | from a pin.                       |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| P4  | gap      | Nothing held the abstract to the  | scripts/check_abstract.py holds   | PASS on the tile, FAIL (310 |
|     |          | tile's layout. Sign-off's macros  | every M6 wire of the tile's final | wires) with every tenth M6  |
|     |          | check compares the LEF with the   | DEF inside an obstruction or a    | rectangle dropped. drc with |
|     |          | top database's copy, and the      | pin, run by make checks.          | further seeds not run.      |
|     |          | top's drc samples about a fifth   |                                   |                             |
|     |          | of the die.                       |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| P5  | risk     | The top's route now depends on    | None yet. Fixed M6 bands for the  | None.                       |
|     |          | the tile's exact route. A new     | tile's signals would make the     |                             |
|     |          | tile route or strap change gives  | abstract independent of the       |                             |
|     |          | a new abstract and a new top      | tile's route.                     |                             |
|     |          | route, from synthesis, since the  |                                   |                             |
|     |          | stock flow makes synthesis depend |                                   |                             |
|     |          | on the LEFs.                      |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| P6  | minor    | The plan said each shape carries  | Text corrected in the plan and    | None needed.                |
|     |          | its spacing, cited the sixth      | the script.                       |                             |
|     |          | tile, and did not say that the    |                                   |                             |
|     |          | router halves M6 over the tiles,  |                                   |                             |
|     |          | and routing_model.tcl said the    |                                   |                             |
|     |          | tiles obstruct M6 whole.          |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+

Rows T1 to T10 come from the review of the tile clock muxes' move into the core tree
(:doc:`plan`, Clock distribution and skew budget, and ``runs/rpu-cts-31.rst``). T5, T7 and the port
condition of T8 are fixed in the flow and its constraints; the rest are open, and T1 is measured.

+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| id  | severity | failing case                      | fix                               | test or run                 |
+=====+==========+===================================+===================================+=============================+
| T1  | risk     | The buffer chain ahead of a moved | Not made. Measure each mux's      | clock_spread in func at FF  |
|     |          | mux is matched to the old arrival | functional input at FF too, one   | on the tree of the present  |
|     |          | at the flow's corner only, and it | corner a session, and fail on a   | flow against the tree with  |
|     |          | is heavier in wire than the tree  | mismatch.                         | the muxes on their own      |
|     |          | branch it replaces, so at FF the  |                                   | branch (same placement):    |
|     |          | tile clocks may move against the  |                                   | the six moved tiles' clock  |
|     |          | core registers. Only cfg_pose was |                                   | pins arrive 12.7 to 26.7 ps |
|     |          | probed at FF.                     |                                   | earlier, the two kept ones  |
|     |          |                                   |                                   | 2.5 to 2.7 ps, the core     |
|     |          |                                   |                                   | registers' mean 3 ps later. |
|     |          |                                   |                                   | Not covered: hold at FF at  |
|     |          |                                   |                                   | pix_*, the tile resets and  |
|     |          |                                   |                                   | res_data into the lane      |
|     |          |                                   |                                   | FIFOs.                      |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| T2  | risk     | The chain's buffers stand on the  | Not made. Legalize inside the     | Not covered: each mux's     |
|     |          | straight line from the tap's      | chain builder before measuring,   | arrival and the buffers'    |
|     |          | driver to the mux and are sized   | or measure again after            | displacement on             |
|     |          | there, before the stage's         | legalization.                     | 4_1_cts.odb.                |
|     |          | legalization, which may move them |                                   |                             |
|     |          | up to 60 um. Nothing measures the |                                   |                             |
|     |          | mux input again.                  |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| T3  | gap      | The test modes keep the old cost: | Not made. For tiles 0 and 1,      | Not covered: capture hold   |
|     |          | each mux's test input still comes | whose phase the core tree also    | at FF at cfg_pose of tiles  |
|     |          | straight from its shift phase     | carries, the test input could     | 0 and 1.                    |
|     |          | gate, so cfg_pose hold in capture | take the same tap chain.          |                             |
|     |          | and the scan hop into a tile      |                                   |                             |
|     |          | share only the gate (capture hold |                                   |                             |
|     |          | cells 3,315 to 3,268).            |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| T4  | gap      | Tiles 1 and 7 keep their branch,  | The plan states the fallback.     | runs/rpu-cts-31.rst lists   |
|     |          | since no net common to their pose | Placing each mux at its tile's    | every mux.                  |
|     |          | flops reaches the mux in time,    | clock pin, so that less tree      |                             |
|     |          | and tile 1 still misses cfg_pose  | follows it, is not made.          |                             |
|     |          | hold by 41.2 ps on the tree.      |                                   |                             |
|     |          | Which tiles fall back depends on  |                                   |                             |
|     |          | placement.                        |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| T5  | risk     | The search for the tap passed     | Made: only nets above the last    | A probe of the search on    |
|     |          | through clock gates, so a net     | clock gate on each flop's path    | the tree of rpu-cts-31 at   |
|     |          | below a gate could become a tap,  | are candidates (clock_fix.tcl).   | FF: 2 to 7 candidate nets   |
|     |          | and the tile would then be        |                                   | for each lane, none driven  |
|     |          | clocked only in the gate's        |                                   | by a clock gate. The tree   |
|     |          | enabled cycles. The runs avoided  |                                   | stage of the present flow   |
|     |          | it only because an ungated flop   |                                   | on the same placement took  |
|     |          | of the pose stage and the gate    |                                   | the same taps as rpu-       |
|     |          | copies pulled the common net      |                                   | cts-32.                     |
|     |          | above the gates.                  |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| T6  | risk     | A tap is taken when its shortest  | Not made. A tighter bound with a  | Per mux error in runs/rpu-  |
|     |          | chain arrives up to 10 ps late    | trim cell at the chain's end.     | cts-31.rst (at most 12.7 ps |
|     |          | (20 ps in the fallback), and the  |                                   | at SS). Not covered: shift  |
|     |          | final check allows two buffers,   |                                   | hold at FF across the tile  |
|     |          | about 50 ps, against the skew     |                                   | seams.                      |
|     |          | budget's 10 ps at scan hops and   |                                   |                             |
|     |          | 40 ps from tile result to lane    |                                   |                             |
|     |          | FIFO. The test input's target     |                                   |                             |
|     |          | inherits the error.               |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| T7  | gap      | In the flow SDC, with test_mode   | Made: the flow mode of            | A probe of the flow mode on |
|     |          | free, the core tree carries       | constraints/rpu.sdc stops         | the tree of rpu-cts-32:     |
|     |          | shift_clk0 into the moved muxes'  | shift_clk0 at the muxes'          | with the old SDC tiles 2 to |
|     |          | functional inputs, so the flow's  | functional inputs.                | 6 also saw shift_clk0, with |
|     |          | timing sessions also time tiles 2 |                                   | the new each tile sees clk  |
|     |          | to 7 on shift_clk0. Sign-off's    |                                   | and its own phase only.     |
|     |          | modes hold test_mode by case      |                                   |                             |
|     |          | analysis and are not affected.    |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| T8  | risk     | The section runs after the AXI    | The removal now stops at a net    | Not covered: the core and   |
|     |          | divider, axi_clk_out and          | with a port. The order is not     | AXI means after the         |
|     |          | shift_clk_out were aligned to the | changed.                          | section, and shadow to      |
|     |          | core's arrival, and adds load to  |                                   | active pose hold at FF.     |
|     |          | core tree nets; the means are not |                                   |                             |
|     |          | measured again. The removal of    |                                   |                             |
|     |          | the old branch looked only at     |                                   |                             |
|     |          | instance pins, so a net that also |                                   |                             |
|     |          | drove a port would have been      |                                   |                             |
|     |          | destroyed.                        |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| T9  | note     | The tile clock's function is      | None.                             | Sign-off's pulse-width      |
|     |          | unchanged for either value of     |                                   | items on the next routed    |
|     |          | test_mode (two AO22 muxes in      |                                   | top.                        |
|     |          | series in functional mode), so    |                                   |                             |
|     |          | equivalence, LVS and the sign-off |                                   |                             |
|     |          | clocks are not affected. The rise |                                   |                             |
|     |          | alone was matched, so pulse width |                                   |                             |
|     |          | at the tile pins is not checked.  |                                   |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+
| T10 | note     | The run record gave two of the    | Made: every mux's tap, chain and  | runs/rpu-cts-31.rst.        |
|     |          | eight muxes.                      | arrival are in runs/rpu-          |                             |
|     |          |                                   | cts-31.rst.                       |                             |
+-----+----------+-----------------------------------+-----------------------------------+-----------------------------+

Two runs were extended later to close gaps in the bench, not faults of the plan.
``depth_edge`` also pauses the issue inside sub-block rows beside near and unprojected
pixels, which catches a line buffer that moves its entries, split thresholds or
projection bits in an empty cycle. ``scale`` has a pass with the homography scaled by
7/256, which brings the low bits of the depth product to the output. Both are
described in :doc:`plan`.
