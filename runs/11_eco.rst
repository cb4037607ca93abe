Repair on the routed database
=============================

``make eco`` repairs the routed database of the record "Routing on the trunk
clock tree" (global route of commit a2955f8, detailed routing of c0d73bb),
whose three earlier runs had failed (that record, Repair on the routed
database). All runs below were made on copies of ``5_route.odb`` and
``6_final.def`` in a build folder of their own, with 6 threads.

Causes
------

The detailed router routes every net that is not special, and on a routed
database it rips up and routes the whole design again from its guides: the
third run read 74,434 nets into the router and met 779,002 violations at
30% of the first pass, at 32 GB.

``extract_parasitics`` orders every wire in place. On the unfilled routed
database it left 0 of the router's 125,375 patches (``RECT`` in the DEF) and
761,445 of 1,948,386 path points. The stage extracted before it repaired
and wrote its database from the same session, so even a clean route would
have lost the patches of every net.

Extraction alone also left the session's timing far from the final
report's: setup +59.25 ps and hold -143.14 ps, against -29.65 and -65.28 ps
once the extracted SPEF is read into each corner, which equal the final
report and sign-off (-29.6 and -65.3 ps). The earlier runs therefore saw no
setup miss and 2,011 hold endpoints to repair.

Fix
---

``flow/eco_route.tcl`` routes a given list of nets (``eco_nets``) and
nothing else. Every other net is held: its wire is detached, its guides are
saved and cleared, and its segments, vias and patches are copied into
special wires of the net, which both routers treat as fixed metal. After
the detailed route each held net gets its own wire object and guides back,
so its wiring is the routing stage's, bit for bit. Three further steps were
needed before the router ran clean:

* Guides left on the held nets stopped the router with DRT-0218, so they
  are cleared while the nets are held.
* The router crashed (SIGSEGV in ``dbITerm::setAccessPoint``) writing pin
  access back beside a new cell, so the pin access kept in the database is
  reset and found again for every cell.
* Held M2 wires over the pins of new hold buffers left two shorts on M2 that
  no pass could fix. Held nets with metal on M1 or M2 within 0.2 um of a
  pin of a changed cell (``eco_cells``) are therefore routed as well.

A second routing pass in the same session, with the held nets of the
violations added to the list, failed on a clock net (DRT-0218, its pins
outside its guides), both with fresh guides and with its guides from the
routing stage. The script therefore stops on any violation left and names
the held nets in it, for a new run with those nets listed.

``flow/eco.tcl`` now copies every wire before the extraction and puts the
copies back after it, reads the SPEF into each corner, sets the resizer's
parasitics source to ``detailed_routing`` inside an incremental global
route, repairs, legalises the new and resized cells with the others locked,
routes the nets of changed cells and the nets whose pins changed, fails on
antenna violations and fills. ``ECO_STEPS`` (default ``design setup hold``)
and ``ECO_HOLD_MARGIN`` (default 5 ps) select the repair. The stage writes
``reports/5_eco_cells.txt`` and ``reports/5_eco_nets.txt``, which
``scripts/eco_compare.py`` takes to check that nothing else changed between
the DEF before and after.

One buffer
----------

A scratch session inserted one ``BUFx2`` (``u_regs/eco_probe_buffer16725``)
on the data net ``u_regs/_0283_`` (an ``OA21x2`` driving three ``OR``
inputs), legalised it with all other cells locked (0.1 um displacement),
removed the wires of the two nets and ran ``flow/eco_route.tcl``, then the
final stage and ``flow/gds.sh``::

  [INFO FLW-0171] 73209 nets held with 1397672 shapes, 2 to route
  Number of nets:           2
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0176] 2 nets routed, no violations

With the committed script the router took 14 s, the routing script 78 s
and the whole session 2 min 50 s at 7.1 GB (the first run, with an earlier
version of the script, gave the same DEF). ``scripts/eco_compare.py`` on the DEF before and after
(64 s)::

  nets changed: 2 (2 listed)
    ok   net u_regs/_0283_: pins, wires
    ok   net u_regs/eco_probe_net16707: added
  cells changed: 1 (1 listed)
    ok   cell u_regs/eco_probe_buffer16725: added as BUFx2_ASAP7_75t_R
  PASS eco_compare: 0 unexpected changes

A plain ``diff`` of the two NETS sections showed the same two nets only, and
the SPECIALNETS sections are equal. Without the list of nets the script
fails (``FAIL eco_compare: 3 unexpected changes``, exit 1), and on the
result cut after 100 MB it stops with ``ERROR ... ends inside NETS``
(exit 2); ``scripts/eco_compare.py --self-test`` checks ten small cases of
both kinds. ``signoff run`` with a scratch copy of the configuration whose
``[files]`` name this result, ``--only drc,lvs``::

  PASS  lvs          7 of 7 items passed, 221 s
  PASS  drc          3 of 3 items passed, 1353 s
        note: the deck ran on 106 of the die's 528 windows; --seed draws others
        note: 41156 markers lie in 19 rules that stock blocks break too, and are not judged

Window 80 (135.5 to 152.0 um by 141.2 to 149.0 um) holds the buffer and the
rerouted net, and the stock markers are as many as on the database before.

A small repair
--------------

The stage itself, with ``ECO_STEPS=hold ECO_HOLD_MARGIN=-40``, so that only
the endpoints below -40 ps were repaired::

  [INFO RSZ-0046] Found 33 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 39 hold buffers.
  [INFO FLW-0160] 39 cells changed, 77 nets to route again
  [INFO FLW-0171] 72968 nets held with 1389596 shapes, 281 to route
  [INFO FLW-0172] 204 of them near the pins of changed cells: ...
  [INFO DRT-0199]   Number of violations = 557.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0176] 281 nets routed, no violations
  [INFO ANT-0002] Found 0 net violations.

===================  ===============  ===============  =================
figure               routed database  one buffer       hold repair
===================  ===============  ===============  =================
cells changed        \-               1                39
nets routed          \-               2                281
nets changed in DEF  \-               2                256
router violations    0                0                0
setup WNS (ps)       -29.65           not timed        -29.66
setup TNS (ps)       -179.82          not timed        -164.55
hold WNS (ps)        -65.28           not timed        -42.69
time, peak memory    \-               2.8 min, 7.1 GB  16.2 min, 13.3 GB
drc, lvs (sign-off)  pass, pass       pass, pass       fail (24), pass
===================  ===============  ===============  =================

Timing is the stage's own, with the extracted SPEF read into both corners.
Of the 281 nets routed, 256 differ in the DEF; ``scripts/eco_compare.py``
passed with the stage's lists (70 s), and no other net or cell changed.
The router's first pass over the 281 nets took 2 min 24 s, and its memory
rose from 6.5 to 12 GB there. A second run of the committed stage gave the
same DEF, in 19.7 min beside a sign-off run.

Sign-off's ``lvs`` passed on this result, but ``drc`` failed::

  FAIL  drc          3 of 5 items passed, 1535 s
        fail rule/M2.S.6: 7 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
        fail rule/M3.S.6: 17 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
        note: 41158 markers lie in 19 rules that stock blocks break too, and are not judged

Each of the 24 markers lies between a net that was routed and one that was
held, and the router had reported none of them. It keeps the kit's corner
spacing between its own nets, which the routing stage met everywhere, but
not against the special wires that stand in for the held nets. 23 of the
39 buffers lie in the 106 windows that the deck checked, so more such
markers can be expected in the others.

Open and unchecked
------------------

* The stage's result is not clean: the router does not keep corner-to-corner
  spacing (M2.S.6, M3.S.6) against held nets. Held shapes grown by the 2 nm
  between that rule and the minimum spacing, or the held nets near every
  rerouted net routed as well, are the next things to try. The one-buffer
  change passed, but on one net pair in one window only.
* The full repair (``design``, ``setup`` and ``hold`` at 5 ps) was not run.
  ``repair_design`` and setup repair under the ``detailed_routing`` source
  are unexercised, and the number of held nets given up near the pins of
  some thousand changed cells, with the router's memory, is unknown.
* A second routing pass in one session is not possible yet (above).
* The router sees a held clock net as plain metal, so the double spacing of
  its non-default rule is not kept against new wires. The sign-off deck
  judges only the kit's spacing.
* The database after the repair is 322 MB against 283 MB before; what the
  extra 39 MB hold was not looked into.
* ``make eco`` refused the scratch build folder, which had outputs but no
  input hashes; the runs above used the stage's command line on the stage
  as of commit e07f112. The stage's hash does not cover ``ECO_STEPS`` or
  ``ECO_HOLD_MARGIN`` from make's command line.
