Runs
====

Each row is a run that decided something; its record is the file named in the
first column. Timing is at the slow corner for setup and the fast corner for
hold, with parasitics estimated from placement up to the clock tree (ideal
clocks before it) and from the global route after it.

=========================  =======  =========  ========  ========  =========  ========  =======  ============  ==========
record                     commit   stage      WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC      placed cells  area (um2)
=========================  =======  =========  ========  ========  =========  ========  =======  ============  ==========
01_trial_synthesis, M = 8  cb2cfbd  synthesis  \-        \-        \-         \-        \-       89,891 synth  25,164
01_trial_synthesis, M = 4  cb2cfbd  synthesis  \-        \-        \-         \-        \-       76,865 synth  23,300
02_trial_placement, M = 8  cb2cfbd  placement  -220.7    -29,894   -8.2       not run   not run  99,497        26,794
02_trial_placement, M = 4  10f323f  placement  -119.5    -16,309   -11.4      not run   not run  77,222        24,114
03_timing_fixes            7ff58ee  placement  +10.9     0         -11.2      not run   not run  61,902        22,851
04_global_route            7ff58ee  groute     \-        \-        \-         0         not run  61,902        22,851
05_spares                  93aabd7  placement  +20.0     0         -11.6      not run   not run  63,504        23,049
06_clock_tree              5ffdf1d  cts        +0.8      0         -114.9     not run   not run  73,075        23,888
07_route, first            c3a4430  groute     -147.9    -17,823   \-         0         not run  \-            \-
07_route, second           e102c8b  droute     -355.6    -87,087   -247.2     0         1,739    \-            \-
08_clock_trunks            c846366  cts        -15.1     -916      -1.1       not run   not run  \-            \-
09_route, global           a2955f8  groute     -81.4     -1,277    -49.5      0         not run  \-            \-
09_route, detailed         c0d73bb  final      -29.6     -180      -43.7      0         0        73,046        9,274
10_signoff                 ce302ec  sign-off   -29.6     \-        -65.3      0         pass     73,046        9,274
10_signoff, second         2adf0ad  sign-off   -29.6     \-        -65.3      0         pass     73,046        9,274
11_eco, hold repair        e07f112  eco        -29.7     \-        -42.7      \-        24 drc   \-            \-
12_clock_common, tree      17ceb6a  cts        +0.4      0         +11.6      not run   not run  \-            \-
12_clock_common, groute    1e051f6  groute     -163.7    -1,421    -32.4      0         not run  \-            \-
12_clock_common, droute    1e051f6  droute     -56.0     -351      -39.4      0         0        \-            \-
14_power_grid              e7cf37d  grid       \-        \-        \-         \-        \-       \-            \-
15_second_pass, repair     51789c2  eco        -13.6     -22       -18.9      0         lvs 2    \-            \-
15_second_pass, sign-off   75d26f8  sign-off   -56.0     \-        -51.7      0         pass     72,151        9,172
16_third_pass, repair 2nd  9ab559b  sign-off   -42.6     \-        -6.8       \-        29 drc   \-            \-
16_third_pass, groute      9e37335  groute     -114.4    -2,044    -2.7       0         not run  \-            \-
16_third_pass, droute      9e37335  final      -56.9     -1,992    -19.2      0         0        \-            \-
16_third_pass, sign-off    192dc39  sign-off   -56.9     \-        -19.2      0         pass     71,918        9,192
17_respin, B sign-off      fe0632e  sign-off   -56.9     \-        -19.2      0         7 route  71,918        \-
18_fourth_pass, round 1    8cbe5fd  final      -30.9     -36       -0.5       \-        0        \-            \-
18_fourth_pass, round 2    2a1f7f7  sign-off   +0.3      \-        -1.2       \-        pass     73,299        9,297
18_fourth_pass, last       e2cb1e5  sign-off   +0.2      \-        +9.1       \-        pass     73,301        9,297
18_fourth_pass, B          e230f44  sign-off   +0.3      \-        -1.2       \-        1 route  \-            \-
19_b_on_final_base, B      9e8a6a6  respin     \-        \-        \-         \-        2 route  \-            \-
19_b_on_final_base, grt    5e4eec1  groute     -88.6     -1,866    -56.7      0         not run  \-            \-
19_b_on_final_base, final  5e4eec1  final      -10.4     -10       +11.7      \-        0        \-            \-
19_b_on_final_base, s/o    5e4eec1  sign-off   -10.4     \-        +3.5       \-        pass     72,765        9,256
19_b_on_final_base, last   1d8e95e  final      +9.8      0         +11.7      \-        0        \-            \-
20_base_signed_off, last   9f5329e  final      +9.8      0         +11.7      \-        0        \-            \-
20_base_signed_off, s/o    9f5329e  sign-off   +9.8      \-        +3.5       \-        pass     72,769        9,257
20_base_signed_off, B      ddc9678  sign-off   +9.5      \-        +3.5       \-        pass     72,769        9,257
21_drawn_last_fixes, s/o   d98f50a  sign-off   -5.6      \-        +11.0      \-        pass     \-            \-
21_drawn_last_fixes, last  5f2f946  final      +3.9      0          +11.0      \-        0        \-            \-
21_drawn_last_fixes, s/o   5f2f946  sign-off   +3.9      \-        +11.0      \-        pass     73,516        9,310
22_respin_rounds, B        6b386ea  sign-off   +3.8      \-        +11.0      \-        pass     73,516        9,310
22_respin_rounds, release  6b386ea  sign-off   +3.9      \-        +11.0      \-        pass     73,516        9,310
23_clock_network, a7 tree  57a84a6  cts        +3.6      0         -1.4       not run   not run  \-            \-
23_clock_network, a7 grt   57a84a6  groute     -18.2     -26       -12.6      \-        not run  \-            \-
23_clock_network, m1 grt   c0823fc  groute     -70.8     -142      -10.1      \-        not run  \-            \-
23_clock_network, m2 grt   0f9a38d  groute     -179.5    -1,081    -13.9      \-        not run  \-            \-
23_clock_network, m2 drt   0f9a38d  droute     -53.6     -109      -66.6      \-        0        \-            \-
23_clock_network, m4 tree  c231d86  cts        -7.1      \-        -3.2       not run   not run  \-            \-
23_clock_network, m4 grt   c231d86  groute     -82.8     -183      -6.8       \-        not run  \-            \-
23_clock_network, m4 drt   c231d86  droute     -29.7     -58       -8.8       \-        3        \-            \-
24_release_1_0_clock       d896327  final      +3.9      0         +11.0      \-        \-       \-            \-
25_one_corner_repair       1d021bc  eco        +1.2      0         +15.0      \-        \-       \-            \-
26_clock_trim, m5 round 1  b6e1810  droute     +17.1     0         \-         \-        3        \-            \-
26_clock_trim, m5 final    44590ec  final      +7.0      0         +1.1       \-        3        \-            \-
26_clock_trim, m5 s/o      44590ec  sign-off   +7.0      \-        +2.6       \-        3 route  70,108        9,062
26_clock_trim, m6 grt      7d2200a  groute     -91.8     -239      +1.5       \-        not run  \-            \-
26_clock_trim, m6 drt      7d2200a  droute     \-        \-        \-         \-        0        \-            \-
27_candidate, r11 grt      db2b45b  groute     -111.0    -416      +10.8      \-        not run  \-            \-
27_candidate, r11 drt      db2b45b  droute     -85.1     -222      \-         \-        0        \-            \-
27_candidate, r11 s/o      db2b45b  sign-off   +6.3      \-        +7.3       \-        pass     70,120        9,065
28_rtl_fixes, r12 grt      056559f  groute     -93.5     -701      -30.5      \-        not run  \-            \-
28_rtl_fixes, r12 s/o      056559f  sign-off   +14.4     \-        +11.5      \-        pass     70,329        9,079
29_leaf_split, r13 final   e4a6767  final      +10.6     0         +11.3      \-        0        \-            \-
29_leaf_split, r13 s/o     dd202c2  sign-off   +10.6     \-        +11.3      \-        pass     70,333        9,080
29_leaf_split, r13 B       dd202c2  sign-off   +10.6     \-        +11.3      \-        pass     70,333        9,080
30_four_state, r14 grt     355e6fd  groute     -99.1     \-        -32.4      \-        not run  \-            \-
30_four_state, r14 s/o     355e6fd  sign-off   +15.7     \-        +7.7       \-        FAIL     70,649        9,099
31_bank_gate, r15 final    41d5f3a  final      +3.5      0         +1.3       \-        0        \-            \-
31_bank_gate, r15 s/o      41d5f3a  sign-off   +3.5      \-        +1.3       \-        FAIL     71,030        9,126
31_bank_gate, r15 B        41d5f3a  sign-off   \-        \-        \-         \-        FAIL     \-            \-
=========================  =======  =========  ========  ========  =========  ========  =======  ============  ==========

Rows 27 are build r11, one ``make signoff`` at db2b45b from an empty
folder (record Release 1.1 candidate): the global route on its own
parasitics, the detailed route timed on extracted wires by the first repair
round's setup session, and the sign-off run on the final database, which
gave SIGNOFF FAIL on ``clocks``, ``electrical`` and ``record`` with DRC
passing.

Area is that of the standard cells, taps and macros, except in the sign-off
rows from row 15 on, where it is sign-off's standard-cell area. The placed count leaves
out taps and macros. The second route's timing is that of its global route,
before detailed routing, and its DRC count that of the router after its
third iteration; the run was stopped in the fourth.

In the row of the detailed route, timing is that of ``make final`` (OpenRCX
parasitics, hold at FF), and DRC the router's own count. The sign-off row's
hold is the worst of its corners (SS), its DRC the deck's verdict.
``runs/signoff.csv`` holds the sign-off run's figures, written by
``make signoff SIGNOFF_FLAGS=--record``; the check ``record`` compares each
later full run with it.

The row 11 is the repair of the first pass's routed database, its DRC that
of sign-off's deck on the windows it checked. Rows 12 are the flow run on the
RTL of c94589c: the tree stage on placement parasitics, the global route on
its own parasitics after the last full route, and the detailed route on the
extracted wires as the repair stage read them. Row 14 changed only the grid
(drop 47.5 to 9.9 mV on the first pass's database) and was not timed. Rows
15 are the same run: its repair, timed by ``make final``, with the two
open nets that sign-off's ``lvs`` found, and the full sign-off run on the
database before the repair, with sign-off's standard-cell area.

Rows 16 are the third pass on the RTL of ba93efa, and first the repair of the
second pass's routed database with the fix for nets that lost their wire,
signed off for ``lvs``, ``slack``, ``electrical`` and, alone, ``drc`` (the
markers are those in the deck's 106 windows). The third pass's global-route
row is on its own parasitics after the last trim round, the detailed route's
on the extracted wires (``make final``), and the sign-off row's hold is that
of FF, its worst corner.

Row 17 is the B stepping built on the third pass's signed database and
signed off on its own; its DRC column counts the corner-spacing markers of
sign-off's routing check.

Rows 18 are the repair of the third pass's routed database at the causes
that sign-off reported (record Fourth pass): the first round timed by
``make final``, its DRC the router's count after routing the block again;
the second round and the last fixes by name signed off in full; and the B
stepping built on the second round's database.

Rows 19 are the B stepping rebuilt on the base of record, its DRC column
the corner-spacing markers left after the marker rounds, and the flow run
again from a clean checkout on a new machine: its global route on its own
parasitics, its final database timed by ``make final``, and the full
sign-off run on it (``make signoff``), whose slew check also failed (six
pins over 320 ps); then the last fixes by name for that database, timed by
``make final``, with two pins still over the slew limit.

Rows 20 are the same database with the scan-enable pins of spare cluster 13
moved to a nearer branch of their tree: the last stage timed by
``make final`` (its DRC the marker count after its one round), the base's
full sign-off run (``make signoff``, SIGNOFF PASS) and the B stepping built
on it in the same run and signed off in full (SIGNOFF PASS); its row's
commit is that of the pending list it was judged with.

Rows 22 are the B stepping with the marker rounds under routing blockages,
built on the base of 5f2f946 and signed off in full, and the release run:
one ``make signoff`` from an empty build folder, whose base and B stepping
both gave SIGNOFF PASS (the B stepping's figures equal those of the row
above it).

Rows 23 are the clock network of the next release on the placement of
release 1.0: a7 built by hand from the flow's scripts at the tree stage and
the global route, m1 and m2 by ``make``, m4 by hand from the stages'
scripts, m2 also routed in detail and timed
on its extracted wires before any repair round (record Clock network with a
top tree and taps). Row 24 is release 1.0 built again from an empty folder,
whose final timing equals the release run's (record Clock network of
release 1.0, measured).
Row 25 is the first repair round in sessions of one corner each, on the
routed database of a rebuild of release 1.0, timed by its own sessions
before the block is routed again: setup at SS after the check session,
hold at FF after the hold session.
Rows 28 are build r12 (record RTL fixes and scan-enable timing): the global
route on its own parasitics and the base's sign-off run, which gave SIGNOFF
FAIL on ``clocks`` alone. Rows 29 are build r13, the same build folder run
again from the first repair round (record Leaf split by place): the final
database timed by ``make final``, its DRC the marker count after the last
fixes' rounds, and the base's and the B stepping's sign-off runs of one
``make signoff``, both SIGNOFF PASS, at the commit of the pending list and
respin script they were judged and built with.
Rows 30 are build r14 (record Stream readies known from the first level),
one ``make signoff`` from an empty build folder: the global route on its
own parasitics and the base's sign-off run, which gave SIGNOFF FAIL on a
loop closed by a last fix and on port skew (its DRC column the verdict).
Rows 31 are build r15 (record Port skew of the bank gate branch), one
``make signoff`` started at 41d5f3a in an empty build folder: the final
database timed by the final stage, its DRC the marker count after the last
fixes' rounds, and the base's and the B stepping's sign-off runs, which
both gave SIGNOFF FAIL on port skew and data slew of the bank clock (their
DRC column the verdict).
