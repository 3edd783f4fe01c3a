# CASE FOLDER
# Every view is linked, and a case puts its own copy in place of the view it spoils.
lassign $argv case_file views_dir case_dir
file delete -force $case_dir
file mkdir $case_dir
foreach path [glob -types f $views_dir/*] {
  file link -symbolic $case_dir/[file tail $path] [file normalize $path]
}

proc original {name} {
  return $::views_dir/$name
}

proc replace {name} {
  file delete $::case_dir/$name
  return $::case_dir/$name
}

proc read_view {name} {
  set file [open [original $name]]
  set text [read $file]
  close $file
  return $text
}

proc write_view {name text} {
  set file [open [replace $name] w]
  puts -nonewline $file $text
  close $file
}

source $case_file
if {![info exists checks] || ![llength $checks]} {
  error "$case_file names no check"
}
puts $checks
