# Constraint check after placement

# Load the design
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
set design $::env(CHECK_DESIGN)
switch -glob -- $design {
    *.odb {
        read_db $design
    }
    *.def {
        foreach lef $::env(CHECK_LEFS) {
            read_lef $lef
        }
        read_def $design
    }
    default {
        read_verilog $design
        link_design $::env(CHECK_TOP)
    }
}
puts "check: $design with [llength [get_cells *]] cells"

# Read the constraints and keep every message
# Any warning here means a name or list that matched nothing, so it fails.
set failures 0
set sdc $::env(CHECK_SDC)
with_output_to_variable messages { read_sdc $sdc }
foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
        puts "check: $sdc: $line"
        incr failures
    }
}

# List what the timer leaves unconstrained
proc listed {option} {
    with_output_to_variable text { check_setup -verbose $option }
    set names {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
            lappend names $name
        }
    }
    return $names
}

# Accept an input or endpoint that a set_max_delay bounds
proc bounded {side name} {
    if {[string first / $name] >= 0} {
        set objects [get_pins -quiet $name]
    } else {
        set objects [get_ports -quiet $name]
    }
    if {![llength $objects]} {
        return 0
    }
    expr {[llength [find_timing_paths $side $objects -path_delay max]] > 0}
}

# Check each kind of gap
foreach {option side} {
    -no_input_delay -from
    -no_output_delay -to
    -unconstrained_endpoints -to
    -no_clock {}
    -multiple_clock {}
    -loops {}
    -generated_clocks {}
} {
    set open {}
    foreach name [listed $option] {
        if {$side eq "" || ![bounded $side $name]} {
            lappend open $name
        }
    }
    puts "check: $option [llength $open]"
    foreach name [lrange $open 0 19] {
        puts "check:   $name"
    }
    incr failures [llength $open]
}

# Report the verdict
if {$failures} {
    puts "check: FAIL, $failures constraint faults"
    exit 1
}
puts "check: PASS"
