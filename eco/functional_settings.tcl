# ------------------------------------------------------------------
# functional_settings.tcl
# What the release 2.1 change builds
# ------------------------------------------------------------------

# Counters that saturate: register map name, index in the counter
# array, and the event register that increments it
set saturating_counters {
    OVERRUNS      5 overrun_in
    PARITY_ERRORS 6 parity_error_in
}

set eco_version 0x02
