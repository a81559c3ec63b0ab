# Hand-off manifest

package require json

lassign $argv build level manifest final
set dir [file dirname $manifest]
if {$final eq ""} {
  set final $build/$level
}

proc sha256 {path} {
  lindex [exec sha256sum $path] 0
}

# Find the commit of the sources
# The sources are the files that the level's stage stamps name, the
# partitions' too at the top. They match the commit when git sees no
# change in any of them.
set commit [exec git rev-parse HEAD]
set stamps [glob $build/$level/*.stamp]
if {$final ne "$build/$level"} {
  lappend stamps {*}[glob $final/*.stamp]
}
if {$level eq "pb_top"} {
  lappend stamps {*}[glob $build/pb_group/*.stamp $build/pb_reorder/*.stamp]
}
set sources {}
foreach stamp $stamps {
  set file [open $stamp]
  foreach line [split [read $file] \n] {
    set path [lindex $line 1]
    if {$path ne "" && ![string match build/* $path] && $path ni $sources} {
      lappend sources $path
    }
  }
  close $file
}
set changed [exec git status --porcelain -- {*}$sources]
set clean [expr {$changed eq "" ? "true" : "false"}]
if {$changed ne ""} {
  puts "handoff: $level: sources differ from commit [string range $commit 0 9]:\n$changed"
}

# Find the sign-off run of this database
# A run counts when it read the same final DEF.
set database $final/final.odb
set def_sha [sha256 $final/final.def]
set def_key [string map [list $build build] $final]/final.def
set run "none"
set verdict "none"
set report $build/signoff/$level/report.json
if {[file exists $report]} {
  set file [open $report]
  set result [json::json2dict [read $file]]
  close $file
  set inputs [dict get $result inputs]
  if {[dict exists $inputs $def_key] && [dict get $inputs $def_key] eq $def_sha} {
    set run $build/signoff/$level
    set verdict [dict get $result verdict]
  }
}
if {$run eq "none"} {
  puts "handoff: $level: no sign-off run has read this final.def"
}

# Name the step that wrote each view
proc origin {name} {
  global build level final
  switch -glob -- $name {
    *.gds { return "$final/final.gds, merged after the finish stage" }
    abstract/* - *.lef - *.clock - *_slow.lib - *_typical.lib - *_fast.lib {
      if {$level eq "pb_top"} { return "flow/handoff_views.tcl" }
      return "flow/abstract.tcl"
    }
    default { return "flow/handoff_views.tcl" }
  }
}

# List every view
set database_sha [sha256 $database]
set out [open $manifest w]
puts $out "# $level hand-off views"
puts $out "# Written by scripts/handoff_manifest.tcl."
puts $out ""
puts $out "level = \"$level\""
puts $out "commit = \"$commit\""
puts $out "sources_match_commit = $clean"
puts $out "database = \"$database\""
puts $out "database_sha256 = \"$database_sha\""
puts $out "stage = \"[expr {$final eq "$build/$level" ? "finish" : "eco"}]\""
puts $out "signoff_run = \"$run\""
puts $out "signoff_verdict = \"$verdict\""
set names {}
foreach path [glob -nocomplain -directory $dir * */*] {
  if {[file isfile $path] && [file tail $path] ni {manifest.toml database.stamp}} {
    lappend names [string range $path [string length $dir/] end]
  }
}
foreach name [lsort $names] {
  puts $out ""
  puts $out "\[\[file\]\]"
  puts $out "name = \"$name\""
  puts $out "sha256 = \"[sha256 $dir/$name]\""
  puts $out "written_by = \"[origin $name]\""
  puts $out "database = \"$database\""
  puts $out "database_sha256 = \"$database_sha\""
  puts $out "stage = \"[expr {$final eq "$build/$level" ? "finish" : "eco"}]\""
  puts $out "commit = \"$commit\""
}
close $out
puts "handoff: $level: [llength $names] files in [file tail $manifest], database [string range $database_sha 0 11], commit [string range $commit 0 9], sign-off run $verdict"
