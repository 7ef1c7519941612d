# =============================================================================
# check_report.tcl      Report files written beside a check's verdict
# =============================================================================

# Each check defines fail, which ends the run with the reason.

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
# A report is written when CHECK_REPORT names its file. It must then name its
# run too, so that nobody reads it for another.
proc report_wanted {} {
  if {![info exists ::env(CHECK_REPORT)] || $::env(CHECK_REPORT) eq ""} {
    return 0
  }
  if {![info exists ::env(CHECK_RUN_NAME)] || [string trim $::env(CHECK_RUN_NAME)] eq ""} {
    fail "report: CHECK_REPORT is set but CHECK_RUN_NAME names no run"
  }
  return 1
}

# -----------------------------------------------------------------------------
# Figures and tables
# -----------------------------------------------------------------------------
# A figure that is not a finite number ends the run, so that a missing value
# never reaches the file as a blank or a zero.
proc report_figure {value {format %.1f}} {
  if {[catch {expr {abs(double($value))}} magnitude] || $magnitude > 1e30} {
    fail "report: unreadable figure '$value'"
  }
  return [format $format $value]
}

proc report_row {widths cells} {
  set text {}
  foreach width $widths cell $cells {
    lappend text [format "%-*s" $width $cell]
  }
  return [string trimright [join $text "  "]]
}

# Simple table; an empty first cell would continue the row above, so no cell
# may be empty
proc report_table {columns rows} {
  set widths [lmap column $columns {string length $column}]
  foreach row $rows {
    if {[llength $row] != [llength $columns]} {
      fail "report: row '$row' does not fit the columns '$columns'"
    }
    set index 0
    foreach cell $row {
      if {[string trim $cell] eq ""} {
        fail "report: empty cell in row '$row'"
      }
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule  [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule [report_row $widths $columns] $rule]
  foreach row $rows {
    lappend lines [report_row $widths $row]
  }
  lappend lines $rule
  return "[join $lines \n]\n"
}

# -----------------------------------------------------------------------------
# Header
# -----------------------------------------------------------------------------
proc report_digest {path} {
  if {[catch {exec sha256sum $path} line]} {
    fail "report: cannot read $path for its digest"
  }
  return [string range [lindex $line 0] 0 15]
}

# The scripts' commit, marked when the work tree differs from it
set report_root [file dirname [file dirname [file normalize [info script]]]]

proc report_scripts {} {
  set root $::report_root
  if {[catch {exec git -C $root rev-parse --short=7 HEAD} commit]} {
    return "not in a git checkout"
  }
  if {[catch {exec git -C $root status --porcelain --untracked-files=no} changes]} {
    fail "report: git status fails in $root"
  }
  if {$changes ne ""} {
    return "commit $commit, with uncommitted changes"
  }
  return "commit $commit"
}

# Title, the inputs and an opening paragraph; the parasitics are named as
# open_design chooses them
proc report_header {title generator paragraph} {
  set run $::env(CHECK_RUN_NAME)
  set text ".. Generated file, written by $generator for run $run (make reports REPORT_RUN=$run)\n\n"
  set rule [string repeat = [string length $title]]
  append text "$rule\n$title\n$rule\n\n"

  append text ":Generator:  ``$generator``\n"
  append text ":Run:        $run\n"
  append text ":Scripts:    [report_scripts]\n"
  append text ":Database:   ``$::env(CHECK_ODB)``, SHA-256 [report_digest $::env(CHECK_ODB)]\n"
  if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
    append text ":Parasitics: ``$::env(CHECK_SPEF)``, SHA-256 [report_digest $::env(CHECK_SPEF)]\n"
  } else {
    append text ":Parasitics: no SPEF read, estimated from placement\n"
  }
  append text "\n$paragraph\n"
  return $text
}

# -----------------------------------------------------------------------------
# Writing
# -----------------------------------------------------------------------------
# The file is replaced whole, so that a run that stops leaves the old one
proc report_replace {path text} {
  file mkdir [file dirname $path]
  set partial $path.partial
  set channel [open $partial w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $partial $path
  puts "REPORT written: $path"
}

proc report_section {number title body} {
  set heading "$number $title"
  return "\n$heading\n[string repeat = [string length $heading]]\n\n$body"
}

# Writes a new report, or adds a numbered section to one that has exactly the
# same header, as each corner of a check runs in a session of its own
proc report_add_section {path header title body} {
  if {![file exists $path]} {
    report_replace $path "$header[report_section 1 $title $body]"
    return
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[string first $header $text] != 0} {
    fail "report: $path has another run, database or scripts in its header; remove it first"
  }
  set number 1
  set previous ""
  foreach line [split $text \n] {
    if {[regexp {^=+$} $line] && [regexp {^[0-9]+ (.+)$} $previous -> heading]} {
      if {$heading eq $title} {
        fail "report: $path already has a section $title"
      }
      incr number
    }
    set previous $line
  }
  report_replace $path "$text[report_section $number $title $body]"
}
