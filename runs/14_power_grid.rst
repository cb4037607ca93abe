Power grid over the macros
==========================

Sign-off's static analysis of the first pass (record Sign-off) found 6.8% of
drop on ``VDD`` and 6.6% on ``VSS``, against 3%, at the line-buffer register
file ``u_line_buffer/g_bank[6]``. Its voltage map (``ir/VDD.voltage.csv`` of
that run), binned on a 20 um grid, showed the drop at the two columns of
line-buffer files, 41 to 48 mV, while the logic around them stayed at 15 to
19 mV and the rest of the core under 14 mV.

Each line-buffer file draws about 7.5 mW (10.7 mA at 0.7 V) on 8.36 by
33.6 um. Its supply pins are M4 bars across its width, which the core grid
reached only through one or two M5 straps of 0.12 um (0.463 ohm a square,
so 42 ohm between the M6 straps 10.8 um apart), and the M6 and M7 straps
above them then carried the whole current sideways to the next M7 strap.

Method
------

Each grid was tried on a copy of the first pass's final database with its
supply wires removed and rebuilt by ``pdngen``, then solved with the script,
instance powers, layer resistances and M9 sources of that sign-off run, for
``VDD``. The unchanged grid gave 47.5 mV again, the figure of the sign-off
run. The copies and the scratch scripts are not in the repository.

=========================================================  ===========  =========================
grid                                                       worst VDD    where
=========================================================  ===========  =========================
core grid only (first pass)                                47.5 mV      line-buffer file
register files: M5 0.312/2.16, M6 0.288/2.7, M7 0.544/4.32  27.6 mV      coarse-flow file (7.3 mW)
the same on every register file, half that density on     9.9 mV       (1.42%)
the RAMs (tile cache, delay line)
=========================================================  ===========  =========================

The third grid is in ``flow/pdn.tcl`` (specification, Power grid). Its
straps lie only over the macros and their halos, so the signal tracks over
the logic are those of the first pass. A search of the rebuilt supply
shapes found no overlap between ``VDD`` and ``VSS`` on M5 to M7. Spacing and
via rules of the new straps were not checked on the copy; the rule deck of
the next full sign-off run judges them.
