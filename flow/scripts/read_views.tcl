# =============================================================================
# read_views.tcl : read hand-off Liberty back and count its pins
# =============================================================================

set failed 0
foreach path $::env(VIEW_LIBS) {
  set library [file rootname [file tail $path]]
  set cell [regsub {_(slow|typical|fast)$} $library ""]
  if {![file exists $path] || [file size $path] == 0} {
    puts "FAIL $path is missing or empty"
    incr failed
    continue
  }
  if {[catch {read_liberty $path} message]} {
    puts "FAIL $path does not parse: $message"
    incr failed
    continue
  }
  set cells [get_lib_cells -quiet $library/$cell]
  if {![llength $cells]} {
    puts "FAIL $path has no cell $cell in library $library"
    incr failed
    continue
  }
  set pins [llength [get_lib_pins -quiet $library/$cell/*]]
  if {$pins == 0} {
    puts "FAIL $path: $cell has no pins"
    incr failed
    continue
  }
  puts "read $path: $library/$cell, $pins pins"
}

if {$failed} {
  puts "FAIL $failed Liberty views"
  exit 1
}
