# Renamed copy of a release's RTL

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh rename_release.tcl SOURCE_DIR OUTPUT_DIR PREFIX"
  exit 2
}
lassign $argv source_dir output_dir prefix

proc fail {message} {
  puts stderr "rename: ERROR $message"
  exit 1
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

set files [lsort [glob -nocomplain -directory $source_dir *.sv]]
if {[llength $files] == 0} {
  fail "no .sv file in $source_dir"
}
puts "rename: [llength $files] files in $source_dir"

# Collect the defined names
set old_names {}
foreach path $files {
  foreach {whole kind name} [regexp -all -inline -line {^\s*(module|package|interface)\s+(\w+)} [read_text $path]] {
    if {$name in $old_names} {
      fail "$name is defined twice in $source_dir"
    }
    lappend old_names $name
  }
}
if {[llength $old_names] == 0} {
  fail "no module or package is defined in $source_dir"
}

# Derive the new names and refuse any clash
# PREFIX takes the place of the first word, so rpl_capture and rpl32_top
# both keep their last words. The kit's cells and macros are not defined
# here and keep their names.
set new_names {}
foreach name $old_names {
  if {![regexp {^[A-Za-z0-9]+_(\w+)$} $name -> rest]} {
    fail "$name has no prefix word to replace"
  }
  set new_name ${prefix}_$rest
  if {$new_name in $new_names || $new_name in $old_names} {
    fail "$name would become $new_name, which is already taken"
  }
  lappend new_names $new_name
  set rename($name) $new_name
}
puts "rename: [llength $old_names] names: [join [lmap name $old_names {string cat $name " -> " $rename($name)}] {, }]"

# Write the renamed files
file delete -force $output_dir
file mkdir $output_dir
set changes 0
foreach path $files {
  set text [read_text $path]
  foreach name $old_names {
    incr changes [regsub -all "\\m$name\\M" $text $rename($name) text]
  }

  set base [file rootname [file tail $path]]
  if {[info exists rename($base)]} {
    set base $rename($base)
  }
  set channel [open [file join $output_dir $base.sv] w]
  puts -nonewline $channel $text
  close $channel
}
puts "rename: $changes uses changed, files written to $output_dir"

# Check that no old name is left in the copy
set left 0
foreach path [glob -directory $output_dir *.sv] {
  set text [read_text $path]
  foreach name $old_names {
    set count [regexp -all "\\m$name\\M" $text]
    if {$count > 0} {
      puts stderr "rename: ERROR $name is still used $count times in $path"
      incr left
    }
  }
}
if {$left > 0} {
  exit 1
}
puts "rename: no old name is left in the copy"
