# =============================================================================
# inline_sdc.tcl : one SDC file with its project sources inlined
# =============================================================================

# Project SDC files are sourced by path from the checkout, or by a path
# relative to the sourcing file. Other sources (the sign-off's arrival procs)
# stay as source lines. With drivers 0, set_driving_cell lines are dropped.
proc inline_sdc {path {drivers 1}} {
  set here [file dirname $path]
  set text ""
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+\.sdc)\]\s*$} $line -> inner]} {
      append text [inline_sdc [file join $here $inner] $drivers]
    } elseif {[regexp {^\s*source\s+(constraints/\S+\.sdc)\s*$} $line -> inner]} {
      append text [inline_sdc $inner $drivers]
    } elseif {$drivers || ![regexp {^\s*set_driving_cell\s} $line]} {
      append text "$line\n"
    }
  }
  close $file
  return $text
}

proc write_inline_sdc {path out {drivers 1}} {
  set text [inline_sdc $path $drivers]
  if {[regexp -line {^\s*source\s+.*\.sdc\]?\s*$} $text line]} {
    error "$path: source left in place: $line"
  }
  set file [open $out.part w]
  puts -nonewline $file $text
  close $file
  file rename -force $out.part $out
}

# tclsh inline_sdc.tcl MODE_SDC OUT writes the mode's constraints as one file.
if {[info exists ::argv0] && [file tail $::argv0] eq "inline_sdc.tcl"} {
  lassign $::argv path out
  write_inline_sdc $path $out
}
