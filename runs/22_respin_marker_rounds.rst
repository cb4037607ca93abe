Respin marker rounds under routing blockages
============================================

The B stepping built on the base signed off at 5f2f946 (record Last fixes
drawn from the database's own timing) failed sign-off on ``routing`` alone:
3 corner-spacing markers on M3 were left after the respin's six marker
rounds. This record covers why the rounds did not converge, what was tried,
and the rounds that replace them (6b386ea).

Why the rounds did not converge
-------------------------------

The respin routes only its touched nets and holds every other net as
special wires (``flow/eco_route.tcl``). The detailed router keeps corner
spacing between the nets it routes, but not against the corners of those
held wires: it reports no violation, and a check in a session of its own
(``flow/respin_markers.tcl``), where the held wires are ordinary wires
again, finds the markers. The old rounds then routed both nets of each
marker again. Three things followed, read from the reports of the six
rounds on the 5f2f946 base:

- Each round routed nets of the base anew among held wires, so new markers
  came up beside them: the list of routed nets grew from 40 to 78, and the
  markers went 13, 8, 11, 10, 3, 3.
- A net routed again in the same surroundings takes the same way. In a
  first trial of blockages on M3 only, the three markers on M2
  (``u_warp/flow_x[0]`` and ``u_warp/u_addr/round_x`` at 49.235 96.750,
  ``u_warp/u_addr/_0210_`` and ``_0525_`` at 68.963 97.668, ``net7755`` and
  ``u_regs/_0447_`` at 144.779 148.284) stood at the same coordinates
  round after round.
- The check did not count a marker whose second net it could not find.
  The router's report escapes the slashes of a top-level net such as
  ``clknet_2_0__leaf_u_warp\/u_addr\/clamp_clk``; the check reads the
  sources as a Tcl list, which drops the backslashes, and ``find_net`` then
  finds nothing. The marker between that leaf and ``u_warp/u_addr/_0325_``
  at 77.958 93.245, which sign-off reported, was therefore never seen by
  the rounds. ``drt::check_drc`` over that spot of the same database
  reports it.

What was tried and left
-----------------------

Each trial ran on the B stepping's databases of the 5f2f946 base, in a
folder of its own.

======================================  =============================================================
trial                                   outcome
======================================  =============================================================
the respin's nets on M3 to M7 or M4 to  the respin's route stops: DRT-0255, no path for
M7 only                                 ``u_regs/_0447_`` (pins are reached from M2)
held neighbours left as ordinary wires  the router moved ``u_warp/u_cache/net7501``, one of them, and
without guides, so that the router      ended with 7 violations (end-of-line spacing and keep-out on M2)
sees them
blockages on M2 markers too             two end-of-line keep-out violations against the blockages
                                        beside pins (``u_warp/u_addr/round_x``, ``net7755``); the stage
                                        stops on router violations
======================================  =============================================================

The rounds
----------

``flow/respin_rounds.sh`` runs up to eight rounds. Each round:

1. finds the markers around the routed nets with
   ``flow/respin_marker_check.tcl``, which is ``flow/respin_markers.tcl``
   with a ``find_net`` that also tries the name with its slashes escaped and
   stops (FLW-0218) on a name that it still cannot find;
2. names the nets to route again (``flow/respin_reroute_list.py``): on M3
   and above only the pair's routed net, since the other is a held wire of
   the base; on M1 and M2, where wires end at pins, both nets, which then
   see each other in the router;
3. puts a routing blockage, bloated by 0.01 um, over every marker on M3 and
   above found so far (``flow/respin_blockages.tcl``), routes the named
   nets again (``flow/eco_reroute.tcl``) and takes the blockages off. If
   that route stops on violations, the round routes the same nets without
   blockages.

Markers left after the last round are reported and are not a failure of
the stage; the respin's own checks and sign-off count them. None of the
files that the base's stages read changed, so the base's hashes hold.

Seen to fail: ``flow/respin_marker_check.tcl``'s ``find_net`` on a made-up
name (FLW-0218); ``flow/respin_reroute_list.py`` on an unparsed marker line,
on a marker without a routed net and on a count that does not match.

Runs
----

On the base signed off at 5f2f946, the respin and its rounds with the
scripts of 6b386ea, at the Makefile's 4 and 6 threads, in a folder of
their own:

===========  ========  ======================================================
round        markers   nets routed again
===========  ========  ======================================================
1            13        15 (the respin's nets, and both nets of M2 markers)
2            5         6
3            3         4
4            2         1 (one M3 corner-spacing and end-of-line keep-out
                       pair against an axil_clk leaf)
5            0         \-
===========  ========  ======================================================

The routed list grew from 40 to 46 nets (the partners of M2 markers). No
round fell back to routing without blockages.

``signoff run signoff/kafue_corr_b.toml --only routing`` on the B stepping
built from that respin (``make signoff-b`` in the same folder, whose first
full sign-off run was stopped by the machine's memory guard while a repair
round of another build routed beside it, which ended 13 of its checks in
errors): ``routing`` **PASS**, 6 of 6 items.

A second full ``signoff run signoff/kafue_corr_b.toml`` on that build, with
4 jobs: **SIGNOFF PASS**, 30 checks, setup +3.8 ps at SS.

Release run
-----------

``make signoff`` from a clone of e2b8fbf into an empty build folder, the
tree moved to 6b386ea while the base's stages ran (no base stage reads the
changed files; at 1bba274 ``make -n views`` runs no stage there):

- base: **SIGNOFF PASS**, 29 checks, setup +3.9 ps at SS, hold +11.0 ps at
  FF, 653,255 um, the same figures as the build of 5f2f946; own scripts
  pass. Verdict 3.0 hours after the start.
- B stepping: marker rounds 13, 5, 3, 2, 0, as in the run above;
  **SIGNOFF PASS**, 30 checks, setup +3.8 ps, hold +11.0 ps; own checks
  pass (gates 17 and 4, no cell changed of 811,042, 1,772 clock nets
  unchanged, cones, layer XOR with 11 routing and via layers differing and
  no base layer, 0 markers, 18 spares in 7 clusters). Done 1.0 hour after
  the base's verdict.
