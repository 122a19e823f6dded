# Alofi-TIE layout constraints

# Functional constraints
source [file join [file dirname [info script]] func.sdc]

# Leave scan_en free during layout, so that placement and repair also time the
# scan data paths and fix their hold. Sign-off holds it in each mode instead.
unset_case_analysis [get_ports scan_en]
