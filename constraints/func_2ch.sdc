# Alofi-TIE two-channel derivative functional mode

# Clocks, ports and budgets of the 1,125 MHz part
source [file join [file dirname [info script]] func.sdc]

# SRAM derate
# Both SRAM masters have a typical view only, so the arcs of each are derated
# by 10% each way. The shared file above covers only the edge banks' master.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
