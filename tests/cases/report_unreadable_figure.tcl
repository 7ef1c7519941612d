# report_unreadable_figure.tcl  Deliberately bad: a lane row with a blank arrival
# =============================================================================

# The timer gives an empty arrival at a pin that no timed path reaches. The
# report writer must stop on it rather than write the row with a blank or a
# zero in its place.
proc fail {reason} {
  puts "FAIL report_figure: $reason"
  exit 1
}

source scripts/check_report.tcl

set row [list 2 late [report_figure 101.5] [report_figure 131.0] [report_figure ""] \
           [report_figure 118.2] [report_figure 112.4] [report_figure 29.5]]
puts [report_table {Lane View "Data min" "Data max" "Frame min" "Frame max" Clock Spread} [list $row]]
