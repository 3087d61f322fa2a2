# Legalization with a wider search where the default leaves a cell unplaced

# The default search reaches 500 sites (27 um) across and 100 rows (27 um) up
# and down. In run release-6 a dense spot among the tag store's rows left one
# flop without a site once the clock tree's buffers were in, so a failed pass
# is repeated with a search of 60 um each way. A pass that succeeds is left as
# it is.
proc legalize {} {
  if {[catch {detailed_placement} message]} {
    puts "legalize: detailed placement failed ($message), again with a 60 um search"
    detailed_placement -max_displacement {60 60}
  }
}
