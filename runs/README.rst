Runs
====

Each row is a run that decided something; its record is the file named in the
first column. Timing is at placement, with parasitics estimated from placement
and ideal clocks, at the slow corner for setup and the fast corner for hold.
Overflow and DRC need a global and a detailed route, which no run has reached.

=========================  =======  =========  ========  ========  =========  ========  =======  ============  ==========
record                     commit   stage      WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC      placed cells  area (um2)
=========================  =======  =========  ========  ========  =========  ========  =======  ============  ==========
01_trial_synthesis, M = 8  cb2cfbd  synthesis  \-        \-        \-         \-        \-       89,891 synth  25,164
01_trial_synthesis, M = 4  cb2cfbd  synthesis  \-        \-        \-         \-        \-       76,865 synth  23,300
02_trial_placement, M = 8  cb2cfbd  placement  -220.7    -29,894   -8.2       not run   not run  99,497        26,794
02_trial_placement, M = 4  10f323f  placement  -119.5    -16,309   -11.4      not run   not run  77,222        24,114
03_timing_fixes            7ff58ee  placement  +10.9     0         -11.2      not run   not run  61,902        22,851
04_global_route            7ff58ee  groute     \-        \-        \-         0         not run  61,902        22,851
=========================  =======  =========  ========  ========  =========  ========  =======  ============  ==========

Area is that of the standard cells, taps and macros. The placed count leaves
out taps and macros.
