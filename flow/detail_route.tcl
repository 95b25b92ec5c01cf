# Detailed route of a filled database, in a process that does nothing else, so that only read_db has
# used the heap before the router starts. Three such routes of one database wrote the same DEF after
# two iterations; P16 and P17, routed at the end of the route stage's session, parted in the first.
set_thread_count $::env(NUM_THREADS)
read_db $::env(ROUTE_IN)
detailed_route -output_drc $::env(ROUTE_DRC) -verbose 1
write_db $::env(ROUTE_OUT)

set markers 0
if {[file exists $::env(ROUTE_DRC)]} {
  set file [open $::env(ROUTE_DRC)]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
set file [open $::env(STAGE_DIR)/metrics.txt a]
puts $file "$::env(ROUTE_METRIC) $markers"
close $file
