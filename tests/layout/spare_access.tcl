# Spare pin access on a saved layout

source flow/pce/setup.tcl
source flow/lib/stage.tcl
source flow/lib/access.tcl
set_thread_count $::env(PCE_THREADS)

# the layout that ACCESS_ODB names, the route stage's by default
set layout $::env(ACCESS_ODB)
if {![file readable $layout]} {
  puts "spare access: FAIL cannot read $layout"
  exit 1
}
read_corner_libs
read_db $layout
puts "spare access: checking $layout"

# the route stage's own check
source flow/pce/access_check.tcl
if {[llength $access_covered] || [llength $access_blind]} {
  puts "spare access: FAIL another net covers spare access points in [llength $access_covered] places,\
    [llength $access_blind] spare pins have none"
  exit 1
}
puts "spare access: PASS"
