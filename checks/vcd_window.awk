# ------------------------------------------------------------------
# vcd_window.awk
# Dump cut at its close, with the core clock checked
# ------------------------------------------------------------------

# Passes a dump through up to the $dumpoff that closes the window, so
# that its last time is the window's end. The rest is read and
# dropped, since the simulator still writes into the pipe. The clock
# port (variable clock, at the scope of the chip) must toggle at the
# period given (ns) within 1%.

BEGIN {
    depth = 0
    closed = 0
    opened = -1
    now = -1
    changes = 0
    initial = 0
    if (clock == "" || period <= 0) {
        print "vcd_window: FAIL, clock and period must be given" > "/dev/stderr"
        failed = 1
        exit 1
    }
}

closed { next }

$1 == "$timescale" {
    unit = $2 $3
    if (unit != "1ps") {
        print "vcd_window: FAIL, time scale " $0 " is not 1 ps" > "/dev/stderr"
        failed = 1
        exit 1
    }
}

$1 == "$scope" { depth++ }
$1 == "$upscope" { depth-- }

# The chip's own nets lie one scope below the testbench
$1 == "$var" && depth == 2 && $5 == clock && $3 == 1 { clock_id = $4 }

/^#[0-9]+$/ {
    now = substr($0, 2) + 0
    if (opened < 0)
        opened = now
}

$1 == "$dumpvars" { initial = 1 }
initial && $1 == "$end" { initial = 0 }

$1 == "$dumpoff" {
    closed = 1
    next
}

!initial && clock_id != "" && length($0) == 1 + length(clock_id) && substr($0, 2) == clock_id {
    changes++
}

{ print }

END {
    if (failed)
        exit 1
    if (!closed) {
        print "vcd_window: FAIL, the dump was never closed" > "/dev/stderr"
        exit 1
    }
    if (clock_id == "") {
        print "vcd_window: FAIL, no variable " clock " at the chip's scope" > "/dev/stderr"
        exit 1
    }
    if (changes == 0 || now <= opened) {
        print "vcd_window: FAIL, clock " clock " does not toggle in the window" > "/dev/stderr"
        exit 1
    }
    simulated = 2.0 * (now - opened) / changes / 1000.0
    printf "vcd_window: %.0f to %.0f ns, clock %s %d changes, period %.4f ns (given %.4f ns)\n", \
        opened / 1000.0, now / 1000.0, clock, changes, simulated, period > "/dev/stderr"
    if (simulated < 0.99 * period || simulated > 1.01 * period) {
        print "vcd_window: FAIL, clock period off by more than 1%" > "/dev/stderr"
        exit 1
    }
}
