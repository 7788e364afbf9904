# ------------------------------------------------------------------
# spots_150.tcl
# Drop spots of the 150 MHz layout
# ------------------------------------------------------------------

# The spots come from sign-off's static drop at the grade's virus power
# (146.5 mW) on its frozen layout. Three quarters of the VDD peak
# (7.0 mV and up) covers about x 464 to 2299 um and y 812 to 2068 um,
# wider than at 133 MHz on every side but the north, and VSS's lies
# inside it. A box selects the straps that cross it, and each of them
# widens along its whole run.

# North band: VDD 9.39 mV at (1348.9, 1803.3) and VSS 8.51 mV at
# (1272.4, 1572.1), the worst of both rails, and VDD 8.56 mV at
# (1931.0, 1281.4) east of the 133 MHz band
set north_band {464.0 1270.68 2299.0 2068.0}

# Upper bank pairs and the spine's north end: VDD 9.02 mV at
# (1257.6, 1265.8), VSS 7.71 mV at (1263.1, 1262.5)
set upper_pairs {464.0 812.0 2299.0 1270.68}

incr widened [widen_straps north_band $north_band {TopMetal1 TopMetal2}]
incr widened [widen_straps upper_pairs $upper_pairs {TopMetal1 TopMetal2}]
