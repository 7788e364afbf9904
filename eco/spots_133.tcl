# ------------------------------------------------------------------
# spots_133.tcl
# Drop spots of the 133 MHz layout
# ------------------------------------------------------------------

# The spots come from sign-off's static drop at virus power on the
# frozen layout. Three quarters of the VDD peak (6.4 mV and up) covers
# about x 593 to 2093 um and y 949 to 2060 um. A box selects the straps
# that cross it, and each of them widens along its whole run.

# North band west of the notch: VDD 8.51 mV at (1402.6, 1545.6) and
# VSS 7.68 mV at (1568.9, 1663.6), the worst of both rails
set north_band {593.0 1270.68 1824.96 2060.0}

# Upper bank pairs with the channel between them and the spine's north
# end: VDD 7.51 and 7.63 mV in the channels, 8.26 mV at (1263.1, 1213.4)
set upper_pairs {593.0 949.0 2093.0 1270.68}

incr widened [widen_straps north_band $north_band {TopMetal1 TopMetal2}]
incr widened [widen_straps upper_pairs $upper_pairs {TopMetal1 TopMetal2}]
