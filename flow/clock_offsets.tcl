# Scheduled clock offsets of macro clock pins against their clock's mean, in
# ps at the slow corner, late-derated (specification, Clock trees). A pin
# that is not listed is scheduled on the mean.
#
# The fill path from the west column reaches the two eastern tile-cache
# macros last: on build m5 it left 7.0 and 8.0 ps of setup slack into them
# at sign-off, against 409 ps and more out of them and 112 ps of hold, and
# the next worst path had 21.2 ps. A late clock of 30 ps moves that slack
# to their outputs and hold.
set clock_offsets {
  {u_warp/u_cache/g_macro[6].u_ram/u_macro} 30.0
  {u_warp/u_cache/g_macro[7].u_ram/u_macro} 30.0
}
