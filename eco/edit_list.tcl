# The edit list of a metal-only change as {instance pin net} lines; a line
# that is not three words stops the caller
proc read_edit_list {path} {
  set edits {}
  set source [open $path]
  foreach line [split [read $source] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 3} {
      close $source
      error "eco: edit line not understood: $line"
    }
    lappend edits $line
  }
  close $source
  if {![llength $edits]} { error "eco: no edits in $path" }
  return $edits
}
