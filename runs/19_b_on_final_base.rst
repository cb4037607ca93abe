B stepping on the base of record, and the flow from a clean checkout
=====================================================================

The B stepping had been built on the fourth pass's second repair round
(record Fourth pass), before the last fixes by name. This record covers its
rebuild on the base of record (the last stage's database, signed off) and
the flow run again from a clean checkout.

B stepping on the base of record
--------------------------------

``make respin`` with the scripts of 9e8a6a6 on the base of record
(``RESPIN_BASE`` the fourth pass's final database): the respin changed 4
and 17 cells and routed 40 nets among the held ones with no router
violation. The marker rounds (``flow/respin_markers.tcl``, then
``flow/eco_reroute.tcl`` on the nets of each marker) found 7, 3, 5, 2 and 2
corner-spacing markers, so that two were left after the four rounds that
the flow then ran:

- M2, between ``u_regs/_0447_`` and the held clock net
  ``clknet_3_2__leaf_axil_clk``, at pin A of ``spare_36_nor2x1_1``
  (149.82, 146.0 um). That NOR2 is ``read_high_zero`` of the clamp flag's
  read path, and ``u_regs/_0447_`` is the read strobe that
  ``flow/respin.tcl`` put on its pin A. The held leaf wire of axil_clk runs
  over that pin, and the router does not check corner spacing against held
  wires, so each reroute of the strobe ended its wire at the same place.
  It is the marker that the B stepping on the second round had kept too.
- M3, between ``u_warp/u_rows/_0738_`` and ``net5410``, two nets of the
  base that the marker rounds had rerouted; neither is a clock net.

Change (28801a1): the read strobe goes to pin B of that NOR2, whose two
inputs are alike, so its wire no longer ends over the clock leaf; and up
to six marker rounds, two more than before, for the markers between signal
nets. The repeat with that change
changed the same 4 and 17 cells and routed 40 nets with no router
violation; its first marker check found 10 markers, every one between two
signal nets and none against a clock net. The run was cut in its marker
rounds, when the machine it ran on was shut down, and its build folder was
lost with the machine; nothing of it was kept beyond these counts. The
change has not yet been run to the end.

The marker sequences on near-identical bases differ (7, 2, 1 on the first
round's database, 7, 3, 5, 2 on the second round's, 7, 3, 5, 2, 2 on the
last stage's), so the number of rounds that a base needs is not known ahead.

The flow from a clean checkout
------------------------------

The machine that held the build folders was replaced, and every database
with them, the base of record's among them. On the new machine, with an
empty build folder, ``make signoff`` ran from a clean clone of 28801a1; it
was stopped once, as detailed routing began, and went on from the kept
build folder with the Makefile of 5e4eec1, which changes only the order of
the sign-off steps (no stage's input hash changed). ``.ci/run`` from another
clean clone of 28801a1, with an empty HOME, passed in 23 minutes.

The stages read the same scripts as the base of record: each stage's hash
covers the content of the scripts it reads, and since the fourth pass the
detailed-route script changed only by two settings whose defaults keep the
old commands (``DRT_FROM`` and ``DRT_STAGE``). Against the base of record
(third pass through routing, record Third pass; repair rounds, record
Fourth pass):

=====================  ==================================  ==================================
stage                  base of record                      clean checkout, new machine
=====================  ==================================  ==================================
synthesis              netlist MD5 8f9f7a0c...             identical (8f9f7a0c...)
placement              setup +18.4 ps, hold -9.6 ps (46)   the same (``make ci``)
clock tree             5,318 hold buffers                  5,318 hold buffers
global route           135 slew misses (250 buffers),      69 then 125 slew misses (106 and
                       836 hold buffers; last trim round   231 buffers), 954 hold buffers;
                       within 13.3 ps; setup -114.4 ps,    last trim round within 13.8 ps;
                       hold -2.7 ps; 777,261 um            setup -88.6 ps, hold -56.7 ps;
                                                           784,388 um; 33 minutes
detailed route         0 violations                        0 violations, 651,112 um,
                                                           44 minutes, peak 31.0 GB
=====================  ==================================  ==================================

So the global route did not give the base of record's result again. On
the new machine it repeats itself: its first part (the first global route
and the first trim round's measurement, ``flow/global_route.tcl`` to its
first ``trim_round``) was run twice more on the clean run's clock-tree
database, at 12 and at 4 threads, and gave the same 773,029 um and the same
trim figures (73 of 95 pins off by 86.8 ps at most) each time. Thread count
is therefore not the cause. The base of record's stage logs were lost with
the machine, so the first step at which the two differ is not known; a
different build of the tools or of the platform files on the new machine is
one explanation that fits, since the hashes cover the platform's path but
not its content. Both logs show OpenSTA warnings STA-0101 (``object 'NULL'
not found``) during the clock balance and trims, 1,001 and 630 of them;
whether the old runs had them is not known either.

The database that ``make`` builds today is therefore not the one that was
signed off. The repair rounds took it on as follows (timing of the stage's
own extraction at the start of the next stage; ``make final`` for the last):

=====================  ==================================  ==================================
stage                  base of record                      clean checkout, new machine
=====================  ==================================  ==================================
routed, extracted      setup -56.9 ps, hold -19.2 ps       setup -101.2 ps, hold -67.8 ps
first repair round     setup -30.9 ps, hold -0.5 ps        setup -17.3 ps, hold +2.4 ps;
                                                           729 cells changed, 0 violations
                                                           after the full route (48 min)
second repair round    setup +0.25 ps, hold -1.2 ps        0 violations after the full
                       (sign-off)                          route (51 min), 651,430 um
last fixes by name     two buffers, no marker              the same two buffers, no marker;
                                                           setup -10.4 ps at SS (one
                                                           endpoint), hold +11.7 ps at FF
=====================  ==================================  ==================================

Sign-off of the rebuilt database
--------------------------------

``signoff run`` in full, as ``make signoff`` runs it (configuration of
5e4eec1), on the rebuilt database: **SIGNOFF FAIL**, 26 checks pass,
``record`` among them (every main figure within 2% of ``runs/signoff.csv``);
``lock`` was not applicable, since a clone outside the project's home has no
locked limits beside it. Failed:

- ``slack``: setup -10.4 ps at SS on one endpoint of 13,972,
  ``u_warp/u_cache/lower_taken[2]`` to ``bank_word[2][52]/D``, the
  tile-cache bank path that closed with +0.22 ps on the base of record.
  The AO22x2 ``_5417_`` drives 56 um of wire to the wire buffer ``wire8103``
  (162.5 ps, 242 ps of slew), which is then slow as well (128.9 ps).
- ``electrical``: six pins over 320 ps at SS: the scan-out ``QN`` of
  ``bank_word[2][48]`` (448.7 ps) and its two loads, the next flop's ``SI``
  35 um away (477.5 ps) and ``place6714/A`` 68 um away (474.6 ps);
  ``bank_word[2][29]/D``, 73 um from its AO22x1 (327.4 ps); and the
  scan-enable pins of the spare flops of cluster 13 (323.7 ps), 30 um west
  of the rotator flops on the same net.

Its other figures: hold +3.5 ps at FF (worst corner), 72,765 cells,
9,256.5 um2 of cells, 651,276 um of wire, 145.9 mW, IR drop 1.54%, clock
skew 89.4 ps, port registers within 43.2 ps of the mean. The project's own
scripts that ``make signoff`` runs after it passed (figures, targets, clock
report, scan shift of all 16 chains, the four-state check).

Both misses are of the classes that the last fixes by name served on the
base of record, at other pins, as the list's own note foresaw: it is made
from one run's reports. The list (``flow/eco_last.txt``, eff3d4e) keeps the
fourth pass's two fixes and adds six for these pins, one half-way buffer
at each long hop named above.

Last fixes for the rebuilt database
-----------------------------------

The list of eff3d4e added six buffers. Its stage failed: the two half-way
buffers on the scan enable of spare cluster 13 sat among the rotator's port
wires, the nets routed again there left 14 corner-spacing markers (12 of
them on ``u_rotator/_1388_``), and the first marker round's reroute of 18
nets ended with 4 router violations against the held port net
``bank_data[406]``. Without those two (1d8e95e), the stage routed 22 nets,
found 1 marker (between the port nets ``bank_data[64]`` and
``bank_data[70]`` on M3), routed those two again with no router violation,
and then found none.

``make final`` on that database: setup +9.8 ps at SS (the buffer before
``wire8103`` took 20 ps off the bank path), hold +11.7 ps at FF, and two
pins over the slew limit, the scan-enable pins of spare cluster 13 (323.7 ps
at SS, 325.3 ps at FF); the other four pins are under it. ``signoff run``
in full on it (``make signoff``, 1d8e95e): **SIGNOFF FAIL**, 27 checks pass,
``slack`` (setup +9.8 ps at SS, hold +3.5 ps at FF) and ``record`` among
them; ``electrical`` fails on those two pins alone (323.7 ps at SS). 72,769
cells, 9,256.9 um2, 650,850 um of wire. The run was stopped after the
verdict, before the B stepping's part.
